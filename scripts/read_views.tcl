# ----------------------------------------------------------------------------
# read_views.tcl : hand-off views read back against block timing
# ----------------------------------------------------------------------------
set side      $::env(VIEWS_SIDE)
set corner    $::env(VIEWS_CORNER)
set views     $::env(VIEWS_DIR)
set work      $::env(VIEWS_WORK)
set figures   $work/block_$corner.tsv
set tolerance 5.0

# A few ports of each interface, with both ends of the wide buses
set interfaces {
  stream clk_dsp {s_axis_*}
  column clk_otn {col_*}
  axil   clk_cfg {s_axil_* irq}
}
set compared {
  s_axis_tdata[0] s_axis_tdata[255] s_axis_tdata[511] s_axis_tvalid s_axis_tuser s_axis_tready
  col_req col_data[0] col_data[511] col_valid col_sof col_avail
  s_axil_awaddr[11] s_axil_wdata[0] s_axil_arvalid s_axil_rready s_axil_rdata[0] s_axil_arready
  s_axil_awready s_axil_rvalid irq
}

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# ============================================================================
# Measures shared by both sides
# ============================================================================

proc clock_of { port } {
  foreach { name clock patterns } $::interfaces {
    foreach pattern $patterns {
      if { [string match $pattern $port] } {
        return $clock
      }
    }
  }
  error "Port $port belongs to no interface."
}

proc worst_slack { args } {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "No timed path for $args."
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc end_arrival { args } {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "No timed path for $args."
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

# Worst slack of every interface against its budgets
proc budget_slacks {} {
  set found {}
  foreach { name clock patterns } $::interfaces {
    set inputs  [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    foreach check { setup hold } delay { max min } {
      lappend found [list $name input $check [worst_slack -from $inputs -path_delay $delay]]
      lappend found [list $name output $check [worst_slack -to $outputs -path_delay $delay]]
    }
  }
  return $found
}

# The figures of a model at each compared port, from the clock edge at the
# clock pin: setup and hold at an input, clock to output late and early at an
# output. External delays are set to zero on the plain clock, so that no
# reference register or reconvergence credit enters them.
proc port_figures {} {
  set found {}
  foreach name $::compared {
    set port   [get_ports $name]
    set clock  [clock_of $name]
    set period [get_property [get_clocks $clock] period]
    if { [get_property $port direction] == "input" } {
      set_input_delay 0 -clock $clock $port
      lappend found [list $name setup [expr { $period - [worst_slack -from $port -path_delay max] }]]
      lappend found [list $name hold [expr { -[worst_slack -from $port -path_delay min] }]]
    } else {
      set_output_delay 0 -clock $clock $port
      lappend found [list $name "c2q late" [end_arrival -to $port -path_delay max]]
      lappend found [list $name "c2q early" [end_arrival -to $port -path_delay min]]
    }
  }
  return $found
}

# ============================================================================
# Block: flat timing of the final layout with the view's parasitics
# ============================================================================

if { $side == "block" } {
  read_db $::env(VIEWS_DESIGN)
  set spef $views/rxdf_$corner.spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  # Loads set after the parasitics are timed only once these are read again
  read_spef $spef

  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set signal_ports [lmap bterm [$block getBTerms] {
    if { [$bterm getSigType] in { POWER GROUND } } { continue }
    set bterm
  }]
  set lines {}
  lappend lines "die\twidth\t[expr { double([$die dx]) / $dbu }]"
  lappend lines "die\theight\t[expr { double([$die dy]) / $dbu }]"
  lappend lines "ports\t[llength $signal_ports]"
  foreach { name clock patterns } $interfaces {
    lappend lines "mean\t$clock\t[mean_clock_arrival $clock]"
  }
  foreach entry [budget_slacks] {
    lappend lines "budget\t[join $entry \t]"
  }

  # An output that shares its net with another port cannot be modelled
  # exactly, since its delay depends on the other port's load.
  foreach name $compared {
    set net [[$block findBTerm $name] getNet]
    set others [lmap bterm [$net getBTerms] {
      if { [$bterm getName] == $name } { continue }
      $bterm getName
    }]
    if { [llength $others] > 0 } {
      lappend lines "shared\t$name\t$others"
    }
  }

  foreach entry [port_figures] {
    lappend lines "port\t[join $entry \t]"
  }
  set channel [open $figures w]
  puts $channel [join $lines \n]
  close $channel
  puts "Block figures at $corner: $figures"
  exit
}

# ============================================================================
# Top: the block as a macro from the LEF and the Liberty model
# ============================================================================

set failures 0
proc verdict { passed text } {
  puts [format "%-4s %s" [expr { $passed ? "PASS" : "FAIL" }] $text]
  if { !$passed } {
    incr ::failures
  }
}

set block_figures [dict create]
set channel [open $figures r]
foreach line [split [read $channel] \n] {
  if { $line != "" } {
    set fields [split $line \t]
    dict set block_figures {*}[lrange $fields 0 end-1] [lindex $fields end]
  }
}
close $channel

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
read_lef $::env(VIEWS_TECH_LEF)
read_lef $views/rxdf.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster rxdf]
  if { $found != "NULL" } {
    set master $found
  }
}
if { $master == "" } {
  error "No macro rxdf in $views/rxdf.lef."
}
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]
set die_width  [dict get $block_figures die width]
set die_height [dict get $block_figures die height]
verdict [expr { [$master getType] == "BLOCK" }] "LEF class [$master getType]"
verdict [expr { abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001 }] \
  "LEF size $width x $height um, die $die_width x $die_height um"

