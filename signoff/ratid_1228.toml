# Sign-off of ratid at the speed grade of 1,228.8 MHz, on the same build as signoff/ratid.toml
include = ["signoff/ratid_1228.limits.toml", "signoff/ratid_common.toml", "signoff/ratid_l_power.toml", "signoff/ratid_block.toml"]
design = "design_1228.json"

[[mode]]
name = "func"
sdc = ["constraints/ratid_func_1228.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ratid_shift_1228.sdc"]

# Goals of release 3.0 at 1,228.8 MHz, from the plan's estimates (doc/plan.rst, Goals of 3.0)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.2

[[goal]]
figure = "power_mw"
max = 115.4

[[goal]]
figure = "cell_area_um2"
max = 6050
