# Sign-off checks of ratid

CHECKS ?= $(RATID_ROOT)/build/checks
SCAN_NETLIST ?= $(RESULTS)/6_final.v
PLACED_NETLIST = $(CHECKS)/placed.v
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_SEED ?= 1

.PHONY: handoff-sdc targets targets-fault reference-pins reference-check reference-check-fault scan-sim scan-sim-placed xcheck views-check views-check-fault floorplan-check-fault floorplan-check-rect-fault \
  power-breakdown lef-compare lef-compare-fault

# Layout targets on the routed design at each grade, with the parasitics of sign-off's record run
TARGETS_PARASITICS ?= $(RATID_ROOT)/build/signoff/$(lastword $(SIGNOFF_CONFIGS))-record/parasitics
TARGETS_DIR ?= $(BUILD)/targets

targets:
	@for sdc in $(TARGET_SDC); do \
	  TARGETS_SDC=$$sdc TARGETS_OUT=$(TARGETS_DIR)$$(basename $$sdc .sdc | sed -E 's/^ratid_(wide_|rect_)?func//') \
	    TARGETS_RESULTS=$(RESULTS) TARGETS_SYNTH=$(BUILD)/synth/ratid.v TARGETS_SPEF_DIR=$(TARGETS_PARASITICS) \
	    openroad -exit -no_init -threads 1 scripts/check_targets.tcl || exit 1; \
	done

# The targets on a copy of the parasitics in which one bin memory's write clock pin, which the timer does not
# count among the register clock pins, is reached through 300 kohm: they must fail core_clk's skew and
# insertion at every corner
TARGETS_FAULT ?= $(CHECKS)/targets-fault

targets-fault:
	@mkdir -p $(TARGETS_FAULT)
	$(PYTHON) scripts/damage_spef.py $(TARGETS_PARASITICS) $(TARGETS_FAULT)/parasitics
	@echo "targets-fault: checking the damaged parasitics, log in $(TARGETS_FAULT)/check.log"
	@status=0; TARGETS_SDC=$(firstword $(TARGET_SDC)) TARGETS_OUT=$(TARGETS_FAULT)/targets TARGETS_RESULTS=$(RESULTS) \
	  TARGETS_SYNTH=$(BUILD)/synth/ratid.v TARGETS_SPEF_DIR=$(TARGETS_FAULT)/parasitics \
	  openroad -exit -no_init -threads 1 scripts/check_targets.tcl > $(TARGETS_FAULT)/check.log 2>&1 || status=$$?; \
	grep -E "^targets: (FAIL|PASS)" $(TARGETS_FAULT)/check.log; \
	if [ $$status -eq 0 ]; then echo "targets-fault: FAIL the check passed the damaged parasitics"; exit 1; fi; \
	for corner in SS TT FF; do for target in "core_clk skew at $$corner" "core_clk insertion at $$corner"; do \
	  grep -E "^$$target .*FAIL$$" $(TARGETS_FAULT)/targets/targets.txt > /dev/null || \
	    { echo "targets-fault: FAIL no failed row '$$target'"; exit 1; }; \
	done; done; \
	echo "targets-fault: PASS the check failed core_clk skew and insertion at SS, TT and FF on the late memory write clock pin"

# Reference pins of the port budgets: written from the routed layout into the block's reference file by
# reference-pins, and held to the registers' mean clock arrival at SS, TT and FF by reference-check
REFERENCE_OUT ?= $(CHECKS)/reference-pins
REFERENCE_TOLERANCE ?= 1.0
reference_pins_command = REFERENCE_FILE=$(1) REFERENCE_BLOCK="$(BLOCK_TITLE)" RESULTS_DIR=$(RESULTS) \
  REFERENCE_TOLERANCE=$(REFERENCE_TOLERANCE) RATID_ROOT=$(RATID_ROOT) openroad -exit -no_init -threads 1 scripts/reference_pins.tcl

reference-pins:
	REFERENCE_JOB=write REFERENCE_OUT=$(REFERENCE_OUT) $(call reference_pins_command,$(RATID_ROOT)/$(REFERENCE_SDC))

reference-check:
	REFERENCE_JOB=check REFERENCE_OUT=$(REFERENCE_OUT) $(call reference_pins_command,$(RATID_ROOT)/$(REFERENCE_SDC))

