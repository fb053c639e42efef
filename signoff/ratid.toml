# Sign-off of ratid at the specification's clocks (core_clk 1,105.92 MHz)
include = ["signoff/ratid.limits.toml", "signoff/ratid_common.toml", "signoff/ratid_l_power.toml", "signoff/ratid_block.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/ratid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ratid_shift.sdc"]

# Goals of release 3.0 at 1,105.92 MHz, from the plan's estimates (doc/plan.rst, Goals of 3.0). The hold
# buffer and SLVT goals are held by scripts/check_targets.tcl.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.1

[[goal]]
figure = "power_mw"
max = 104.2

[[goal]]
figure = "cell_area_um2"
max = 6050
