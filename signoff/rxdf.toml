# ----------------------------------------------------------------------------
# rxdf.toml : sign-off configuration of rxdf
# ----------------------------------------------------------------------------

include = ["signoff/rxdf.limits.toml", "signoff/rxdf_modes.toml", "signoff/rxdf_block.toml"]
design  = "design.json"

# Build folder of the layout, another one by -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rxdf.v"
def   = "$flow/orfs/results/asap7/rxdf/base/6_final.def"
gds   = "$flow/orfs/results/asap7/rxdf/base/6_final.gds"
