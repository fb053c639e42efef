# Unit tests below the ports
# The line detector against its reference, at four lanes (the engine's) and two, and the same test on a
# copy whose lane 2 loses bit 12 of its Q square, which it must fail.
# The derivative's capture buffer against its reference at four lanes, and the same test on a copy whose
# bank clash test leaves out the s2 read, which it must fail on a write that takes that read's bank.

UNIT_OUT ?= $(RATID_ROOT)/build/checks/unit
UNIT_SEED ?= 1
UNIT_RTL = rtl/ratid_line_detector.v rtl/ratid_clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v
UNIT_TB = tests/unit/line_detector_tb.sv
CAPTURE_OUT = $(UNIT_OUT)/capture_buffer
CAPTURE_RTL = rtl/wide/ratid_capture_buffer.v rtl/wide/ratid_capture_bank.v rtl/macros/fakeram_256x128.v \
  rtl/ratid_clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v
CAPTURE_TB = tests/unit/capture_buffer_tb.sv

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
	@mkdir -p $(CAPTURE_OUT)
	@printf '%s\n' $(CAPTURE_RTL) $(CAPTURE_TB) > $(CAPTURE_OUT)/files.f
	@status=0; $(call unit_sim_command,$(CAPTURE_OUT)/files.f,capture_buffer_tb,$(UNIT_SEED),4) \
	  > $(CAPTURE_OUT)/sim.log 2>&1 || status=1; \
	grep "^unit:" $(CAPTURE_OUT)/sim.log; \
	grep -q "^unit: PASS" $(CAPTURE_OUT)/sim.log || status=1; \
	if [ $$status -ne 0 ]; then echo "unit: FAIL"; exit 1; fi

UNIT_FAULT = $(UNIT_OUT)/fault
CAPTURE_FAULT = $(CAPTURE_OUT)/fault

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
	@rm -rf $(CAPTURE_FAULT)
	@mkdir -p $(CAPTURE_FAULT)/rtl/wide
	@cp rtl/wide/ratid_capture_buffer.v $(CAPTURE_FAULT)/rtl/wide/
	@patch -s -d $(CAPTURE_FAULT) -p1 --no-backup-if-mismatch < tests/unit/clash_without_s2.patch
	@printf '%s\n' $(CAPTURE_FAULT)/rtl/wide/ratid_capture_buffer.v \
	  $(filter-out rtl/wide/ratid_capture_buffer.v,$(CAPTURE_RTL)) $(CAPTURE_TB) > $(CAPTURE_FAULT)/files.f
	@status=0; $(call unit_sim_command,$(CAPTURE_FAULT)/files.f,capture_buffer_tb,$(UNIT_SEED),4) \
	  > $(CAPTURE_FAULT)/sim.log 2>&1 || status=$$?; \
	grep "^unit:" $(CAPTURE_FAULT)/sim.log | tail -2; \
	if [ $$status -eq 0 ]; then echo "unit-fault: FAIL the test passed the copy without the s2 clash"; exit 1; fi; \
	grep -q "^unit: FAIL cycle .* stream pop word .* expected 0 got 1" $(CAPTURE_FAULT)/sim.log \
	  && grep -q "clash with the s2 read 1, with s0 or s1 0" $(CAPTURE_FAULT)/sim.log \
	  || { echo "unit-fault: FAIL the test failed without a write on the bank of an s2 read"; exit 1; }
	@echo "unit-fault: PASS the test failed on the copy without the s2 read in its clash test"
