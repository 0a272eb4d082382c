# ----------------------------------------------------------------------------
# rxdf.sdc : clocks, port budgets and crossings of rxdf
# ----------------------------------------------------------------------------

# The flow reads this file alone, with scan_en and test_mode free, so that both
# the functional and the shift paths through the clock gates are timed and
# repaired. func.sdc and shift.sdc set rxdf_mode and source it for sign-off.
if {![info exists rxdf_mode]} {
  set rxdf_mode flow
}

# Speed grade: base for releases 1.0 and 1.1 (clk_dsp 1.125 GHz), 1g25 for
# release 2.0 (clk_dsp 1.25 GHz). The grade comes from RXDF_GRADE, which the
# build and sign-off set for the 1g25 layout alone.
set rxdf_grade base
if {[info exists ::env(RXDF_GRADE)]} {
  set rxdf_grade $::env(RXDF_GRADE)
}
set dsp_periods {base 888.8 1g25 800.0}
if {![dict exists $dsp_periods $rxdf_grade]} {
  error "rxdf.sdc: unknown speed grade $rxdf_grade"
}

# Times in ps, loads in fF
set dsp_period      [dict get $dsp_periods $rxdf_grade]
set otn_period      1000.0
set cfg_period      [expr {2.0 * $dsp_period}]
set stream_budget   355.0
set column_budget   450.0
set axil_budget     890.0
set crossing_bound  $dsp_period

if {$rxdf_mode eq "shift"} {
  set dsp_period    10000.0
  set otn_period    10000.0
  set cfg_period    10000.0
  set stream_budget 4000.0
  set column_budget 4000.0
  set axil_budget   4000.0
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_otn -period $otn_period [get_ports clk_otn]

# clk_cfg is made by the clk_dsp PLL at half the rate with rising edges
# aligned, and enters on its own pin. It is declared as a plain clock with the
# matching waveform, so paths between clk_cfg and clk_dsp are timed as
# synchronous ones.
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

set_clock_uncertainty -setup 25.0 [get_clocks clk_dsp]
set_clock_uncertainty -setup 30.0 [get_clocks clk_otn]
set_clock_uncertainty -setup 40.0 [get_clocks clk_cfg]
set_clock_uncertainty -hold  8.0  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file macros have a typical Liberty view only, so their delays
# carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ============================================================================
# Mode
# ============================================================================

if {$rxdf_mode eq "func"} {
  # Functional mode: chains do not shift
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: internal resets follow their pins
  set_case_analysis 0 [get_ports test_mode]
}

if {$rxdf_mode eq "shift"} {
  # Shift mode: every chain shifts
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: internal resets held released
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_dsp clk_otn clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The decoder and the framer abut the stream and column ports
set_load 10.0 [all_outputs]
set_load 4.0  [get_ports -filter "direction == output" {s_axis_* col_*}]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the port registers.
# at_mean_arrival gives the clock alone before the tree, and adds the register
# nearest the mean as reference pin after it.
source /opt/signoff/sdc.tcl

# Decoder stream, clk_dsp
set stream_inputs  [get_ports -filter "direction == input"  s_axis_*]
set stream_outputs [get_ports -filter "direction == output" s_axis_*]
set dsp_edge [at_mean_arrival clk_dsp]
set_input_delay  {*}$dsp_edge -max $stream_budget $stream_inputs
set_input_delay  {*}$dsp_edge -min 0.0            $stream_inputs
set_output_delay {*}$dsp_edge -max $stream_budget $stream_outputs
set_output_delay {*}$dsp_edge -min 0.0            $stream_outputs

# Column port, clk_otn
set column_inputs  [get_ports -filter "direction == input"  col_*]
set column_outputs [get_ports -filter "direction == output" col_*]
set otn_edge [at_mean_arrival clk_otn]
set_input_delay  {*}$otn_edge -max $column_budget $column_inputs
set_input_delay  {*}$otn_edge -min 0.0            $column_inputs
set_output_delay {*}$otn_edge -max $column_budget $column_outputs
set_output_delay {*}$otn_edge -min 0.0            $column_outputs

# AXI4-Lite and interrupt, clk_cfg
set axil_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axil_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set cfg_edge [at_mean_arrival clk_cfg]
set_input_delay  {*}$cfg_edge -max $axil_budget $axil_inputs
set_input_delay  {*}$cfg_edge -min 0.0          $axil_inputs
set_output_delay {*}$cfg_edge -max $axil_budget $axil_outputs
set_output_delay {*}$cfg_edge -min 0.0          $axil_outputs

# ============================================================================
# Scan ports
# ============================================================================

# A chain stays within one clock domain, so each scan port is timed against the
# clock of the register that it feeds or leaves. Before the chains are stitched
# the ports reach no register and take clk_dsp.
array set port_edge [list clk_dsp $dsp_edge clk_otn $otn_edge clk_cfg $cfg_edge]
set scan_budget 4000.0

foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    set registers [get_fanout -from $port -endpoints_only -flat -only_cells]
  } else {
    set registers [get_fanin -to $port -startpoints_only -flat -only_cells]
  }
  set clock clk_dsp
  if {[llength $registers]} {
    foreach pin [get_pins -of_objects $registers -filter "is_register_clock == 1"] {
      foreach found [get_property $pin clocks] {
        set clock [get_name $found]
      }
    }
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay  {*}$port_edge($clock) -max $scan_budget $port
    set_input_delay  {*}$port_edge($clock) -min 0.0          $port
  } else {
    set_output_delay {*}$port_edge($clock) -max $scan_budget $port
    set_output_delay {*}$port_edge($clock) -min 0.0          $port
  }
}

