# Sign-off of ratid at the speed grade of 1,228.8 MHz, on the same build as signoff/ratid.toml
include = ["signoff/ratid_1228.limits.toml", "signoff/ratid_block.toml"]
design = "design_1228.json"

[[mode]]
name = "func"
sdc = ["constraints/ratid_func_1228.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ratid_shift_1228.sdc"]
