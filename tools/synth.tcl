# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of rxdf at the slow corner
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT first: it sets the time unit (ps) and gives the flops and clock gates.
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# RVT buffers only name the port drivers of the constraints
read_liberty -dont_use {*_ASAP7_75t_R} [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]

# Macros last, their Liberty is in ns and pF
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, so it is barred with the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_rtl -top rxdf {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/checks.rpt
write_register_record -flat     $out_dir/registers.tsv
write_netlist                   $out_dir/rxdf.v
