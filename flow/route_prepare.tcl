# ----------------------------------------------------------------------------
# route_prepare.tcl : routing layers and capacity for the global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7. The M1 pins are reached from M2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# M6 reaches no cell pin, over the macros or elsewhere, where a setting asks
# for it to keep more of its tracks.
if { [info exists ::env(M6_ROUTING_ADJUSTMENT)] } {
  set_global_routing_layer_adjustment M6 $::env(M6_ROUTING_ADJUSTMENT)
}

# Estimates on the global routes follow the extraction rules, so that repair
# sees about what sign-off extracts.
source $::env(ESTIMATE_RULES_TCL)
