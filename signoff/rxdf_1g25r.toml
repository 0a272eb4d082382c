# ----------------------------------------------------------------------------
# rxdf_1g25r.toml : sign-off configuration of release 3.2
# ----------------------------------------------------------------------------

include = ["signoff/rxdf_1g25n_eco.limits.toml", "signoff/rxdf_block.toml"]
design  = "build/1g25r/design.json"

# Build folders of the layout and of release 3.0's, others by -D
[vars]
flow   = "build/1g25r"
narrow = "build/1g25n"

[files]
synth = "$flow/synth/rxdf.v"
def   = "$flow/orfs/results/asap7/rxdf/1g25r/6_final.def"
gds   = "$flow/orfs/results/asap7/rxdf/1g25r/6_final.gds"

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
start  = "$narrow/orfs/results/asap7/rxdf/1g25n/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 takes release 3.0's place in the narrow slice, so it keeps its outline, ports and pins; the cells and wires are laid out again from the repaired sources"

# ============================================================================
# Crossings of the repaired status loop
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.status_stop_q", "u_regfile.status_run_q"]
stages = 3
reason = "levels that tell the otn side that the cfg side is in reset and that the status loop may run again, each into an rxdf_sync"
