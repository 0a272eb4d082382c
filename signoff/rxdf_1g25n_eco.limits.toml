# Rudbeckia-RXDF release 3.1 sign-off limits: a metal-only functional ECO on
# release 3.0's routed layout (CTRL.IRQ_OUT_ENABLE, made with release 3.0's
# spare cells). Copy this file unchanged to
# signoff/rxdf_1g25n_eco.limits.toml and include it from
# signoff/rxdf_1g25n_eco.toml.
#
# Every limit of release 3.0 holds unchanged: clocks, uncertainties, port
# budgets in absolute time, cells, IR drop, layers, throughput, power on
# release 2.0's sustained workload and the die of at most 18,000 um2. The
# ECO's own bounds (cells added and moved, nets rerouted, what stays frozen
# against release 3.0) belong to the configuration, not to this file.

kind  = "block"
kit   = "asap7"
cells = 96000                       # ceiling: twice the planned 48,000 placed instances

related_clocks = [["clk_dsp", "clk_cfg"]]   # one PLL, 1:2 and edge-aligned; crossing paths are timed

[limits]
ir_drop_pct = 2.0                   # static drop per rail; the SRAMs' Liberty power (about 6 mW each) exceeds the 2.5 mW assumed

[routing]
top_layer = "M7"                    # signal routing on M1 to M7

[timing]
max_delay_ns = 0.8                  # bound on a crossing or an asynchronous input: one clk_dsp period

# Clocks, functional mode
[[timing.clock]]
name           = "clk_dsp"
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_otn"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 1.6
uncertainty_ns = [0.008, 0.040]

# Clocks, scan shift mode at 100 MHz
[[timing.clock]]
name           = "clk_dsp"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_otn"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets, functional mode
[[timing.port]]
name      = ["s_axis_*"]            # decoder stream, clk_dsp
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["col_*"]               # column port and its request, clk_otn
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["s_axil_*", "irq"]     # AXI4-Lite and interrupt, clk_cfg
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

# Port budgets, scan shift mode
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every mode
[[timing.port]]
name   = ["clk_*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["s_axil_*", "irq", "scan_*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput, from the sustained workload run at the grade's clocks
[[goal]]
figure = "bench_otuc4_frame_cycles"
max    = 956

[[goal]]
figure = "bench_input_stall_cycles"
max    = 0

# Narrow-slice outline: release 1.0's height, long edges shortened
[[goal]]
figure = "die_area_um2"
max    = 18000.0                    # 85% of release 1.0's 21,179 um2

# Power at the sustained workload, the run of release 2.0
[power]
workload = "test=workload,dsp_ns=0.8"
mode     = "func"

[[goal]]
figure = "power_mw"
max    = 80.0                       # release 2.0: 98.31 mW

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 33.6                       # standard cells; release 2.0: 35.40 mW
