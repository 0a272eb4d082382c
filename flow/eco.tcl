# ----------------------------------------------------------------------------
# eco.tcl : metal-only netlist change on a routed layout
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Incremental global route around the change
# ----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/route_prepare.tcl
global_route -start_incremental

source $::env(ECO_CHANGE)

foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# No diode can be added, so an antenna stops the stage
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
if { $antenna_nets != 0 } {
  eco_stop "$antenna_nets nets break the antenna rule"
}
if { ![design_is_routed] } {
  eco_stop "nets are left unrouted"
}

puts "ECO nets touched   [llength $touched]: [join [lmap net $touched { $net getName }] {, }]"
set channel [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $channel [join [lmap net $touched { $net getName }] \n]
close $channel
write_db $::env(RESULTS_DIR)/6_1_fill.odb