# The check on a copy of the reference file whose core_clk pin is the register farthest from the mean,
# which it must fail
REFERENCE_FAULT ?= $(CHECKS)/reference-fault

reference-check-fault:
	@mkdir -p $(REFERENCE_FAULT)
	@REFERENCE_JOB=check REFERENCE_OUT=$(REFERENCE_FAULT)/good $(call reference_pins_command,$(RATID_ROOT)/$(REFERENCE_SDC)) > $(REFERENCE_FAULT).log 2>&1 || \
	  { tail -5 $(REFERENCE_FAULT).log; echo "reference-check-fault: FAIL the committed file did not pass first"; exit 1; }
	$(PYTHON) scripts/damage_references.py $(REFERENCE_SDC) $(REFERENCE_FAULT)/good/arrivals_func_SS.txt $(REFERENCE_FAULT)/references.sdc
	@status=0; REFERENCE_JOB=check REFERENCE_OUT=$(REFERENCE_FAULT)/bad \
	  $(call reference_pins_command,$(REFERENCE_FAULT)/references.sdc) > $(REFERENCE_FAULT)/check.log 2>&1 || status=$$?; \
	grep "^reference-pins: .*\(FAIL\|PASS\)" $(REFERENCE_FAULT)/check.log; \
	if [ $$status -eq 0 ]; then echo "reference-check-fault: FAIL the check passed the damaged copy"; exit 1; fi; \
	grep -q "^reference-pins: core_clk: .*: FAIL$$" $(REFERENCE_FAULT)/check.log || \
	  { echo "reference-check-fault: FAIL core_clk's pin was not failed"; exit 1; }; \
	echo "reference-check-fault: PASS the check failed the core_clk pin farthest from the mean"

# Scan shift through every chain of the final netlist
scan-sim:
	tests/scan/scan_sim.sh $(SCAN_NETLIST) $(CHECKS)/scan $(call netlist_sim_command,scan_shift_tb)

# Scan shift on the placed netlist
$(PLACED_NETLIST): $(BUILD)/placed.def tests/scan/placed_netlist.tcl
	PLACED_DEF=$< PLACED_NETLIST=$@ openroad -exit -no_init -threads 1 tests/scan/placed_netlist.tcl

scan-sim-placed: $(PLACED_NETLIST)
	tests/scan/scan_sim.sh $(PLACED_NETLIST) $(CHECKS)/scan-placed $(call netlist_sim_command,scan_shift_tb)

# Four-state reset check of the RTL
xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' $(XCHECK_RTL) rtl/macros/*.v tb/models/ICGx1_ASAP7_75t_R.v tests/xcheck/xcheck_tb.sv \
	  +incdir+tests/cases > $(CHECKS)/xcheck/files.f
	@echo "xcheck: simulating $(words $(XCHECK_RTL)) RTL files with seed $(XCHECK_SEED)"
	@status=0; \
	$(call xcheck_sim_command,$(CHECKS)/xcheck/files.f,xcheck_tb,$(XCHECK_SEED)) > $(CHECKS)/xcheck/sim.log 2>&1 || status=$$?; \
	grep "^xcheck:" $(CHECKS)/xcheck/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^xcheck: PASS" $(CHECKS)/xcheck/sim.log; then \
	  tail -5 $(CHECKS)/xcheck/sim.log; echo "xcheck: FAIL (exit $$status, log in $(CHECKS)/xcheck/sim.log)"; exit 1; \
	fi

# Hand-off views against the routed block
VIEWS_CHECK_OUT ?= $(CHECKS)/views

views-check:
	VIEWS_DIR=$(VIEWS) VIEWS_RESULTS=$(RESULTS) VIEWS_OUT=$(VIEWS_CHECK_OUT) VIEWS_SDC="$(notdir $(GRADE_SDC))" \
	  openroad -exit -no_init -threads 1 scripts/check_views.tcl

# The hand-off constraints read alone, as the views check reads them, against the synthesized netlist (CI)
HANDOFF_OUT ?= $(CHECKS)/handoff

