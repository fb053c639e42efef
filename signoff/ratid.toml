# Sign-off of ratid at the specification's clocks (core_clk 1,105.92 MHz)
include = ["signoff/ratid.limits.toml", "signoff/ratid_block.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/ratid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ratid_shift.sdc"]

# Goals of release 2.1 against release 2.0.1's signing run (12.850 mW of standard cells, 106.952 mW in
# all, 5,892.65 um2 of cells; runs/power-01.rst). The standard cells must draw at least 20% less on the
# workload, the block as a whole at least as many mW less, and the cell area must not grow. The hold
# buffer and SLVT goals are held by scripts/check_targets.tcl.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.280

[[goal]]
figure = "power_mw"
max = 104.382

[[goal]]
figure = "cell_area_um2"
max = 5892.65
