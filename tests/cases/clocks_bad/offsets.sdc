# ----------------------------------------------------------------------------
# offsets.sdc : planned offsets with the write clocks planned wrong
# ----------------------------------------------------------------------------

# Same statements as constraints/offsets.sdc, but the write clocks are planned
# 50 ps earlier than the tree gives them, so the clock report must fail on
# every write clock.

# ============================================================================
# clk_dsp
# ============================================================================

# Write clocks of the eight banks and the two queue macros
set_clock_latency -clock clk_dsp -90.0 [get_pins {*.u_ram/wclk}]
