# Layout settings of ratid

export DESIGN_NAME = ratid
export DESIGN_NICKNAME = ratid
export PLATFORM = asap7

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# 3.0 has narrow capture memories, the derivative wide ones.
ifeq ($(RATID_VARIANT),wide)
CAPTURE_MEMORY = fakeram_256x128
else
CAPTURE_MEMORY = fakeram_256x64
endif
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(CAPTURE_MEMORY).lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(CAPTURE_MEMORY).lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The register files have no layout of their own, so the merge must accept empty cells.
export GDS_ALLOW_EMPTY = fake.*

# Netlist and constraints
# One layout of 3.0 serves both speed grades, so it is built to the faster one's constraints
# (1,228.8 MHz); sign-off judges it at both. The derivative is built to the specification's clocks.
RATID_BUILD ?= $(RATID_ROOT)/build/ratid
RATID_FUNC_SDC ?= $(RATID_ROOT)/constraints/ratid_func_1228.sdc
RATID_SHIFT_SDC ?= $(RATID_ROOT)/constraints/ratid_shift_1228.sdc
export SYNTH_NETLIST_FILES = $(RATID_BUILD)/synth/ratid.v
export SDC_FILE = $(RATID_FUNC_SDC)

# The flow drops SDC_FILE after the floorplan, so the hooks find the mode files under names of their own.
export RATID_FUNC_SDC
export RATID_SHIFT_SDC

# Timing corners for repair
# None of release 2.0.1's 3,092 hold buffers had its worst path at TT in the sign-off timer, so the
# repair times SS and FF. The routed layout's hold ECO times all three corners as sign-off does.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The flow needs a starting size; the outline script replaces it with the L from the netlist's area.
export CORE_UTILIZATION = 53
# The outline was fixed at RTL freeze from that netlist's area at 53%: die 215.838 x 143.910 um.
# The rectangular derivative takes its slot under the front end instead, twice as wide as tall and of
# at most the L's area (25,466.0 um2).
ifeq ($(RATID_VARIANT),rect)
export RATID_SLOT = 225.18 112.59
# Spare region clusters keep 3 um of their 16 um reach for the registers' later moves, and spare cells
# hold their places from the clock tree stage on (flow/cts_pre.tcl).
export SPARE_REGION_MARGIN = 3.0
export SPARE_LOCK = 1
else
export FROZEN_DIE_HEIGHT = 143.910
endif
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

# Clock tree
export PRE_CTS_TCL = $(RATID_ROOT)/flow/cts_pre.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -apply_ndr none $(ROUTER_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RATID_ROOT)/flow/cts_post.tcl

# Timing repair, in ps
# The slew margin keeps the scan_en tree under the ICG's 320 ps limit once it is routed.
export SETUP_SLACK_MARGIN = 0
# No hold margin beyond the SDC's uncertainty: in 2.0.1, 3,069 of 3,092 hold buffers proved unneeded in
# the sign-off timer, whose reading the routed layout's trim and ECO hold to.
export HOLD_SLACK_MARGIN = 0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(RATID_ROOT)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(RATID_ROOT)/flow/final_post.tcl
