# ----------------------------------------------------------------------------
# offsets.sdc : planned clock offsets and their reasons
# ----------------------------------------------------------------------------

# Timing never reads this file, because the tree builder and sign-off take no
# latency on pins. The clock tree step realizes each offset by hanging the
# pins on an earlier point of their tree, and scripts/clock_report.tcl holds
# the result to the plan. Offsets are in ps against the mean latency of the
# clock's other registers, negative when early.

# ============================================================================
# clk_dsp
# ============================================================================

# Write clocks of the eight banks and the two queue macros
# The macros need about 50 ps of hold on every input, and their write data,
# mask and address come straight from the merge and the buffer write. An early
# write clock moves that hold into the path, so the pin channels keep room.
# The write paths have 300 ps of setup to spare.
set_clock_offset -clock clk_dsp -offset -40.0 -pins [get_pins {*.u_ram/wclk}]

# ============================================================================
# clk_otn
# ============================================================================

# Read clocks of the eight banks and the two queue macros
# Read data leaves the macros 218 ps after their clock, derated by 10%, and
# crosses the bank select and byte interleave to the group registers. An
# early read clock gives that path 40 ps of setup, and adds hold margin on
# the read address and enable.
set_clock_offset -clock clk_otn -offset -40.0 -pins [get_pins {*.u_ram/rclk}]

# Read address registers of the fill loop
# They drive raddr to all ten macros. Clocked early by the same amount, they
# keep the read address path to the early macro clock at its planned margin.
set_clock_offset -clock clk_otn -offset -40.0 \
  -pins [get_pins {u_fill_loop.buffer_raddr_q*/CLK u_fill_loop.queue_raddr_q*/CLK}]
