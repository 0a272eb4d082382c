# ----------------------------------------------------------------------------
# offsets.sdc : planned clock offsets and their reasons
# ----------------------------------------------------------------------------

# Each offset is the clock latency at its pins against the clock's other
# registers, in ps, negative when early. The layout reads this file after
# rxdf.sdc up to the clock tree, so that placement and its repair time the
# planned skew with ideal clocks. The clock tree step builds each offset from
# the same statements and removes them before the clocks are propagated.
#
# Sign-off and the hand-off modes leave this file out. With propagated clocks
# the timer takes a latency on a pin in place of the tree's arrival there, so
# it would hide what the built tree gives.

# ============================================================================
# clk_dsp
# ============================================================================

# Write clocks of the eight banks and the two queue macros
# The macros need about 50 ps of hold on every input, and their write data,
# enable and address come straight from the merge and the buffer write. An
# early write clock moves that hold into the path, which saves the hold
# buffers that the pin channels have no room for. The write paths keep over
# 300 ps of setup.
set_clock_latency -clock clk_dsp -40.0 [get_pins {*.u_ram/wclk}]