handoff-sdc: $(BUILD)/synth/ratid.v
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/shipped
	cp $(BUILD)/synth/ratid.v $(GRADE_SDC) $(HANDOFF_OUT)/shipped/
	VIEWS_HANDOFF_ONLY=1 VIEWS_DIR=$(HANDOFF_OUT)/shipped VIEWS_RESULTS=$(RESULTS) VIEWS_OUT=$(HANDOFF_OUT)/check \
	  VIEWS_SDC="$(notdir $(GRADE_SDC))" openroad -exit -no_init -threads 1 scripts/check_views.tcl

# The same check on a copy with one LEF pin moved, one setup table and one early clock-to-output table
# raised, and the functional grade file reading its mode file from the project's constraints folder, which
# it must fail
# The rectangle's copy also has cap_data[0] moved from the top edge to the left.
VIEWS_FAULT ?= $(CHECKS)/views-fault
ifeq ($(VARIANT),rect)
VIEWS_RECT_FAULTS = "pin cap_data[0] is on side left in the LEF, top in the block" "pin cap_data[0] is on side left in the LEF, top expected"
endif

views-check-fault:
	tclsh scripts/damage_views.tcl $(VIEWS) $(VIEWS_FAULT)/views $(notdir $(FUNC_SDC))
	@echo "views-check-fault: checking the damaged copy, log in $(VIEWS_FAULT)/check.log"
	@status=0; VIEWS_DIR=$(VIEWS_FAULT)/views VIEWS_RESULTS=$(RESULTS) VIEWS_OUT=$(VIEWS_FAULT)/check VIEWS_SDC="$(notdir $(GRADE_SDC))" \
	  openroad -exit -no_init -threads 1 scripts/check_views.tcl > $(VIEWS_FAULT)/check.log 2>&1 || status=$$?; \
	grep "^views:" $(VIEWS_FAULT)/check.log; \
	if [ $$status -eq 0 ]; then echo "views-check-fault: FAIL the check passed the damaged copy"; exit 1; fi; \
	for fault in "pin res_valid is on M4 in the LEF" "pin res_valid is on side left in the LEF" $(VIEWS_RECT_FAULTS) \
	  "func SS: setup cap_data[127] cap_clk rising rise: view" "func SS: early res_valid core_clk rising rise: early view" \
	  "hand-off $(notdir $(FUNC_SDC)): the read alone failed"; do \
	  grep -qF "$$fault" $(VIEWS_FAULT)/check/mismatches.txt || { echo "views-check-fault: FAIL no mismatch '$$fault'"; exit 1; }; \
	done; \
	echo "views-check-fault: PASS the check failed on the damaged copy and named the moved pin, the raised setup, the raised early arc and the grade file that reads outside its folder"

# The floorplan check on a copy with a scorer and a ring cluster removed and a spare input open, which it must fail
SPARES_FAULT ?= $(CHECKS)/spares-fault

floorplan-check-fault: $(BUILD)/placed.def
	@mkdir -p $(SPARES_FAULT)
	DAMAGE_DEF=$(BUILD)/placed.def DAMAGE_OUT=$(SPARES_FAULT)/placed.def openroad -exit -no_init -threads 1 scripts/damage_spares.tcl \
	  > $(SPARES_FAULT)/damage.log 2>&1 || (tail $(SPARES_FAULT)/damage.log; exit 1)
	@grep "^damage:" $(SPARES_FAULT)/damage.log
	@status=0; CHECK_DEF=$(SPARES_FAULT)/placed.def CHECK_SDC=$(FUNC_SDC) openroad -exit -no_init -threads 1 \
	  scripts/check_floorplan.tcl > $(SPARES_FAULT)/check.log 2>&1 || status=$$?; \
	grep "FAILED" $(SPARES_FAULT)/check.log | cut -c1-200; \
	if [ $$status -eq 0 ]; then echo "floorplan-check-fault: FAIL the check passed the damaged copy"; exit 1; fi; \
	for fault in "spare-clusters FAILED: scorer30n2 missing, ringn1 missing" "spare-inputs FAILED: spare_fill03_NAND2x1_0/B open" \
	  "spare-fields FAILED:" "spare_fill05_SDFHx1_0 drives"; do \
	  grep -qF "$$fault" $(SPARES_FAULT)/check.log || { echo "floorplan-check-fault: FAIL no line '$$fault'"; exit 1; }; \
	done; \
	echo "floorplan-check-fault: PASS the check failed on the damaged copy and named the missing clusters, the short ring fields, the open input and the spare flop that drives logic through two inverters"

