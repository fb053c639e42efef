# Sign-off checks of ratid

CHECKS = $(RATID_ROOT)/build/checks
SCAN_NETLIST ?= $(RESULTS)/6_final.v
PLACED_NETLIST = $(CHECKS)/placed.v
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_SEED ?= 1

.PHONY: targets scan-sim scan-sim-placed xcheck

# Layout targets on the routed design
targets:
	openroad -exit -no_init -threads 1 scripts/check_targets.tcl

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
