# Release 1.1: functional ECO on the routed 1.0.1 layout

ECO_BUILD = $(RATID_ROOT)/build/ratid-1.1
ECO_RELEASED := $(RESULTS)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_RESULTS = $(ECO_BUILD)/results/asap7/ratid/base
ECO_LOGS = $(ECO_BUILD)/logs/asap7/ratid/base
ECO_RTL_PATCH = eco/ratid-1.1-rtl.patch
ECO_BENCH_PATCH = eco/ratid-1.1-bench.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_VIEWS = $(ECO_BUILD)/views
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_CELL_LEFS = $(foreach flavour,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(ECO_PLATFORM)/lef/fakeram_256x64.lef $(ECO_PLATFORM)/lef/fakeregfile_128x64.lef
ECO_CELL_LIBS = $(foreach group,INVBUF SIMPLE AO OA,$(foreach flavour,LVT RVT SLVT,\
  $(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)))

.PHONY: eco-source eco-synth eco-plan eco-patch eco-timing eco-final eco-gds eco-views eco-bench eco-signoff \
  eco-model-check eco-rates eco-ci-bench eco-bench-released \
  eco-views-check eco-scan-sim eco-xcheck eco-targets

# Patched copy of the sources
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(RTL_FILES) $(wildcard model/*.py tb/*.sv tb/models/*.v tests/cases/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb tests $(ECO_SOURCE)/
	for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH); do \
	  patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	  echo "eco-source: $$patch applied to $(ECO_SOURCE)"; done
	touch $@

# Synthesis of the patched RTL, with the same script and constraints
eco-synth: $(ECO_BUILD)/synth/ratid.v

# Only the RTL patch and the frozen RTL feed it, so a bench change leaves the layout alone.
$(ECO_BUILD)/synth/ratid.v: $(ECO_RTL_PATCH) $(RTL_FILES) $(FUNC_SDC) constraints/ratid_common.sdc tools/synth.tcl \
  | $(ECO_SOURCE)/applied
	mkdir -p $(ECO_BUILD)/synth
	$(call synth_command,$(ECO_BUILD)/synth,$(FUNC_SDC),$(ECO_RTL_FILES)) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(ECO_BUILD)/synth/synth.log

# Cones of the added and changed registers
eco-plan: $(ECO_BUILD)/plan.tcl

$(ECO_BUILD)/plan.tcl: $(BUILD)/synth/ratid.v $(ECO_BUILD)/synth/ratid.v eco/cones.py
	$(PYTHON) eco/cones.py --released $(BUILD)/synth/ratid.v --patched $(ECO_BUILD)/synth/ratid.v \
	  --lef $(ECO_CELL_LEFS) --lib $(ECO_CELL_LIBS) --plan $@

# Patch of the routed 1.0.1 layout
# The new logic is repaired to this setup margin in ps on estimated wires, which read about 15 ps
# kinder than the extracted ones on the first patch (runs/eco-11.rst).
ECO_SETUP_MARGIN = 30

eco-patch: $(ECO_RESULTS)/5_route_before_eco.odb

$(ECO_RESULTS)/5_route_before_eco.odb: $(ECO_RELEASED)/6_final.def $(ECO_BUILD)/plan.tcl eco/patch.tcl
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/patch
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/patch
	ECO_START=$(ECO_RELEASED)/6_final.odb ECO_PLAN=$(ECO_BUILD)/plan.tcl ECO_OUT=$@.tmp ECO_REPORT=$(ECO_BUILD)/patch \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) RATID_ROOT=$(RATID_ROOT) \
	  $(call layout_script,eco/patch.tcl) > $(ECO_BUILD)/patch/patch.log 2>&1 || (tail -20 $(ECO_BUILD)/patch/patch.log; exit 1)
	grep "^eco patch:" $(ECO_BUILD)/patch/patch.log
	mv $@.tmp $@

# Timing ECO of the patched layout, the same rounds as 1.0.1's
eco-timing: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_route_before_eco.odb flow/eco.tcl flow/eco_check.tcl flow/open_gates.tcl \
  flow/write_def.tcl scripts/eco.sh $(FUNC_SDC) $(SHIFT_SDC) constraints/ratid_common.sdc
	RESULTS_DIR=$(ECO_RESULTS) ECO_DIR=$(ECO_BUILD)/eco RATID_ROOT=$(RATID_ROOT) LAYOUT_CMD="$(call layout_script,)" \
	  TIMING_CMD="$(ECO_TIMING)" scripts/eco.sh > $(ECO_BUILD)/eco.log 2>&1 || (tail -20 $(ECO_BUILD)/eco.log; exit 1)
	grep "^eco:" $(ECO_BUILD)/eco.log

# Final report, DEF, netlist, parasitics and GDS of the patched layout, by the flow's own stages
# The layout folder is set for these two recipes alone, so that their prerequisites keep their own.
$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds: private LAYOUT_HOME = $(ECO_BUILD)
$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds: private BUILD = $(ECO_BUILD)

eco-final: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_BUILD)/synth/ratid.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ECO_RESULTS)/1_2_yosys.sdc
	cp $(ECO_RELEASED)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(layout_command) $(KEEP_SYNTH) -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc \
	  $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc
	grep -E "^final: corner|^worst slack|^tns" $(ECO_LOGS)/6_report.log

eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(layout_command) $(KEEP_SYNTH) -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc \
	  -o $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# Bench, coverage and mutants on the patched sources
eco-bench: $(ECO_SOURCE)/applied
	signoff run signoff/ratid_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/eco-bench

# Hand-off views of the patched layout, one timing session for each mode and corner
eco-views: $(ECO_VIEWS)/views.done

$(ECO_VIEWS)/views.done: $(ECO_RESULTS)/6_final.gds $(VIEW_SOURCES)
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/ratid.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/ratid.v
	cp $(FUNC_SDC) $(SHIFT_SDC) constraints/ratid_common.sdc $(ECO_VIEWS)/
	for corner in $(VIEW_CORNERS); do cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/ratid_$$corner.spef; done
	RESULTS_DIR=$(ECO_RESULTS) VIEW_LEF=$(ECO_VIEWS)/ratid.lef $(call router_script,flow/abstract.tcl) > $(ECO_VIEWS)/lef.log 2>&1 \
	  || (tail $(ECO_VIEWS)/lef.log; exit 1)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  RESULTS_DIR=$(ECO_RESULTS) RATID_ROOT=$(RATID_ROOT) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    VIEW_LIB=$(ECO_VIEWS)/ratid_$${mode}_$$corner.lib \
	    $(VIEW_TIMING) flow/views.tcl > $(ECO_VIEWS)/ratid_$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  grep "^views:" $(ECO_VIEWS)/ratid_$${mode}_$$corner.log || (tail $(ECO_VIEWS)/ratid_$${mode}_$$corner.log; exit 1) || exit 1; \
	done; done
	if cmp -s $(ECO_VIEWS)/ratid.lef views/ratid.lef; then echo "eco-views: the abstract equals release 1.0.1's"; \
	  else echo "eco-views: the abstract differs from release 1.0.1's"; fi
	touch $@

# Own checks on the patched layout
eco-views-check:
	VIEWS_DIR=$(ECO_VIEWS) VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_OUT=$(CHECKS)/eco-views \
	  openroad -exit -no_init -threads 1 scripts/check_views.tcl

eco-scan-sim:
	tests/scan/scan_sim.sh $(ECO_RESULTS)/6_final.v $(CHECKS)/eco-scan $(call netlist_sim_command,scan_shift_tb)

eco-xcheck:
	$(MAKE) xcheck XCHECK_RTL="$(ECO_RTL_FILES)" CHECKS=$(CHECKS)/eco

eco-targets:
	TARGETS_DEF=$(ECO_RESULTS)/6_final.def TARGETS_SYNTH=$(ECO_BUILD)/synth/ratid.v TARGETS_OUT=$(ECO_BUILD)/targets \
	  TARGETS_HOLD_DIR=$(ECO_RELEASED) openroad -exit -no_init -threads 1 scripts/check_targets.tcl

# Whole sign-off of the patched layout with its own checks
eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/views.done
	signoff run signoff/ratid_eco.toml -j $(LAYOUT_THREADS) > $(BUILD)/signoff-eco.log 2>&1; status=$$?; \
	tail -5 $(BUILD)/signoff-eco.log; \
	$(MAKE) eco-targets eco-scan-sim eco-xcheck || status=1; exit $$status

# Model check and cases of the patched sources
eco-model-check: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE) && $(PYTHON) model/check_model.py
	rm -rf $(ECO_BUILD)/cases
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py --out $(ECO_BUILD)/cases
	diff -r $(ECO_SOURCE)/tests/cases $(ECO_BUILD)/cases && echo "eco-model-check: the patch's cases match its generator"

# Floor depth choice and detection rates of both releases, in the model
eco-rates: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE) && $(PYTHON) model/evaluate_floor.py --baseline $(RATID_ROOT)/model

# Bench runs of the patched sources, as CI runs them
eco-ci-bench: $(ECO_SOURCE)/applied
	signoff run signoff/ratid_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco-ci-bench

# The patched bench on the released RTL, which must fail on the tone cases: the reason for the ECO
ECO_RELEASED_BENCH = $(ECO_BUILD)/bench-released

eco-bench-released: $(ECO_SOURCE)/applied
	rm -rf $(ECO_RELEASED_BENCH)
	mkdir -p $(ECO_RELEASED_BENCH)
	verilator --binary --timing -Wno-fatal -j $(SIGNOFF_JOBS) -I$(ECO_SOURCE)/tests/cases --top-module ratid_tb \
	  --Mdir $(ECO_RELEASED_BENCH)/obj -o ratid_sim $(ECO_SOURCE)/tb/*.sv $(ECO_SOURCE)/tb/models/*.v \
	  $(RTL_FILES) rtl/macros/*.v > $(ECO_RELEASED_BENCH)/build.log 2>&1 || (tail $(ECO_RELEASED_BENCH)/build.log; exit 1)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))' \
	  > $(ECO_RELEASED_BENCH)/runs.txt
	@failed=0; runs=0; while read -r plusargs; do \
	  runs=$$((runs + 1)); log=$(ECO_RELEASED_BENCH)/run$$runs.log; \
	  timeout 300 $(ECO_RELEASED_BENCH)/obj/ratid_sim $$plusargs +period_ns=0.9042 > $$log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	  echo "eco-bench-released: $$plusargs: $${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
	done < $(ECO_RELEASED_BENCH)/runs.txt; \
	grep -h "BENCH FAIL record" $(ECO_RELEASED_BENCH)/run*.log | cut -c1-150 | head -14; \
	echo "eco-bench-released: $$failed of $$runs runs fail on the released RTL"; \
	[ $$failed -gt 0 ] || { echo "eco-bench-released: FAIL the patched bench passes the released RTL"; exit 1; }
