# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay, skew and offsets per clock
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if { [file extension $::env(CLOCK_DESIGN)] == ".def" } {
  foreach lef $::env(CLOCK_LEF) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DESIGN)
} else {
  read_db $::env(CLOCK_DESIGN)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed nets are extracted, a tree that is only placed is estimated as the
# flow's clock step saw it.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" || [$net getSigType] == "SIGNAL" } {
    if { [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
}
if { $routed } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file rootname $::env(CLOCK_TABLE)].spef
  read_spef [file rootname $::env(CLOCK_TABLE)].spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set insertion_limit 350.0
set skew_limit      80.0
set offset_limit    150.0
set plan_tolerance  20.0
set failures 0

proc verdict { item passed detail } {
  puts [format "%-4s %-30s %s" [expr { $passed ? "PASS" : "FAIL" }] $item $detail]
  if { !$passed } {
    incr ::failures
  }
}

set offsets [read_clock_offsets $::env(CLOCK_OFFSETS)]
set skip    [offset_pin_set $offsets]
set lines   {}
lappend lines "Clock trees of [file tail $::env(CLOCK_DESIGN)], SS corner, $parasitics (ps)"
lappend lines ""

# ----------------------------------------------------------------------------
# Insertion delay and skew per clock
# ----------------------------------------------------------------------------
lappend lines [format "%-9s %8s %10s %10s %10s %10s" clock sinks "mean" "insertion" "skew" "offsets"]
set mean_of [dict create]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set pins [register_clock_pins $clock $skip]
  lassign [latency_spread $pins] mean low high
  dict set mean_of $clock $mean
  set insertion $high
  set offset_pins {}
  foreach entry $offsets {
    if { [lindex $entry 0] == $clock } {
      lappend offset_pins {*}[lindex $entry 2]
    }
  }
  foreach pin $offset_pins {
    set insertion [expr { max($insertion, [pin_arrival $pin]) }]
  }
  set skew [expr { $high - $low }]
  lappend lines [format "%-9s %8d %10.1f %10.1f %10.1f %10d" $clock [llength $pins] $mean $insertion $skew [llength $offset_pins]]
  verdict "$clock insertion" [expr { $insertion <= $insertion_limit }] \
    [format "%.1f ps, limit %.0f" $insertion $insertion_limit]
  verdict "$clock skew" [expr { $skew <= $skew_limit }] \
    [format "%.1f ps (%.1f to %.1f), limit %.0f" $skew $low $high $skew_limit]
}

# ----------------------------------------------------------------------------
# Planned against realized offsets
# ----------------------------------------------------------------------------
lappend lines ""
lappend lines [format "%-52s %-8s %8s %9s %9s %8s" pin clock planned realized arrival error]
foreach entry $offsets {
  lassign $entry clock planned pins
  set mean [dict get $mean_of $clock]
  foreach pin $pins {
    set arrival  [pin_arrival $pin]
    set realized [expr { $arrival - $mean }]
    set error    [expr { $realized - $planned }]
    set name     [string map {\\ ""} $pin]
    lappend lines [format "%-52s %-8s %8.1f %9.1f %9.1f %8.1f" $name $clock $planned $realized $arrival $error]
    verdict "offset $name" [expr { abs($error) <= $plan_tolerance && abs($realized) <= $offset_limit }] \
      [format "planned %.1f, realized %.1f ps" $planned $realized]
  }
}

# ----------------------------------------------------------------------------
# Stages to the latest sink of each clock
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set latest ""
  set latest_arrival -1.0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival > $latest_arrival } {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  lappend lines ""
  lappend lines [format "Latest sink of %s: %s at %.1f ps" $clock [string map {\\ ""} [get_full_name $latest]] $latest_arrival]
  lappend lines [format "%-44s %-22s %8s %8s %9s" stage cell "x (um)" "y (um)" "out (ps)"]
  set stages {}
  set pin $latest
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] == 0 } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    lassign [[$block findInst $name] getLocation] x y
    lappend stages [format "%-44s %-22s %8.1f %8.1f %9.1f" [string map {\\ ""} $name] \
      [get_property $cell ref_name] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
      [get_property $driver arrival_max_rise]]
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  lappend lines {*}[lreverse $stages]
}

set channel [open $::env(CLOCK_TABLE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

puts "clock_report: $failures failed"
if { $failures > 0 } {
  exit 1
}
