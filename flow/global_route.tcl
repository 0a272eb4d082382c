# ----------------------------------------------------------------------------
# global_route.tcl : global route of the placement, congestion and timing
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(DESIGN_DIR)/report_timing.tcl

set out $::env(GROUTE_OUT)

# ----------------------------------------------------------------------------
# Placed timing, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_timing "placement parasitics" $out/timing_placed.rpt

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/route_prepare.tcl

global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/rxdf.guide
write_db $out/rxdf_groute.odb

# ----------------------------------------------------------------------------
# Timing on the global route
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_clock_timing "global route parasitics" $out/timing_groute.rpt