# Pin edges: decoder stream south, column port north, the rest west
set signal_pins {}
set misplaced {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in { POWER GROUND } } {
    lappend supplies [$mterm getSigType]
    continue
  }
  lappend signal_pins $name
  set box [$mterm getBBox]
  if { [string match "s_axis_*" $name] } {
    set placed [expr { [$box yMin] == 0 }]
  } elseif { [string match "col_*" $name] } {
    set placed [expr { [$box yMax] == [$master getHeight] }]
  } else {
    set placed [expr { [$box xMin] == 0 }]
  }
  if { !$placed } {
    lappend misplaced $name
  }
}
verdict [expr { [llength $signal_pins] == [dict get $block_figures ports] }] \
  "LEF signal pins [llength $signal_pins], block ports [dict get $block_figures ports]"
verdict [expr { [llength $misplaced] == 0 }] "LEF pins off their edge: [llength $misplaced] [lrange $misplaced 0 4]"
verdict [expr { [lsort -unique $supplies] == {GROUND POWER} }] "LEF supply pins: [lsort -unique $supplies]"

# ----------------------------------------------------------------------------
# Top netlist, written from the LEF pins
# ----------------------------------------------------------------------------
set width_of [dict create]
set direction_of [dict create]
foreach name $signal_pins {
  set base $name
  set index -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> base index
  if { ![dict exists $width_of $base] || $index + 1 > [dict get $width_of $base] } {
    dict set width_of $base [expr { $index + 1 }]
  }
  set io [[$master findMTerm $name] getIoType]
  dict set direction_of $base [expr { $io == "INPUT" ? "input" : "output" }]
}
set top_file $work/rxdf_views_top.v
set channel [open $top_file w]
puts $channel "module rxdf_views_top ([join [dict keys $width_of] {, }]);"
dict for { base bits } $width_of {
  set range [expr { $bits > 0 ? "\[[expr { $bits - 1 }]:0\] " : "" }]
  puts $channel "  [dict get $direction_of $base] $range$base;"
}
puts $channel "  rxdf u_rxdf ([join [lmap base [dict keys $width_of] { format ".%s(%s)" $base $base }] {, }]);"
puts $channel "endmodule"
close $channel

