# Release 2.0.1: metal-only ECO of the ring defaults on the routed 2.0 layout

ECO_VARIANT = 2.0.1
ECO_BUILD = $(RATID_ROOT)/build/ratid-$(ECO_VARIANT)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_RESULTS = $(LAYOUT_HOME)/results/asap7/ratid/$(ECO_VARIANT)
ECO_LOGS = $(LAYOUT_HOME)/logs/asap7/ratid/$(ECO_VARIANT)
ECO_RTL_PATCH = eco/ratid-$(ECO_VARIANT)-rtl.patch
ECO_BENCH_PATCH = eco/ratid-$(ECO_VARIANT)-bench.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_VIEWS = $(ECO_BUILD)/views
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_CONFIG = signoff/ratid_201.toml

# Reach of a spare in um, the plan's distance (doc/layout.rst, Spare cells)
ECO_REACH = 16

.PHONY: eco-source eco-synth eco-equiv eco-plan eco-patch eco-final eco-gds eco-views eco-bench eco-bench-released \
  eco-model-check eco-rates eco-ci-bench eco-spares eco-spares-fault eco-targets eco-scan-sim eco-xcheck eco-views-check \
  eco-checks eco-signoff eco-picture eco-check-fault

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

# Synthesis of the patched RTL with the same script and constraints, the reference of equivalence
eco-synth: $(ECO_BUILD)/synth/ratid.v

$(ECO_BUILD)/synth/ratid.v: $(ECO_RTL_PATCH) $(RTL_FILES) $(FUNC_SDC) constraints/ratid_common.sdc tools/synth.tcl \
  | $(ECO_SOURCE)/applied
	mkdir -p $(ECO_BUILD)/synth
	$(call synth_command,$(ECO_BUILD)/synth,$(FUNC_SDC),$(ECO_RTL_FILES)) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(ECO_BUILD)/synth/synth.log

eco-equiv: $(ECO_BUILD)/synth/ratid.v
	$(call equiv_command,$(ECO_BUILD)/equiv,$(ECO_BUILD)/synth,$(ECO_RTL_FILES))

# Changed ring defaults, from the released and the patched ring
eco-plan: $(ECO_BUILD)/plan.tcl

$(ECO_BUILD)/plan.tcl: rtl/ratid_ring.v $(ECO_SOURCE)/applied eco/ring_defaults.py
	$(PYTHON) eco/ring_defaults.py --released rtl/ratid_ring.v --patched $(ECO_SOURCE)/rtl/ratid_ring.v --plan $@

# Patch of the routed 2.0 layout, written as the fill stage of the flow variant
eco-patch: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.def $(ECO_BUILD)/plan.tcl $(ECO_BUILD)/synth/ratid.v eco/patch.tcl $(ECO_CHECK_TCL)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_BUILD)/patch
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/patch
	ECO_START=$(RESULTS)/6_final.odb ECO_PLAN=$(ECO_BUILD)/plan.tcl ECO_REACH=$(ECO_REACH) ECO_REPORT=$(ECO_BUILD)/patch \
	  ECO_OUT=$@.tmp ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" ECO_CHECK_TCL=$(ECO_CHECK_TCL) $(call layout_script,eco/patch.tcl) > $(ECO_BUILD)/patch/patch.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/patch/patch.log | cut -c1-300; exit 1)
	grep "^eco patch:" $(ECO_BUILD)/patch/patch.log
	cp $(ECO_BUILD)/synth/ratid.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ECO_RESULTS)/1_2_yosys.sdc
	for stage in 5_route 6_1_fill; do cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/$$stage.sdc; done
	mv $@.tmp $@

# Final report, DEF, netlist, parasitics and GDS of the variant, by the flow's own stages
ECO_LAYOUT = $(layout_command) FLOW_VARIANT=$(ECO_VARIANT) RATID_BUILD=$(ECO_BUILD) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc -o $(ECO_RESULTS)/5_route.odb \
  -o $(ECO_RESULTS)/5_route.sdc -o $(ECO_RESULTS)/6_1_fill.odb -o $(ECO_RESULTS)/6_1_fill.sdc

