# ----------------------------------------------------------------------------
# views.tcl : hand-off views of one corner and one mode
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(VIEW_CORNER)
set view_mode   $::env(VIEW_MODE)
set out         $::env(VIEWS_DIR)

# Only this session's corner is loaded (CORNERS holds it alone).
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $out/constraints/$view_mode.sdc
write_sdc -no_timestamp $out/rxdf_$view_mode.sdc
if { $view_mode != "func" } {
  exit
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of the corner
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/rxdf_$view_corner.spef
read_spef $out/rxdf_$view_corner.spef
write_timing_model -library_name rxdf_$view_corner $out/rxdf_$view_corner.lib
report_checks -path_delay min_max -group_path_count 1 -digits 1 > $out/rxdf_$view_corner.timing.rpt

# ----------------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------------
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/rxdf.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/rxdf.v
}
