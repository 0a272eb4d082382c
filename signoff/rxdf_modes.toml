# ----------------------------------------------------------------------------
# rxdf_modes.toml : timing modes of releases 1.0 and 1.1
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