set model $::env(VIEWS_MODEL)
read_liberty $model
read_verilog $top_file
link_design rxdf_views_top

set unmodelled {}
foreach name $signal_pins {
  if { [llength [get_lib_pins -quiet rxdf/$name]] == 0 } {
    lappend unmodelled $name
  }
}
verdict [expr { [llength $unmodelled] == 0 }] "LEF pins without a Liberty pin: [llength $unmodelled] [lrange $unmodelled 0 4]"

# ----------------------------------------------------------------------------
# Top constraints, from the view's SDC
# ----------------------------------------------------------------------------
# Statements on inner cells and pins have no object here and are left out.
# The budgets then count from the block's mean clock arrival, which the block
# side measured, in place of the arrival at the reference register.
set channel [open $views/rxdf_${corner}_func.sdc r]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept 0
set skipped 0
foreach line [split $text \n] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  regexp {^(\S+)} $line -> command
  if { $command in { set_input_delay set_output_delay } } {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
    if { ![regexp {^\S+ (\S+) -clock \[get_clocks \{(\S+)\}\](.*)$} $line -> delay clock rest] } {
      error "Unparsed port delay: $line"
    }
    set shift [dict get $block_figures mean $clock]
    if { $command == "set_output_delay" } {
      set shift [expr { -$shift }]
    }
    set line "$command [expr { $delay + $shift }] -clock \[get_clocks \{$clock\}\]$rest"
  }
  if { $command ni { create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load
                     set_driving_cell set_timing_derate set_false_path set_input_delay set_output_delay }
       || [regexp {get_cells|get_pins|get_lib_cells} $line] } {
    incr skipped
    continue
  }
  eval $line
  incr kept
}
puts "Top constraints: $kept statements of the view's SDC, $skipped left out"

# ----------------------------------------------------------------------------
# Ports against the budgets
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Read-back at [string toupper $corner] of [file tail $model], tolerance $tolerance ps"
lappend lines ""
lappend lines "Worst port slack against the budgets (ps)"
lappend lines [format "%-8s %-7s %-6s %10s %10s %10s" interface ports check block model difference]
foreach entry [budget_slacks] {
  lassign $entry name direction check slack
  set block_slack [dict get $block_figures budget $name $direction $check]
  lappend lines [format "%-8s %-7s %-6s %10.1f %10.1f %10.1f" $name $direction $check \
    $block_slack $slack [expr { $slack - $block_slack }]]
  verdict [expr { $slack >= 0 }] "$name $direction $check slack [format %.1f $slack] ps at the budget"
}

# ----------------------------------------------------------------------------
# Model against the block at each compared port
# ----------------------------------------------------------------------------
lappend lines ""
lappend lines "Model against the block's timing, from the clock edge at the clock pin (ps)"
lappend lines [format "%-18s %-9s %10s %10s %10s  %s" port figure block model difference rule]
foreach entry [port_figures] {
  lassign $entry name figure value
  set expected [dict get $block_figures port $name $figure]
  set difference [expr { $value - $expected }]
  # On a shared net the model takes the other port's load at its limits, so
  # it need only bound the block: later when late, earlier when early.
  if { [dict exists $block_figures shared $name] } {
    set rule "bound, net shared with [dict get $block_figures shared $name]"
    set sign [expr { $figure == "c2q late" ? 1 : -1 }]
    set passed [expr { $sign * $difference >= -$tolerance }]
  } else {
    set rule "match"
    set passed [expr { abs($difference) <= $tolerance }]
  }
  lappend lines [format "%-18s %-9s %10.1f %10.1f %10.1f  %s" $name $figure $expected $value $difference $rule]
  verdict $passed "$name $figure: model [format %.1f $value], block [format %.1f $expected] ps ($rule)"
}

set channel [open $work/read_back_[file rootname [file tail $model]]_at_$corner.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if { $failures > 0 } {
  puts "Read-back failed: $failures items"
  exit 1
}
puts "Read-back passed"