eco-final: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_SCRIPTS)
	rm -f $(ECO_RESULTS)/6_final.*
	$(ECO_LAYOUT) $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc
	grep -E "^final: corner|^worst slack|^tns" $(ECO_LOGS)/6_report.log

eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_LAYOUT) -o $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# Picture of the patched corner of the ring
eco-picture: $(ECO_RESULTS)/6_final.def flow/eco_picture.tcl
	PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_USED=$(ECO_BUILD)/patch/spares_used.txt \
	  PICTURE_NETS=$(ECO_BUILD)/patch/nets_changed.txt PICTURE_PNG=$(ECO_BUILD)/eco.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/eco_picture.tcl
	pngquant --force --quality 30-60 --output $(ECO_BUILD)/eco_small.png $(ECO_BUILD)/eco.png
	@echo "picture: $(ECO_BUILD)/eco_small.png"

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
	if cmp -s $(ECO_VIEWS)/ratid.lef views/ratid.lef; then echo "eco-views: the abstract equals release 2.0's"; \
	  else echo "eco-views: the abstract differs from release 2.0's"; fi
	touch $@

# Model check and cases of the patched sources
eco-model-check: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE) && $(PYTHON) model/check_model.py
	rm -rf $(ECO_BUILD)/cases
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py --out $(ECO_BUILD)/cases
	diff -r $(ECO_SOURCE)/tests/cases $(ECO_BUILD)/cases && echo "eco-model-check: the patch's cases match its generator"

# Choice of the new default and the detection rates of both releases, in the model
eco-rates:
	$(PYTHON) model/evaluate_wcdma.py

# Bench, coverage and mutants on the patched sources
eco-bench: $(ECO_SOURCE)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/eco-bench

# Lock, design and bench of the patched sources, as CI runs them
eco-ci-bench: $(ECO_SOURCE)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco-ci-bench

# The patched bench on the released RTL, which must fail on the WCDMA capture: the reason for the ECO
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
	grep -h "BENCH FAIL record\|mismatch\|ERROR" $(ECO_RELEASED_BENCH)/run*.log | cut -c1-160 | head -14; \
	echo "eco-bench-released: $$failed of $$runs runs fail on the released RTL"; \
	[ $$failed -gt 0 ] || { echo "eco-bench-released: FAIL the patched bench passes the released RTL"; exit 1; }

# Spare map of the patched layout with the spares that the ECO took
eco-spares: $(ECO_RESULTS)/6_final.def
	SPARE_DEF=$(ECO_RESULTS)/6_final.def SPARE_MAP=$(ECO_BUILD)/spares.txt SPARE_USED=$(ECO_BUILD)/patch/spares_used.txt \
	  openroad -exit -no_init -threads 1 scripts/spare_map.tcl

# The same check on a copy with one more spare wired in, which it must fail
ECO_SPARES_FAULT = $(ECO_CHECKS)/spares-fault

eco-spares-fault: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(ECO_SPARES_FAULT)
	DAMAGE_DEF=$(ECO_RESULTS)/6_final.def DAMAGE_OUT=$(ECO_SPARES_FAULT)/6_final.def DAMAGE_USED=$(ECO_BUILD)/patch/spares_used.txt \
	  openroad -exit -no_init -threads 1 scripts/damage_used_spares.tcl > $(ECO_SPARES_FAULT)/damage.log 2>&1 \
	  || (tail $(ECO_SPARES_FAULT)/damage.log; exit 1)
	@grep "^damage:" $(ECO_SPARES_FAULT)/damage.log
	@status=0; SPARE_DEF=$(ECO_SPARES_FAULT)/6_final.def SPARE_MAP=$(ECO_SPARES_FAULT)/spares.txt \
	  SPARE_USED=$(ECO_BUILD)/patch/spares_used.txt openroad -exit -no_init -threads 1 scripts/spare_map.tcl \
	  > $(ECO_SPARES_FAULT)/check.log 2>&1 || status=$$?; \
	grep "FAILED" $(ECO_SPARES_FAULT)/check.log | cut -c1-200; \
	if [ $$status -eq 0 ]; then echo "eco-spares-fault: FAIL the check passed the damaged copy"; exit 1; fi; \
	for fault in "spare-inputs FAILED: $$(cat $(ECO_SPARES_FAULT)/extra.txt)/A on" "spare-used FAILED: $$(head -1 $(ECO_BUILD)/patch/spares_used.txt)/A still on the cluster's tie"; do \
	  grep -qF "$$fault" $(ECO_SPARES_FAULT)/check.log || { echo "eco-spares-fault: FAIL no line '$$fault'"; exit 1; }; \
	done; \
	echo "eco-spares-fault: PASS the check failed on the damaged copy and named the extra spare and the listed spare left on its tie"

