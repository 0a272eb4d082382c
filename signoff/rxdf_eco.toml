# ----------------------------------------------------------------------------
# rxdf_eco.toml : sign-off configuration of the release 1.1 ECO
# ----------------------------------------------------------------------------

include = ["signoff/rxdf.limits.toml", "signoff/rxdf_modes.toml", "signoff/rxdf_block.toml"]
design  = "build/eco/design.json"

# Build folder of the layout, another one by -D flow=FOLDER
[vars]
flow = "build/flow"

# The change stores COL_ENABLE inverted, which moves an inverter through a
# register, so the netlist that the layout is compared with is release 1.0's
# synthesized netlist after the same change. The RTL check compares the
# layout with the patched RTL.
[files]
synth = "build/eco/synth/rxdf.v"
def   = "$flow/orfs/results/asap7/rxdf/eco/6_final.def"
gds   = "$flow/orfs/results/asap7/rxdf/eco/6_final.gds"

# ============================================================================
# Frozen against release 1.0
# ============================================================================

[frozen]
start  = "$flow/orfs/results/asap7/rxdf/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "release 1.1 changes the reset value of CTRL.COL_ENABLE by rewiring cells of the routed 1.0 layout, so only the logic, the netlist and the wires of the touched nets may change"

# ============================================================================
# ECO targets
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4
