# ----------------------------------------------------------------------------
# rxdf_1g25n_eco.toml : sign-off configuration of the release 3.1 ECO
# ----------------------------------------------------------------------------

include = ["signoff/rxdf_1g25n_eco.limits.toml", "signoff/rxdf_block.toml"]
design  = "build/1g25n_eco/design.json"

# Build folder of release 3.0's layout, another one by -D flow=FOLDER
[vars]
flow = "build/1g25n"

# The new register holds IRQ_OUT_ENABLE as the RTL does, so the layout is
# compared with a synthesis of the patched sources.
[files]
synth = "build/1g25n_eco/synth/rxdf.v"
def   = "$flow/orfs/results/asap7/rxdf/1g25n_eco/6_final.def"
gds   = "$flow/orfs/results/asap7/rxdf/1g25n_eco/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

# The constraints of release 3.0, read at the grade's periods
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { RXDF_GRADE = "1g25" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { RXDF_GRADE = "1g25" }

# ============================================================================
# Frozen against release 3.0
# ============================================================================

[frozen]
start  = "$flow/orfs/results/asap7/rxdf/1g25n/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "release 3.1 adds CTRL.IRQ_OUT_ENABLE by wiring release 3.0's spare cells where they stand, and its register is a spare flop already on a clk_cfg leaf, so only the logic, the netlist and the wires of the touched nets may change"

# ============================================================================
# ECO targets
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 17
