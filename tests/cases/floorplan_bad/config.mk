# ----------------------------------------------------------------------------
# config.mk : flow settings of the bad floorplan case
# ----------------------------------------------------------------------------
export CORE_UTILIZATION     = 52
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M9
