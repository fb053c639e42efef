# Layout and memories of ratid 3.0, shared by both speed grades

# Build folder of the layout; a trial build elsewhere is judged with -D build=NAME
[vars]
build = "ratid"

[files]
synth = "build/$build/synth/ratid.v"
def = "build/$build/results/asap7/ratid/base/6_final.def"
gds = "build/$build/results/asap7/ratid/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Hand-off views, committed in views/ and built by make views from the routed layout
[[rebuilt]]
committed = "views/ratid.lef"
built = "build/$build/views/ratid.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/$build/views/*.lib"

# Each grade's constraints travel with the views; the copies must be the committed files
[[rebuilt]]
committed = "constraints/ratid_func.sdc"
built = "build/$build/views/ratid_func.sdc"

[[rebuilt]]
committed = "constraints/ratid_shift.sdc"
built = "build/$build/views/ratid_shift.sdc"

[[rebuilt]]
committed = "constraints/ratid_func_1228.sdc"
built = "build/$build/views/ratid_func_1228.sdc"

[[rebuilt]]
committed = "constraints/ratid_shift_1228.sdc"
built = "build/$build/views/ratid_shift_1228.sdc"

[[rebuilt]]
committed = "constraints/ratid_references.sdc"
built = "build/$build/views/ratid_references.sdc"

[[rebuilt]]
committed = "constraints/ratid_func_mode.sdc"
built = "build/$build/views/ratid_func_mode.sdc"

[[rebuilt]]
committed = "constraints/ratid_shift_mode.sdc"
built = "build/$build/views/ratid_shift_mode.sdc"

[[rebuilt]]
committed = "constraints/ratid_common.sdc"
built = "build/$build/views/ratid_common.sdc"
