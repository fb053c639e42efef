# Sign-off of the rectangular derivative ratid_rect at the specification's clocks (core_clk 1,105.92 MHz)
include = ["signoff/ratid_rect.limits.toml", "signoff/ratid_common.toml"]
design = "design_rect.json"

# Build folder of the layout; a trial build elsewhere is judged with -D build=NAME
[vars]
build = "ratid_rect"

[files]
synth = "build/$build/synth/ratid.v"
def = "build/$build/results/asap7/ratid/base/6_final.def"
gds = "build/$build/results/asap7/ratid/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ratid_rect_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ratid_rect_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Goals of the derivative at 1,105.92 MHz, from the plan's estimates (doc/plan.rst, Goals of the
# rectangular derivative). The hold buffer and SLVT goals are held by scripts/check_targets.tcl.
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

# Supply feed points: a parent's M9 straps, one pair every 21.6 um across the die, cross the M8 supply
# pins (tclsh flow/power_sources.tcl on the final DEF)
[power]
sources.VDD = [["M8", 5.40, 6.28], ["M8", 27.00, 6.28], ["M8", 48.60, 6.28], ["M8", 70.20, 6.28], ["M8", 91.80, 6.28], ["M8", 113.40, 6.28], ["M8", 135.00, 6.28], ["M8", 156.60, 6.28], ["M8", 178.20, 6.28], ["M8", 199.80, 6.28], ["M8", 221.40, 6.28], ["M8", 5.40, 27.88], ["M8", 27.00, 27.88], ["M8", 48.60, 27.88], ["M8", 70.20, 27.88], ["M8", 91.80, 27.88], ["M8", 113.40, 27.88], ["M8", 135.00, 27.88], ["M8", 156.60, 27.88], ["M8", 178.20, 27.88], ["M8", 199.80, 27.88], ["M8", 221.40, 27.88], ["M8", 5.40, 49.48], ["M8", 27.00, 49.48], ["M8", 48.60, 49.48], ["M8", 70.20, 49.48], ["M8", 91.80, 49.48], ["M8", 113.40, 49.48], ["M8", 135.00, 49.48], ["M8", 156.60, 49.48], ["M8", 178.20, 49.48], ["M8", 199.80, 49.48], ["M8", 221.40, 49.48], ["M8", 5.40, 71.08], ["M8", 27.00, 71.08], ["M8", 48.60, 71.08], ["M8", 70.20, 71.08], ["M8", 91.80, 71.08], ["M8", 113.40, 71.08], ["M8", 135.00, 71.08], ["M8", 156.60, 71.08], ["M8", 178.20, 71.08], ["M8", 199.80, 71.08], ["M8", 221.40, 71.08], ["M8", 5.40, 92.68], ["M8", 27.00, 92.68], ["M8", 48.60, 92.68], ["M8", 70.20, 92.68], ["M8", 91.80, 92.68], ["M8", 113.40, 92.68], ["M8", 135.00, 92.68], ["M8", 156.60, 92.68], ["M8", 178.20, 92.68], ["M8", 199.80, 92.68], ["M8", 221.40, 92.68]]
sources.VSS = [["M8", 16.20, 3.08], ["M8", 37.80, 3.08], ["M8", 59.40, 3.08], ["M8", 81.00, 3.08], ["M8", 102.60, 3.08], ["M8", 124.20, 3.08], ["M8", 145.80, 3.08], ["M8", 167.40, 3.08], ["M8", 189.00, 3.08], ["M8", 210.60, 3.08], ["M8", 16.20, 24.68], ["M8", 37.80, 24.68], ["M8", 59.40, 24.68], ["M8", 81.00, 24.68], ["M8", 102.60, 24.68], ["M8", 124.20, 24.68], ["M8", 145.80, 24.68], ["M8", 167.40, 24.68], ["M8", 189.00, 24.68], ["M8", 210.60, 24.68], ["M8", 16.20, 46.28], ["M8", 37.80, 46.28], ["M8", 59.40, 46.28], ["M8", 81.00, 46.28], ["M8", 102.60, 46.28], ["M8", 124.20, 46.28], ["M8", 145.80, 46.28], ["M8", 167.40, 46.28], ["M8", 189.00, 46.28], ["M8", 210.60, 46.28], ["M8", 16.20, 67.88], ["M8", 37.80, 67.88], ["M8", 59.40, 67.88], ["M8", 81.00, 67.88], ["M8", 102.60, 67.88], ["M8", 124.20, 67.88], ["M8", 145.80, 67.88], ["M8", 167.40, 67.88], ["M8", 189.00, 67.88], ["M8", 210.60, 67.88], ["M8", 16.20, 89.48], ["M8", 37.80, 89.48], ["M8", 59.40, 89.48], ["M8", 81.00, 89.48], ["M8", 102.60, 89.48], ["M8", 124.20, 89.48], ["M8", 145.80, 89.48], ["M8", 167.40, 89.48], ["M8", 189.00, 89.48], ["M8", 210.60, 89.48], ["M8", 16.20, 111.08], ["M8", 37.80, 111.08], ["M8", 59.40, 111.08], ["M8", 81.00, 111.08], ["M8", 102.60, 111.08], ["M8", 124.20, 111.08], ["M8", 145.80, 111.08], ["M8", 167.40, 111.08], ["M8", 189.00, 111.08], ["M8", 210.60, 111.08]]

# Hand-off views, committed in views/rect/ and built by make views from the routed layout
[[rebuilt]]
committed = "views/rect/ratid.lef"
built = "build/$build/views/ratid.lef"

[[rebuilt]]
committed = "views/rect/*.lib"
built = "build/$build/views/*.lib"

# The constraints travel with the views; the copies must be the committed files
[[rebuilt]]
committed = "constraints/ratid_rect_func.sdc"
built = "build/$build/views/ratid_rect_func.sdc"

[[rebuilt]]
committed = "constraints/ratid_rect_shift.sdc"
built = "build/$build/views/ratid_rect_shift.sdc"

[[rebuilt]]
committed = "constraints/ratid_rect_references.sdc"
built = "build/$build/views/ratid_rect_references.sdc"

[[rebuilt]]
committed = "constraints/ratid_func_mode.sdc"
built = "build/$build/views/ratid_func_mode.sdc"

[[rebuilt]]
committed = "constraints/ratid_shift_mode.sdc"
built = "build/$build/views/ratid_shift_mode.sdc"

[[rebuilt]]
committed = "constraints/ratid_common.sdc"
built = "build/$build/views/ratid_common.sdc"
