# Unit tests below the ports
# The line detector against its reference, at four lanes (the engine's) and two, and the same test on a
# copy whose lane 2 loses bit 12 of its Q square, which it must fail.

UNIT_OUT ?= $(RATID_ROOT)/build/checks/unit
UNIT_SEED ?= 1
UNIT_RTL = rtl/ratid_line_detector.v rtl/ratid_clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v
UNIT_TB = tests/unit/line_detector_tb.sv

.PHONY: unit unit-fault

unit:
	@mkdir -p $(UNIT_OUT)
	@printf '%s\n' $(UNIT_RTL) $(UNIT_TB) > $(UNIT_OUT)/files.f
	@status=0; for lanes in 4 2; do \
	  $(call unit_sim_command,$(UNIT_OUT)/files.f,line_detector_tb,$(UNIT_SEED),$$lanes) \
	    > $(UNIT_OUT)/line_detector_$$lanes.log 2>&1 || status=1; \
	  grep "^unit:" $(UNIT_OUT)/line_detector_$$lanes.log | tail -3; \
	  grep -q "^unit: PASS" $(UNIT_OUT)/line_detector_$$lanes.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "unit: FAIL"; exit 1; fi

UNIT_FAULT = $(UNIT_OUT)/fault

unit-fault:
	@rm -rf $(UNIT_FAULT)
	@mkdir -p $(UNIT_FAULT)/rtl
	@cp rtl/ratid_line_detector.v $(UNIT_FAULT)/rtl/
	@patch -s -d $(UNIT_FAULT) -p1 --no-backup-if-mismatch < tests/unit/square_bit_stuck.patch
	@printf '%s\n' $(UNIT_FAULT)/rtl/ratid_line_detector.v $(filter-out rtl/ratid_line_detector.v,$(UNIT_RTL)) \
	  $(UNIT_TB) > $(UNIT_FAULT)/files.f
	@status=0; $(call unit_sim_command,$(UNIT_FAULT)/files.f,line_detector_tb,$(UNIT_SEED),4) \
	  > $(UNIT_FAULT)/sim.log 2>&1 || status=$$?; \
	grep "^unit:" $(UNIT_FAULT)/sim.log | tail -2; \
	if [ $$status -eq 0 ]; then echo "unit-fault: FAIL the test passed the copy without bit 12"; exit 1; fi; \
	grep -q "^unit: FAIL capture .* power" $(UNIT_FAULT)/sim.log \
	  || { echo "unit-fault: FAIL the test failed without a power mismatch"; exit 1; }
	@echo "unit-fault: PASS the test failed on the copy without bit 12 of lane 2's Q square"
