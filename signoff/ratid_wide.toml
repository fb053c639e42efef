# Sign-off of the wide-memory derivative ratid_wide at the specification's clocks (core_clk 1,105.92 MHz)
include = ["signoff/ratid_wide.limits.toml", "signoff/ratid_common.toml", "signoff/ratid_l_power.toml"]
design = "design_wide.json"

# Build folder of the layout; a trial build elsewhere is judged with -D build=NAME
[vars]
build = "ratid_wide"

[files]
synth = "build/$build/synth/ratid.v"
def = "build/$build/results/asap7/ratid/base/6_final.def"
gds = "build/$build/results/asap7/ratid/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ratid_wide_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ratid_wide_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# Goals of the derivative at 1,105.92 MHz, from the plan's estimates (doc/plan.rst, Goals of the
# derivative). The hold buffer and SLVT goals are held by scripts/check_targets.tcl.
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

# Hand-off views, committed in views/wide/ and built by make views from the routed layout
[[rebuilt]]
committed = "views/wide/ratid.lef"
built = "build/$build/views/ratid.lef"

[[rebuilt]]
committed = "views/wide/*.lib"
built = "build/$build/views/*.lib"

# The constraints travel with the views; the copies must be the committed files
[[rebuilt]]
committed = "constraints/ratid_wide_func.sdc"
built = "build/$build/views/ratid_wide_func.sdc"

[[rebuilt]]
committed = "constraints/ratid_wide_shift.sdc"
built = "build/$build/views/ratid_wide_shift.sdc"

[[rebuilt]]
committed = "constraints/ratid_wide_references.sdc"
built = "build/$build/views/ratid_wide_references.sdc"

[[rebuilt]]
committed = "constraints/ratid_func_mode.sdc"
built = "build/$build/views/ratid_func_mode.sdc"

[[rebuilt]]
committed = "constraints/ratid_shift_mode.sdc"
built = "build/$build/views/ratid_shift_mode.sdc"

[[rebuilt]]
committed = "constraints/ratid_common.sdc"
built = "build/$build/views/ratid_common.sdc"