# The floorplan check of the rectangle on a copy with a capture bank off its row, a bin memory turned,
# cap_data[0] on the left edge, res_valid on the top edge, the die stretched with a notch blockage and a
# row in a bank's keep-out, which it must fail, naming each fault, and on the rectangle read as an L,
# which must stop at the missing notch
RECT_FAULT ?= $(CHECKS)/floorplan-rect-fault
RECT_FAULTS = "outline FAILED: die 229.500 x 112.590 um (2.0384:1), 25839.4 um2 of at most 25466.0 um2, notch blockage from (138.000, 62.000) at the upper right corner, aspect more than 1% off 2:1, area over the limit" \
  "macro-places FAILED: u_capture.u_buffer.g_set\[1\].g_bank\[3\].u_bank.u_ram at y 62.640, off the capture row at 66.960" \
  "u_prefix.u_bin_memory.g_set\[0\].g_file15\[1\].u_bank.u_macro is MY, R0 expected" \
  "pin-sides FAILED: cap_data[0] off the top edge, res_valid off the bottom edge" \
  "halos FAILED: row damage_keep_out at u_capture.u_buffer.g_set\[0\].g_bank\[0\].u_bank.u_ram"

floorplan-check-rect-fault: $(BUILD)/placed.def
	@[ "$(VARIANT)" = rect ] || { echo "floorplan-check-rect-fault: FAIL run it with VARIANT=rect"; exit 1; }
	@mkdir -p $(RECT_FAULT)
	DAMAGE_DEF=$(BUILD)/placed.def DAMAGE_OUT=$(RECT_FAULT)/placed.def openroad -exit -no_init -threads 1 scripts/damage_floorplan.tcl \
	  > $(RECT_FAULT)/damage.log 2>&1 || (tail $(RECT_FAULT)/damage.log; exit 1)
	@grep "^damage:" $(RECT_FAULT)/damage.log
	@status=0; CHECK_DEF=$(RECT_FAULT)/placed.def CHECK_SDC=$(FUNC_SDC) openroad -exit -no_init -threads 1 \
	  scripts/check_floorplan.tcl > $(RECT_FAULT)/check.log 2>&1 || status=$$?; \
	grep "FAILED" $(RECT_FAULT)/check.log | cut -c1-240; \
	if [ $$status -eq 0 ]; then echo "floorplan-check-rect-fault: FAIL the check passed the damaged copy"; exit 1; fi; \
	for fault in $(RECT_FAULTS); do \
	  grep -qF "$$fault" $(RECT_FAULT)/check.log || { echo "floorplan-check-rect-fault: FAIL no line '$$fault'"; exit 1; }; \
	done
	@echo "floorplan-check-rect-fault: checking $(BUILD)/placed.def as an L, log in $(RECT_FAULT)/as-l.log"
	@status=0; RATID_VARIANT=base CHECK_DEF=$(BUILD)/placed.def CHECK_SDC=$(FUNC_SDC) openroad -exit -no_init -threads 1 \
	  scripts/check_floorplan.tcl > $(RECT_FAULT)/as-l.log 2>&1 || status=$$?; \
	grep "FAILED\|cannot go on" $(RECT_FAULT)/as-l.log | cut -c1-240; \
	if [ $$status -eq 0 ]; then echo "floorplan-check-rect-fault: FAIL the check passed the rectangle as an L"; exit 1; fi; \
	grep -qF "notch-blockage FAILED: placement blockage at the upper right corner" $(RECT_FAULT)/as-l.log || \
	  { echo "floorplan-check-rect-fault: FAIL no line 'notch-blockage FAILED' on the rectangle read as an L"; exit 1; }
	@echo "floorplan-check-rect-fault: PASS the check failed on the damaged copy and named the stretched and notched outline, the bank off its row, the turned memory, both moved pins and the row in the keep-out, and stopped on the rectangle read as an L"