if {$rxdf_mode eq "flow"} {
  # Scan ports move data only at the 10 ns shift clock, where shift mode times
  # their setup. At the functional periods only their hold is kept, so that
  # the flow repairs it.
  set_false_path -setup -from [get_ports scan_in*]
  # Same reason as for scan_in: no functional setup requirement
  set_false_path -setup -to [get_ports scan_out*]
}

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Each reset pin is sampled only by the first stage of its own synchronizer.
# The pin has no clock, so its path is bounded to one clk_dsp period.
set reset_pins  [get_ports {rst_dsp_n rst_otn_n rst_cfg_n}]
set reset_first [get_cells -hierarchical *rst_meta_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins -to $reset_first
# The synchronizer resolves the sampled level, so no hold relation applies
set_false_path -hold -from $reset_pins -to $reset_first

if {$rxdf_mode eq "flow"} {
  # scan_en and test_mode change only between test phases, and sign-off holds
  # them by case analysis. The flow bounds them like the reset pins, so that
  # their trees are built but no hold is repaired on them.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  # Static test controls have no hold relation to any clock
  set_false_path -hold -from [get_ports {scan_en test_mode}]

  # The flow's timer drops a path that starts at a port without a clock, even
  # under set_max_delay. These inputs start at time 0 of a clock here, which
  # the bounds above ignore.
  set_input_delay 0.0 -clock clk_dsp [get_ports {rst_dsp_n scan_en test_mode}]
  set_input_delay 0.0 -clock clk_otn [get_ports rst_otn_n]
  set_input_delay 0.0 -clock clk_cfg [get_ports rst_cfg_n]
}

# ============================================================================
# Clock domain crossings
# ============================================================================

# clk_otn is asynchronous to clk_dsp and clk_cfg, and no clock groups are
# declared: a path between them outside the schemes below stays timed and
# fails, which shows it.

# Gray pointers, flush phase codes and transfer toggles enter the first stage
# (meta_q) of an rxdf_sync. The path is bounded to one clk_dsp period from the
# launching register, clock latency ignored, so that the bits of a code arrive
# within one cycle of each other.
set sync_first [get_cells -hierarchical *.meta_q*]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_first
# No hold relation exists between asynchronous clocks
set_false_path -hold -to $sync_first

# The configuration word (clk_cfg to clk_otn) and the status word (clk_otn to
# clk_cfg) are held by the sender and captured into xfer_q only after their
# toggle has passed a synchronizer, so they are bounded like the toggle.
set otn_capture [get_cells -hierarchical u_otn_status.*xfer_q*]
set cfg_capture [get_cells -hierarchical u_regfile.*xfer_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to $otn_capture
# Held word, so no hold relation to the capturing clock
set_false_path -hold -from [get_clocks clk_cfg] -to $otn_capture
# Status word, bounded like its toggle
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_otn] -to $cfg_capture
# Held word, so no hold relation to the capturing clock
set_false_path -hold -from [get_clocks clk_otn] -to $cfg_capture
