# Layout settings of ratid

export DESIGN_NAME = ratid
export DESIGN_NICKNAME = ratid
export PLATFORM = asap7

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The register files have no layout of their own, so the merge must accept empty cells.
export GDS_ALLOW_EMPTY = fake.*

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(RATID_ROOT)/build/ratid/synth/ratid.v
export SDC_FILE = $(RATID_ROOT)/constraints/ratid_func.sdc

# Floorplan
# The flow needs a starting size; the outline script replaces it with the L from the netlist's area.
export CORE_UTILIZATION = 53
export FOOTPRINT_TCL = $(RATID_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(RATID_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(RATID_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RATID_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(RATID_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(RATID_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(RATID_ROOT)/flow/pdn_post.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(RATID_ROOT)/flow/place_post.tcl
export OR_SEED = 1
