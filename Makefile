# Build of ratid

RATID_ROOT := $(CURDIR)
include tools/tools.mk
include scripts/project.mk

# Block: 3.0 (VARIANT=base), the wide-memory derivative (VARIANT=wide) or the rectangular derivative
# (VARIANT=rect), each in a build folder of its own
VARIANT ?= base
MODE_SDC = constraints/ratid_func_mode.sdc constraints/ratid_shift_mode.sdc constraints/ratid_common.sdc

ifeq ($(VARIANT),rect)
BUILD ?= $(RATID_ROOT)/build/ratid_rect
RTL_FILES ?= $(filter-out %_model.v,$(wildcard rtl/*.v))
# 3.0's RTL in another outline, built and signed at the specification's clocks only
FUNC_SDC = constraints/ratid_rect_func.sdc
SHIFT_SDC = constraints/ratid_rect_shift.sdc
REFERENCE_SDC = constraints/ratid_rect_references.sdc
BLOCK_TITLE = the rectangular derivative ratid_rect
GRADE_SDC = $(FUNC_SDC) $(SHIFT_SDC) $(REFERENCE_SDC) $(MODE_SDC)
MEMORIES = fakeram_256x64 8 fakeregfile_128x64 10
SIGNOFF_CONFIGS = ratid_rect
EARLY_CONFIG = ratid_rect
TARGET_SDC = constraints/ratid_rect_func.sdc
CHECKS = $(RATID_ROOT)/build/checks-rect
# Pinned so that a layout repeats, and low enough to run beside the other two blocks' layouts
LAYOUT_THREADS = 4
else ifeq ($(VARIANT),wide)
BUILD ?= $(RATID_ROOT)/build/ratid_wide
RTL_FILES ?= $(filter-out rtl/ratid_capture_buffer.v rtl/ratid_capture_bank.v %_model.v,$(wildcard rtl/*.v)) $(wildcard rtl/wide/*.v)
# The derivative is built and signed at the specification's clocks only.
FUNC_SDC = constraints/ratid_wide_func.sdc
SHIFT_SDC = constraints/ratid_wide_shift.sdc
REFERENCE_SDC = constraints/ratid_wide_references.sdc
BLOCK_TITLE = the wide-memory derivative ratid_wide
GRADE_SDC = $(FUNC_SDC) $(SHIFT_SDC) $(REFERENCE_SDC) $(MODE_SDC)
MEMORIES = fakeram_256x128 4 fakeregfile_128x64 10
SIGNOFF_CONFIGS = ratid_wide
EARLY_CONFIG = ratid_wide
TARGET_SDC = constraints/ratid_wide_func.sdc
CHECKS = $(RATID_ROOT)/build/checks-wide
# Pinned so that a layout repeats, and low enough to run beside 3.0's on the machine
LAYOUT_THREADS = 6
else
BUILD ?= $(RATID_ROOT)/build/ratid
RTL_FILES ?= $(filter-out %_model.v,$(wildcard rtl/*.v))
# The layout is built to the faster speed grade's constraints (1,228.8 MHz); sign-off judges it at both.
FUNC_SDC = constraints/ratid_func_1228.sdc
SHIFT_SDC = constraints/ratid_shift_1228.sdc
REFERENCE_SDC = constraints/ratid_references.sdc
BLOCK_TITLE = ratid 3.0, for both speed grades
GRADE_SDC = $(FUNC_SDC) $(SHIFT_SDC) constraints/ratid_func.sdc constraints/ratid_shift.sdc $(REFERENCE_SDC) $(MODE_SDC)
MEMORIES = fakeram_256x64 8 fakeregfile_128x64 10
SIGNOFF_CONFIGS = ratid ratid_1228
EARLY_CONFIG = ratid_1228
TARGET_SDC = constraints/ratid_func.sdc constraints/ratid_func_1228.sdc
CHECKS = $(RATID_ROOT)/build/checks
endif

LAYOUT_HOME = $(BUILD)
RESULTS = $(LAYOUT_HOME)/results/asap7/ratid/base
REPORTS = $(LAYOUT_HOME)/reports/asap7/ratid/base
LOGS = $(LAYOUT_HOME)/logs/asap7/ratid/base
export RATID_VARIANT = $(VARIANT)
export RATID_MACROS = $(filter-out 0 1 2 3 4 5 6 7 8 9 10,$(MEMORIES))
export CHECK_MEMORIES = $(MEMORIES)
export RATID_FUNC_SDC = $(RATID_ROOT)/$(FUNC_SDC)
export RATID_SHIFT_SDC = $(RATID_ROOT)/$(SHIFT_SDC)
VIEWS = $(BUILD)/views

# Flow cell set: the platform's, less the scan flops (the swap places them), plus flops without a scan twin
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL*

# Hook scripts of each stage
PLACE_SCRIPTS = $(addprefix flow/,floorplan.tcl macros.tcl outline.tcl pdn.tcl pdn_post.tcl pins.tcl \
  place_post.tcl port_buffers.tcl scan_stitch.tcl scan_swap.tcl spare_plan.tcl spares.tcl tapcell.tcl write_def.tcl \
  report_placed.tcl)
CTS_SCRIPTS = flow/cts_pre.tcl flow/cts_post.tcl flow/flow_references.tcl
FINAL_SCRIPTS = flow/final_pre.tcl flow/final_post.tcl

# Keep the synthesized netlist and its SDC from being made again by the flow
KEEP_SYNTH = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth place floorplan-check equiv early picture cts route final gds routed-picture spares-picture gates-picture eco views signoff signoff-block signoff-runs signoff-checks spares clean

# Synthesis
synth: $(BUILD)/synth/ratid.v

$(BUILD)/synth/ratid.v: $(RTL_FILES) $(GRADE_SDC) tools/synth.tcl
	@echo "synth: $(words $(RTL_FILES)) source files"
	mkdir -p $(BUILD)/synth
	$(call synth_command,$(BUILD)/synth,$(FUNC_SDC),$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(BUILD)/synth/synth.log

# Layout through global placement
place: $(BUILD)/placed.def

$(BUILD)/placed.def: $(BUILD)/synth/ratid.v $(PLACE_SCRIPTS) flow/config.mk $(GRADE_SDC)
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/ratid.v $(RESULTS)/1_2_yosys.v
	printf '# Functional constraints of the block, read from the project, with the port budgets from the clock edge\nset ::ratid_edge_budgets 1\nsource %s\nunset ::ratid_edge_budgets\n' \
	  $(RATID_ROOT)/$(FUNC_SDC) > $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_* $(RESULTS)/route.guide
	$(layout_command) $(KEEP_SYNTH) $(RESULTS)/3_3_place_gp.odb
	RESULTS_DIR=$(RESULTS) PLACED_DEF=$(BUILD)/placed.def $(call router_script,flow/write_def.tcl) > $(BUILD)/write_def.log 2>&1 || (cat $(BUILD)/write_def.log; exit 1)
	RESULTS_DIR=$(RESULTS) $(call router_script,flow/report_placed.tcl) > $(BUILD)/placed_timing.rpt 2>&1 || (tail $(BUILD)/placed_timing.rpt; exit 1)
	grep -E "^(wns|tns|worst slack)" $(BUILD)/placed_timing.rpt

# Floorplan and scan targets on the placed layout
floorplan-check: $(BUILD)/placed.def
	CHECK_DEF=$(BUILD)/placed.def CHECK_SDC=$(FUNC_SDC) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/placed.def CHECK_SDC=$(SHIFT_SDC) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Equivalence of the synthesized netlist with the RTL
equiv: $(BUILD)/synth/ratid.v
	$(call equiv_command,$(BUILD)/equiv,$(BUILD)/synth,$(RTL_FILES))

# Early sign-off on the placed layout, at the faster grade for 3.0
early: $(BUILD)/placed.def
	signoff run signoff/$(EARLY_CONFIG).toml --early $(BUILD)/placed.def --out build/signoff/early-$(EARLY_CONFIG)

# Picture of the placed layout, reduced to a palette to stay small
picture: $(BUILD)/placed.def
	BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl
	pngquant --force --quality 40-80 --output $(BUILD)/placed_small.png $(BUILD)/placed.png
	@echo "picture: $(BUILD)/placed_small.png"

# Detailed placement, clock trees and timing repair
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(BUILD)/placed.def $(CTS_SCRIPTS) $(GRADE_SDC)
	rm -f $(RESULTS)/[456]_* $(RESULTS)/route.guide
	$(layout_command) $(KEEP_SYNTH) $(RESULTS)/4_cts.odb
	grep -E "^cts: .*(hung|mean)|^worst slack|^tns" $(LOGS)/4_1_cts.log

# Global and detailed routing, antenna repair and fill cells
# The routed database is kept as 5_route_before_eco.odb; the hold ECO writes 5_route.odb from it.
# The names of the hold buffers after the clock tree and after routing tell the stages apart.
route: $(RESULTS)/5_route_before_eco.odb

$(RESULTS)/5_route_before_eco.odb: $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/[56]_* $(RESULTS)/route.guide $(RESULTS)/hold_cells_*
	$(layout_command) $(KEEP_SYNTH) $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	mv $(RESULTS)/5_route.odb $@
	for stage in cts route; do \
	  source=$(RESULTS)/4_cts.odb; [ $$stage = route ] && source=$@; \
	  HOLD_SOURCE=$$source HOLD_LIST=$(RESULTS)/hold_cells_$$stage.txt $(call router_script,flow/hold_cells.tcl) \
	    > $(BUILD)/hold_cells_$$stage.log 2>&1 || (cat $(BUILD)/hold_cells_$$stage.log; exit 1); \
	  grep "^hold_cells:" $(BUILD)/hold_cells_$$stage.log; done
	grep -E "overflow|Total wire length|violations" $(LOGS)/5_1_grt.log $(LOGS)/5_2_route.log | tail -8

# Hold trim, hold ECO and threshold-voltage recovery on the routed layout, timed in the sign-off timer
ECO_TIMING = openroad -exit -no_init -threads 2

eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_route_before_eco.odb flow/eco.tcl flow/eco_check.tcl flow/eco_session.tcl flow/open_gates.tcl \
  flow/write_def.tcl flow/hold_trim.tcl flow/recover.tcl flow/recover_apply.tcl flow/slew_check.tcl flow/slew_eco.tcl \
  flow/flow_references.tcl scripts/eco.sh $(GRADE_SDC)
	RESULTS_DIR=$(RESULTS) ECO_DIR=$(BUILD)/eco RATID_ROOT=$(RATID_ROOT) LAYOUT_CMD="$(call layout_script,)" \
	  TIMING_CMD="$(ECO_TIMING)" scripts/eco.sh > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; exit 1)
	grep "^eco:" $(BUILD)/eco.log

# Metal fill, final report, DEF, netlist and parasitics that sign-off reads
final: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $(RESULTS)/6_*
	$(layout_command) $(KEEP_SYNTH) -o $(RESULTS)/5_route.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc
	grep -E "^final: corner|^worst slack|^tns" $(LOGS)/6_report.log

# Layout merged with the cells' GDS
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(layout_command) $(KEEP_SYNTH) -o $(RESULTS)/5_route.odb $(RESULTS)/6_final.gds

# Picture of the routed layout
routed-picture: $(RESULTS)/6_final.def flow/picture.tcl
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(BUILD)/routed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	pngquant --force --quality 30-60 --output $(BUILD)/routed_small.png $(BUILD)/routed.png
	@echo "picture: $(BUILD)/routed_small.png"

# Picture of the spare clusters of the routed layout
spares-picture: $(RESULTS)/6_final.def flow/spare_picture.tcl
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(BUILD)/spares.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/spare_picture.tcl
	pngquant --force --quality 30-60 --output $(BUILD)/spares_small.png $(BUILD)/spares.png
	@echo "picture: $(BUILD)/spares_small.png"

# Picture of the clock gates of release 2.1 and their registers on the routed layout
gates-picture: $(RESULTS)/6_final.def flow/gates_picture.tcl
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(BUILD)/gates.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/gates_picture.tcl
	pngquant --force --quality 30-60 --output $(BUILD)/gates_small.png $(BUILD)/gates.png
	@echo "picture: $(BUILD)/gates_small.png"

# Hand-off views: GDS, LEF, Liberty for each mode and corner, netlist, SPEF and SDC
# Each timing view is written in a session of its own, with one corner loaded, by OpenSTA from the
# final DEF and SPEF (tools/README.rst gives the reason).
VIEW_TIMING = openroad -exit -no_init -threads 2
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_SOURCES = flow/views.tcl flow/early_view.tcl flow/abstract.tcl flow/open_gates.tcl $(GRADE_SDC)

views: $(VIEWS)/views.done

$(VIEWS)/views.done: $(RESULTS)/6_final.gds $(VIEW_SOURCES)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/ratid.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/ratid.v
	cp $(GRADE_SDC) $(VIEWS)/
	for corner in $(VIEW_CORNERS); do cp $(RESULTS)/6_final.spef $(VIEWS)/ratid_$$corner.spef; done
	RESULTS_DIR=$(RESULTS) VIEW_LEF=$(VIEWS)/ratid.lef $(call router_script,flow/abstract.tcl) > $(VIEWS)/lef.log 2>&1 || (tail $(VIEWS)/lef.log; exit 1)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  RESULTS_DIR=$(RESULTS) RATID_ROOT=$(RATID_ROOT) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIB=$(VIEWS)/ratid_$${mode}_$$corner.lib \
	    $(VIEW_TIMING) flow/views.tcl > $(VIEWS)/ratid_$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  grep "^views:" $(VIEWS)/ratid_$${mode}_$$corner.log || (tail $(VIEWS)/ratid_$${mode}_$$corner.log; exit 1) || exit 1; \
	done; done
	touch $@

# Spare map of the routed layout, held to the plan
spares: $(RESULTS)/6_final.def
	SPARE_DEF=$(RESULTS)/6_final.def SPARE_MAP=$(BUILD)/spares.txt openroad -exit -no_init -threads 1 scripts/spare_map.tcl

# Whole release chain: every stage to GDS and the views, the whole sign-off with --record and then with
# --release under each grade's configuration, the views check and the own checks. Each sign-off run has a
# folder of its own, and the floor mutants run beside the first sign-off on four cores.
SIGNOFF_OUT = $(RATID_ROOT)/build/signoff

# Every block: the three layouts side by side (8, 6 and 4 threads), then each block's sign-off runs in
# turn, each block's own checks running beside the next block's sign-off
# The background checks take the bench's cases as they stand (CHECKS_FLAGS), since copying them again
# would pull them from under a running sign-off.
signoff: bench-cases
	@status=0; \
	$(MAKE) VARIANT=base views > build/layout-base.log 2>&1 & base=$$!; \
	$(MAKE) VARIANT=wide views > build/layout-wide.log 2>&1 & wide=$$!; \
	$(MAKE) VARIANT=rect views > build/layout-rect.log 2>&1 & rect=$$!; \
	wait $$base || { tail -20 build/layout-base.log; status=1; }; \
	wait $$wide || { tail -20 build/layout-wide.log; status=1; }; \
	wait $$rect || { tail -20 build/layout-rect.log; status=1; }; \
	[ $$status -eq 0 ] || { echo "signoff: a layout failed"; exit 1; }; \
	checks=""; \
	for variant in base wide rect; do \
	  $(MAKE) VARIANT=$$variant signoff-runs || status=1; \
	  $(MAKE) VARIANT=$$variant CHECKS_FLAGS=-obench-cases signoff-checks > build/checks-$$variant.log 2>&1 & \
	  checks="$$checks $$variant:$$!"; \
	done; \
	for entry in $$checks; do \
	  variant=$${entry%%:*}; \
	  wait $${entry#*:} || status=1; \
	  grep -E "^[a-z-]+: (PASS|FAIL)|FAILED|^signoff-checks" build/checks-$$variant.log | cut -c1-200; \
	done; \
	echo "signoff: every block, exit $$status"; exit $$status

# One block's sign-off runs with --record and --release under each of its configurations, with the own checks
# The floor mutants of 3.0's RTL run beside its first sign-off on four cores.
ifeq ($(VARIANT),wide)
BLOCK_CHECKS = views-check targets reference-check scan-sim xcheck spares floorplan-check stale lef-compare lef-compare-fault
else ifeq ($(VARIANT),rect)
BLOCK_CHECKS = views-check targets reference-check scan-sim xcheck spares floorplan-check floorplan-check-rect-fault stale \
  lef-compare lef-compare-fault
else
BLOCK_CHECKS = views-check views-check-fault targets targets-fault reference-check reference-check-fault scan-sim xcheck \
  spares floorplan-check stale proof
endif

# Threads of each sign-off run; the rectangle's layout runs on four, its sign-off on eight
SIGNOFF_THREADS = $(if $(filter rect,$(VARIANT)),8,$(LAYOUT_THREADS))

signoff-block:
	@status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) signoff-checks || status=1; \
	echo "signoff: $(VARIANT) exit $$status"; exit $$status

signoff-runs: $(RESULTS)/6_final.gds $(VIEWS)/views.done bench-cases
	@status=0; \
	if [ $(VARIANT) = base ]; then $(MAKE) floor-mutants > $(BUILD)/floor-mutants.log 2>&1 & mutants=$$!; else mutants=; fi; \
	for config in $(SIGNOFF_CONFIGS); do for verdict in record release; do \
	  echo "signoff: $$config --$$verdict"; \
	  signoff run signoff/$$config.toml --$$verdict -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$$config-$$verdict \
	    > $(BUILD)/signoff-$$config-$$verdict.log 2>&1 || status=1; \
	  tail -3 $(BUILD)/signoff-$$config-$$verdict.log; \
	  grep -q "^SIGNOFF PASS" $(BUILD)/signoff-$$config-$$verdict.log || { echo "signoff: $$config --$$verdict is not SIGNOFF PASS"; status=1; }; \
	done; done; \
	if [ -n "$$mutants" ]; then \
	  wait $$mutants || { echo "signoff: floor-mutants failed"; status=1; }; \
	  tail -2 $(BUILD)/floor-mutants.log; \
	fi; \
	echo "signoff-runs: $(VARIANT) exit $$status"; exit $$status

signoff-checks:
	@status=0; \
	$(MAKE) $(CHECKS_FLAGS) $(BLOCK_CHECKS) || status=1; \
	echo "signoff-checks: $(VARIANT) exit $$status"; exit $$status

include scripts/checks.mk
include tests/formal/formal.mk
include tests/mutants/floor.mk
include tests/stale/stale.mk
include tests/unit/unit.mk
include tests/xmem/xmem.mk

clean:
	rm -rf $(BUILD)
