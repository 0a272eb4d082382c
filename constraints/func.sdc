# ----------------------------------------------------------------------------
# func.sdc : functional mode for sign-off
# ----------------------------------------------------------------------------

set rxdf_mode func
source [file join [file dirname [info script]] rxdf.sdc]

# ============================================================================
# Scan ports
# ============================================================================

# scan_in reaches only the scan inputs of the first flops, which scan_en = 0
# deselects, so its paths carry no functional data.
set_false_path -from [get_ports scan_in*]

# scan_out carries shift data only, and no chain shifts in this mode, so the
# path from the last register of each chain has no requirement.
set_false_path -to [get_ports scan_out*]