# Standard-cell power of a sign-off run by kind of cell, clock domain and unit, and leakage by flavour
POWER_RUN ?= $(RATID_ROOT)/build/signoff/release
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_HOLD_LISTS ?= $(wildcard $(RESULTS)/hold_cells_*.txt)
POWER_OUT ?= $(CHECKS)/power
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --netlist $(POWER_NETLIST) \
	  --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" "$(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	    "$(PLATFORM_DIR)/lef/fakeram_256x128.lef" "$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" \
	  --slow-libs "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2[12]*.lib*" \
	  --typical-libs "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2[12]*.lib*" \
	  --hold-lists $(POWER_HOLD_LISTS) --out $(POWER_OUT)/breakdown.txt --tsv $(POWER_OUT)/instances.tsv

# Pins of the rectangle's LEF against 3.0's committed one in name, order, direction and use, since its
# outline and pin places differ by design, and the same comparison on copies of 3.0's LEF with two pins
# swapped, one direction changed and one pin on M8, each of which must fail, and with cap_data[0]
# moved, which must pass
ifeq ($(VARIANT),rect)
LEF_FAULT = $(CHECKS)/lef-fault

lef-compare:
	$(PYTHON) scripts/lef_compare.py --pins views/ratid.lef $(VIEWS)/ratid.lef

lef-compare-fault:
	@mkdir -p $(LEF_FAULT)
	@$(PYTHON) scripts/damage_lef.py views/ratid.lef $(LEF_FAULT)/swapped.lef --swap cap_valid cap_ready
	@$(PYTHON) scripts/damage_lef.py views/ratid.lef $(LEF_FAULT)/direction.lef --direction res_valid INPUT
	@$(PYTHON) scripts/damage_lef.py views/ratid.lef $(LEF_FAULT)/layer.lef --layer res_ready M8
	@for case in "swapped:pin 161: cap_ready against cap_valid" "direction:pin res_valid: DIRECTION OUTPUT against INPUT" \
	  "layer:pin res_ready: shapes on M8, above M7"; do \
	  copy=$${case%%:*}; fault=$${case#*:}; status=0; \
	  $(PYTHON) scripts/lef_compare.py --pins views/ratid.lef $(LEF_FAULT)/$$copy.lef > $(LEF_FAULT)/$$copy.log 2>&1 || status=$$?; \
	  cat $(LEF_FAULT)/$$copy.log; \
	  if [ $$status -eq 0 ]; then echo "lef-compare-fault: FAIL the comparison passed $$copy.lef"; exit 1; fi; \
	  grep -qxF "lef-compare: $$fault" $(LEF_FAULT)/$$copy.log || { echo "lef-compare-fault: FAIL no line '$$fault' for $$copy.lef"; exit 1; }; \
	done
	@sed 's/RECT  129.292 95.904 129.492 95.928/RECT  129.292 96.336 129.492 96.360/' views/ratid.lef > $(LEF_FAULT)/moved.lef
	@cmp -s views/ratid.lef $(LEF_FAULT)/moved.lef && { echo "lef-compare-fault: FAIL cap_data[0] was not moved"; exit 1; } || true
	@$(PYTHON) scripts/lef_compare.py --pins views/ratid.lef $(LEF_FAULT)/moved.lef || \
	  { echo "lef-compare-fault: FAIL the pin comparison failed a LEF with only cap_data[0] moved"; exit 1; }
	@echo "lef-compare-fault: PASS the pin comparison failed on the swapped pins, the changed direction and the pin on M8, and passed the moved pin"
else
# Outline and pins of a block's LEF against 3.0's committed one, obstructions aside, and the same
# comparison with one pin moved, which must fail
lef-compare:
	$(PYTHON) scripts/lef_compare.py views/ratid.lef $(VIEWS)/ratid.lef

lef-compare-fault:
	@mkdir -p $(CHECKS)/lef-fault
	@sed 's/RECT  129.292 95.904 129.492 95.928/RECT  129.292 96.336 129.492 96.360/' views/ratid.lef > $(CHECKS)/lef-fault/moved.lef
	@if $(PYTHON) scripts/lef_compare.py views/ratid.lef $(CHECKS)/lef-fault/moved.lef; then \
	  echo "lef-compare-fault: FAIL the comparison passed a LEF with cap_data[0] moved"; exit 1; fi
	@echo "lef-compare-fault: PASS the comparison failed on a LEF with cap_data[0] moved"
endif
