# ----------------------------------------------------------------------------
# views.tcl : hand-off views of one corner and one mode
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DESIGN_DIR)/scan_cells.tcl

set view_corner $::env(VIEW_CORNER)
set view_mode   $::env(VIEW_MODE)
set out         $::env(VIEWS_DIR)

# Only this session's corner is loaded (CORNERS holds it alone), so that the
# model of the fast corner never takes the slow clock to output.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The functional session of each corner extracts, and the shift session reads
# its file. The kit has one set of extraction rules for both corners.
set spef $out/rxdf_$view_corner.spef
if { $view_mode == "func" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The copies in constraints/ have no set_driving_cell. The port registers
# that the budgets refer to are chosen on the extracted tree, as sign-off
# chooses them, and the file is read a second time so that the loads of the
# constraints are timed with the wires.
set ::clock_tree_built 1
read_sdc $out/constraints/$view_mode.sdc
read_spef $spef
set written $out/constraints/rxdf_${view_corner}_$view_mode.written.sdc
write_sdc -no_timestamp $written

# The view is the written file, then the port drivers and the planned clock
# offsets as they stand in the source constraints, with their reasons. The
# offsets are commented out, because the built tree gives them, and with
# propagated clocks the timer would take a latency on a pin in place of the
# tree's arrival there.
proc file_text { path } {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set drivers {}
foreach line [split [file_text $::env(VIEW_CONSTRAINTS)/rxdf.sdc] \n] {
  if { [string match "set_driving_cell *" $line] } {
    lappend drivers $line
  }
}
if { [llength $drivers] == 0 } {
  utl::error FLW 961 "No set_driving_cell in $::env(VIEW_CONSTRAINTS)/rxdf.sdc."
}

set rule [string repeat "#" 78]
set sdc [open $out/rxdf_${view_corner}_$view_mode.sdc w]
puts $sdc "# rxdf, mode $view_mode, [string toupper $view_corner] corner"
puts $sdc "# Port budgets refer to the port register nearest the mean clock"
puts $sdc "# arrival of its clock at this corner (-reference_pin)."
puts $sdc [file_text $written]
puts $sdc $rule
puts $sdc "# Port drivers"
puts $sdc $rule
puts $sdc [join $drivers \n]
puts $sdc ""
puts $sdc $rule
puts $sdc "# Planned clock offsets"
puts $sdc "# The built tree gives these. Read them only with ideal clocks."
puts $sdc $rule
foreach line [split [string trimright [file_text $::env(VIEW_OFFSETS)]] \n] {
  if { $line == "" || [string index $line 0] == "#" } {
    puts $sdc $line
  } else {
    puts $sdc "# $line"
  }
}
close $sdc

if { $view_mode != "func" } {
  exit
}

# ----------------------------------------------------------------------------
# Timing model of the corner
# ----------------------------------------------------------------------------
write_timing_model -library_name rxdf_$view_corner $out/rxdf_$view_corner.lib

if { $view_corner != "slow" } {
  exit
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out/rxdf.lef
write_verilog -remove_cells [find_physical_only_masters] $out/rxdf.v

# ----------------------------------------------------------------------------
# Scan chain map
# ----------------------------------------------------------------------------
# Each chain is traced back from its scan output through the routed netlist,
# so that repair buffers and inverters count. Every SDFH flop inverts, since
# it has QN only.
set block [ord::get_db_block]

# The scan flop or input port that drives a net, through buffers and
# inverters, and whether the path between inverts.
proc scan_source { net } {
  set inverted 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      utl::error FLW 962 "Scan net [$net getName] has no driver."
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [is_scan_master $master] } {
      return [list flop $inst $inverted]
    }
    if { ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
      utl::error FLW 963 "Scan net [$net getName] is driven by [$inst getName] ($master)."
    }
    if { [string match "*INV*" $master] } {
      set inverted [expr { !$inverted }]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Unused spare scan flops are on no chain: their scan outputs are open.
set scan_sources [dict create]
foreach inst [$block getInsts] {
  if { [is_scan_master [[$inst getMaster] getName]] && [[$inst findITerm QN] getNet] != "NULL" } {
    dict set scan_sources [$inst getName] [scan_source [[$inst findITerm SI] getNet]]
  }
}

# The flow's own map gives the order at stitching, which must still hold.
set stitched [dict create]
foreach line [split [file_text $::env(VIEW_CHAIN_MAP)] \n] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set fields [split $line \t]
  dict set stitched [lindex $fields 3] [lrange $fields 5 end]
}

set chain_map [open $out/rxdf_scan_chains.tsv w]
puts $chain_map "# chain\tclock\tscan_in\tscan_out\tlength\tinverting\tflops from scan_in to scan_out"
for { set chain 0 } { [$block findBTerm "scan_out\[$chain\]"] != "NULL" } { incr chain } {
  set scan_out "scan_out\[$chain\]"
  lassign [scan_source [[$block findBTerm $scan_out] getNet]] kind source parity
  set flops {}
  set clocks {}
  set inverters $parity
  while { $kind == "flop" } {
    set name [$source getName]
    set flops [linsert $flops 0 $name]
    lappend clocks [clock_port_of_net [[$source findITerm CLK] getNet]]
    lassign [dict get $scan_sources $name] kind next inverted
    set parity [expr { !$parity ^ $inverted }]
    incr inverters $inverted
    set source $next
  }
  set scan_in $source

  set clocks [lsort -unique $clocks]
  if { [llength $clocks] != 1 } {
    utl::error FLW 964 "Chain $chain spans the clocks $clocks."
  }
  if { ![dict exists $stitched $scan_out] || [dict get $stitched $scan_out] != $flops } {
    utl::error FLW 965 "Chain $chain of the final netlist differs from the stitched order."
  }
  set inverting [expr { $parity ? "yes" : "no" }]
  puts $chain_map [join [concat $chain $clocks $scan_in $scan_out [llength $flops] $inverting $flops] \t]
  puts [format "Scan chain %2d: %-8s %5d flops, %s to %s, %d inverting links, inverting %s" \
    $chain $clocks [llength $flops] $scan_in $scan_out $inverters $inverting]
}
close $chain_map
if { $chain == 0 } {
  utl::error FLW 966 "No scan_out ports."
}
