# ----------------------------------------------------------------------------
# rxdf_1g25lp.toml : sign-off configuration of release 2.1
# ----------------------------------------------------------------------------

include = ["signoff/rxdf_1g25lp.limits.toml", "signoff/rxdf_block.toml"]
design  = "build/1g25lp/design.json"

# Build folders of the layout and of release 1.0's, others by -D
[vars]
flow = "build/1g25lp"
base = "build/flow"

[files]
synth = "$flow/synth/rxdf.v"
def   = "$flow/orfs/results/asap7/rxdf/1g25lp/6_final.def"
gds   = "$flow/orfs/results/asap7/rxdf/1g25lp/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

# The constraints of releases 1.0 and 1.1, read at the grade's periods
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { RXDF_GRADE = "1g25" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { RXDF_GRADE = "1g25" }

# ============================================================================
# Frozen against release 1.0
# ============================================================================

[frozen]
start  = "$base/orfs/results/asap7/rxdf/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into release 1.0's die slot, so the chip's floorplan and the block's LEF footprint must not change; cells, trees and wires are rebuilt"