# Own checks of the patched layout
eco-targets:
	TARGETS_DEF=$(ECO_RESULTS)/6_final.def TARGETS_SYNTH=$(ECO_BUILD)/synth/ratid.v TARGETS_OUT=$(ECO_BUILD)/targets \
	  TARGETS_HOLD_DIR=$(RESULTS) openroad -exit -no_init -threads 1 scripts/check_targets.tcl

eco-scan-sim:
	tests/scan/scan_sim.sh $(ECO_RESULTS)/6_final.v $(ECO_CHECKS)/scan $(call netlist_sim_command,scan_shift_tb)

eco-xcheck:
	$(MAKE) xcheck XCHECK_RTL="$(ECO_RTL_FILES)" CHECKS=$(ECO_CHECKS)

eco-views-check:
	VIEWS_DIR=$(ECO_VIEWS) VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_OUT=$(ECO_CHECKS)/views \
	  openroad -exit -no_init -threads 1 scripts/check_views.tcl

eco-checks: eco-views-check eco-targets eco-scan-sim eco-xcheck eco-spares eco-spares-fault eco-check-fault

# Whole sign-off of the patched layout, with --record and then --release, and its own checks
eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/views.done
	@status=0; \
	signoff run $(ECO_CONFIG) --record -j $(LAYOUT_THREADS) --out $(SIGNOFF_OUT)/eco-record > $(ECO_BUILD)/signoff-record.log 2>&1 || status=1; \
	tail -3 $(ECO_BUILD)/signoff-record.log; \
	signoff run $(ECO_CONFIG) --release -j $(LAYOUT_THREADS) --out $(SIGNOFF_OUT)/eco-release > $(ECO_BUILD)/signoff-release.log 2>&1 || status=1; \
	tail -3 $(ECO_BUILD)/signoff-release.log; \
	for verdict in record release; do \
	  grep -q "^SIGNOFF PASS" $(ECO_BUILD)/signoff-$$verdict.log || { echo "eco-signoff: $$verdict run is not SIGNOFF PASS"; status=1; }; \
	done; \
	$(MAKE) eco-checks eco-bench-released || status=1; \
	echo "eco-signoff: exit $$status"; exit $$status

# The routing check of the ECO on a damaged copy of the routed 2.0 layout, which it must fail
eco-check-fault: $(RESULTS)/6_final.def
	@mkdir -p $(ECO_CHECKS)/route-fault
	@status=0; DAMAGE_ODB=$(RESULTS)/6_final.odb ECO_OUT=$(ECO_CHECKS)/route-fault/damaged.odb ECO_CHECK_TCL=$(ECO_CHECK_TCL) \
	  $(call layout_script,scripts/damage_routed.tcl) > $(ECO_CHECKS)/route-fault/check.log 2>&1 || status=$$?; \
	grep "^damage:\|^eco check:" $(ECO_CHECKS)/route-fault/check.log; \
	if [ $$status -eq 0 ]; then echo "eco-check-fault: FAIL the check passed the damaged copy"; exit 1; fi; \
	echo "eco-check-fault: PASS the check failed on the damaged copy"
