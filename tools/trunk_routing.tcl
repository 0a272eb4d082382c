# ----------------------------------------------------------------------------
# trunk_routing.tcl : clock trunks held to M6 and M7
# ----------------------------------------------------------------------------

# The layout tool keeps a net's layer range through global and detailed
# routing. The clock step lists the trunks in ::trunk_nets.
set_net_routing -layers M6-M7 $::trunk_nets
