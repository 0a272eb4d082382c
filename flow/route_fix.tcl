# ----------------------------------------------------------------------------
# route_fix.tcl : nets with routing violations left, routed again
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

# Nets of the violations
# The hold repair after detailed routing reroutes the nets it changes, and a
# long net can then be left against a macro's supply pin at its pin edge. The
# database stays untouched when the report names no violation.
proc violation_nets { report } {
  if { ![file exists $report] } {
    utl::error FLW 930 "No report of detailed routing: $report"
  }
  set stream [open $report r]
  set names {}
  set count 0
  foreach line [split [read $stream] \n] {
    if { [string match "violation type:*" $line] } {
      incr count
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if { $name ni {VDD VSS} && $name ni $names } {
        lappend names $name
      }
    }
  }
  close $stream
  return [list $count $names]
}

lassign [violation_nets $report] count names
puts "Route fix: $count violations, nets [join $names {, }]"
if { $count == 0 } {
  exit
}
if { [llength $names] == 0 } {
  utl::error FLW 931 "The $count violations of $report name no signal net."
}

# Wires of those nets taken off and routed again
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 932 "Net $name of the violations is not in the layout."
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_fix_congestion.rpt

set fixed_report $::env(REPORTS_DIR)/5_4_fix_drc.rpt
detailed_route -output_drc $fixed_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

lassign [violation_nets $fixed_report] left left_names
if { $left > 0 } {
  utl::error FLW 933 "$left routing violations are left after the fix, on [join $left_names {, }]."
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_4_fix_antennas.log]
if { $antenna_nets != 0 } {
  utl::error FLW 934 "$antenna_nets nets break the antenna rule after the fix."
}
puts "Route fix: [llength $names] nets routed again, no violation left"
write_db $::env(RESULTS_DIR)/5_route.odb
