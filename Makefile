# Build of ratid

RATID_ROOT := $(CURDIR)
include tools/tools.mk

BUILD = $(RATID_ROOT)/build/ratid
LAYOUT_HOME = $(BUILD)
RESULTS = $(LAYOUT_HOME)/results/asap7/ratid/base
RTL_FILES ?= $(filter-out %_model.v,$(wildcard rtl/*.v))
FUNC_SDC = constraints/ratid_func.sdc

# Flow cell set: the platform's, less the scan flops (the swap places them), plus flops without a scan twin
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL*

.PHONY: synth place floorplan-check equiv early picture cts route gds signoff views clean

# Synthesis
synth: $(BUILD)/synth/ratid.v

$(BUILD)/synth/ratid.v: $(RTL_FILES) $(FUNC_SDC) constraints/ratid_common.sdc tools/synth.tcl
	@echo "synth: $(words $(RTL_FILES)) source files"
	mkdir -p $(BUILD)/synth
	$(call synth_command,$(BUILD)/synth,$(FUNC_SDC),$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(BUILD)/synth/synth.log

# Layout through global placement
place: $(BUILD)/placed.def

$(BUILD)/placed.def: $(BUILD)/synth/ratid.v flow/*.tcl flow/config.mk $(FUNC_SDC)
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/ratid.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[23]_*
	$(layout_command) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc $(RESULTS)/3_3_place_gp.odb
	RESULTS_DIR=$(RESULTS) PLACED_DEF=$(BUILD)/placed.def $(call router_script,flow/write_def.tcl) > $(BUILD)/write_def.log 2>&1 || (cat $(BUILD)/write_def.log; exit 1)
	RESULTS_DIR=$(RESULTS) $(call router_script,flow/report_placed.tcl) > $(BUILD)/placed_timing.rpt 2>&1 || (tail $(BUILD)/placed_timing.rpt; exit 1)
	grep -E "^(wns|tns|worst slack)" $(BUILD)/placed_timing.rpt

# Floorplan and scan targets on the placed layout
floorplan-check: $(BUILD)/placed.def
	CHECK_SDC=constraints/ratid_func.sdc openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
	CHECK_SDC=constraints/ratid_shift.sdc openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Equivalence of the synthesized netlist with the RTL
equiv: $(BUILD)/synth/ratid.v
	$(call equiv_command,$(BUILD)/equiv,$(BUILD)/synth,$(RTL_FILES))

# Early sign-off on the placed layout
early: $(BUILD)/placed.def
	signoff run signoff/ratid.toml --early $(BUILD)/placed.def

# Picture of the placed layout, reduced to a palette to stay small
picture: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl
	pngquant --force --quality 40-80 --output $(BUILD)/placed_small.png $(BUILD)/placed.png
	@echo "picture: $(BUILD)/placed_small.png"

cts route gds signoff views:
	@echo "$@: not part of the flow yet" >&2; exit 1

clean:
	rm -rf $(BUILD)
