# ----------------------------------------------------------------------------
# rxdf_1g25n.toml : sign-off configuration of release 3.0
# ----------------------------------------------------------------------------

include = ["signoff/rxdf_1g25n.limits.toml", "signoff/rxdf_block.toml"]
design  = "build/1g25n/design.json"

# Build folders of the layout and of release 1.0's, others by -D
[vars]
flow = "build/1g25n"
base = "build/flow"

[files]
synth = "$flow/synth/rxdf.v"
def   = "$flow/orfs/results/asap7/rxdf/1g25n/6_final.def"
gds   = "$flow/orfs/results/asap7/rxdf/1g25n/6_final.gds"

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
keep   = ["ports", "pin_order"]
reason = "the narrow slice keeps release 1.0's ports and the order of its pins along each edge, so the decoder and framer connect as before; the outline is shorter and the pins are spaced afresh along it by design"
