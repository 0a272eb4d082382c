# ----------------------------------------------------------------------------
# clock_trim.tcl : clock offsets trimmed and hold mended after routing
# ----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/clock_tree.tcl

# Estimates before routing can miss the routed clock by more than an offset
# may miss its plan. So each branch is checked here on the extracted layout
# and trimmed by whole delay buffers, centring the spread of its pins on the
# plan, and the changed nets are routed again.
set ::block [ord::get_db_block]
set block   $::block
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set step_ps 12.0

set offsets [read_clock_offsets $::env(CLOCK_OFFSETS_FILE)]
set skip    [offset_pin_set $offsets]

# Router violations
# The router can stop with a few violations left at the bank pins after its
# rounds stop gaining, and extraction refuses a layout with shorts. Started
# again from its own result, the router cleared them.
detailed_route {*}$::all_args

# Branch buffer above an offset pin
proc branch_of { pin_name } {
  set pin  [get_pins $pin_name]
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net  [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { [regexp {^clock_branch_[0-9]+$} [$driver getName]] } {
      return $driver
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

# Delay buffer that drives an input pin, if it is one of the trim's own
proc delay_driver { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] && [regexp {_delay_[0-9]+$} [[$other getInst] getName]] } {
      return [$other getInst]
    }
  }
  return ""
}

# Nets whose pins change lose their wires, which the router lays again.
proc drop_wire { net } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

proc add_delay { iterm name } {
  set net  [$iterm getNet]
  drop_wire $net
  set inst [odb::dbInst_create $::block $::delay_master $name]
  set out  [odb::dbNet_create $::block ${name}_clk]
  $out setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $iterm connect $out
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
}

proc remove_delay { iterm } {
  set delay [delay_driver $iterm]
  if { $delay == "" } {
    return 0
  }
  set upstream [[$delay findITerm A] getNet]
  set out [$iterm getNet]
  drop_wire $upstream
  foreach load [$out getITerms] {
    if { [$load isInputSignal] } {
      $load disconnect
      $load connect $upstream
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out
  return 1
}

set edits 0
for { set round 0 } { $round < 3 } { incr round } {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_trim.spef
  read_spef $::env(RESULTS_DIR)/5_2_trim.spef
  set changes {}
  set late_clocks {}
  foreach entry $offsets {
    lassign $entry clock offset pins
    lassign [latency_spread [register_clock_pins $clock $skip]] latency
    lassign [latency_spread $pins] mean low high
    set error [expr { ($low + $high) / 2.0 - $latency - $offset }]
    set branch [branch_of [lindex $pins 0]]
    puts [format "Clock trim %d: %s %s %+.1f ps from plan" $round [$branch getName] $clock $error]
    set count [expr { int(round(abs($error) / $step_ps)) }]
    if { abs($error) > 9.0 && $count > 0 } {
      lappend changes [list $branch $clock [expr { $error > 0 ? -$count : $count }]]
    }
  }
  if { [llength $changes] == 0 } {
    break
  }

  # Early branches gain delay buffers, late ones lose theirs. A late branch
  # with none left delays its clock's registers instead.
  global_route -start_incremental
  foreach change $changes {
    lassign $change branch clock count
    set input [$branch findITerm A]
    for { set step 0 } { $step < abs($count) } { incr step } {
      if { $count > 0 } {
        add_delay $input "[$branch getName]_delay_trim_${round}_$step"
      } elseif { ![remove_delay $input] } {
        lappend late_clocks $clock
        break
      }
      incr edits
    }
  }
  foreach clock [lsort -unique $late_clocks] {
    set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    set net  [$port getNet]
    drop_wire $net
    set name "${clock}_register_delay_trim_$round"
    set inst [odb::dbInst_create $block $::delay_master $name]
    set out  [odb::dbNet_create $block ${name}_clk]
    $out setSigType CLOCK
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match clock_branch_* [[$iterm getInst] getName]] } {
        $iterm disconnect
        $iterm connect $out
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    lassign [$port getFirstPinLocation] found x y
    $inst setLocation [expr { $x + 2000 }] $y
    $inst setPlacementStatus PLACED
    incr edits
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
puts "Clock trim: $edits delay buffers added or removed"

# ----------------------------------------------------------------------------
# Hold on the extracted layout
# ----------------------------------------------------------------------------
# Sign-off's extraction read up to 11 ps less hold than the estimates on the
# banks' write data, which the flow's margin of 10 ps did not cover. Raising
# that margin to 15 ps put the hold buffers at 9.1% of the cell area, so only
# what the extraction shows short of a few ps is repaired here, at both
# corners, and the new buffers routed.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/5_2_hold.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_hold.spef
}
if { [info exists ::env(DONT_USE_CELLS)] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# The hold buffers join the routing.
detailed_route {*}$::all_args
