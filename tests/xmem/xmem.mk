# Runs with unknown memory reads

XMEM_OUT ?= $(RATID_ROOT)/build/xmem
XMEM_SEED ?= 1
XMEM_MEMORIES = +define+RATID_MEMORY_X tests/xmem/memories.v
XMEM_TB = rtl/ratid_clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v tests/unit/capture_buffer_tb.sv
XMEM_WIDE = rtl/wide/ratid_capture_buffer.v rtl/wide/ratid_capture_bank.v
XMEM_BASE = rtl/ratid_capture_buffer.v rtl/ratid_capture_bank.v

# Unit run $(1) of top $(2) on the sources $(3), which sets status on a failure
xmem_unit = mkdir -p $(XMEM_OUT)/$(1); printf '%s\n' $(3) > $(XMEM_OUT)/$(1)/files.f; \
  echo "xmem-$(1): $(2) with seed $(XMEM_SEED), log in $(XMEM_OUT)/$(1)/sim.log"; \
  code=0; $(call unit_sim_command,$(XMEM_OUT)/$(1)/files.f,$(2),$(XMEM_SEED),4) \
    > $(XMEM_OUT)/$(1)/sim.log 2>&1 || code=$$?; \
  grep "^unit:" $(XMEM_OUT)/$(1)/sim.log | tail -5; \
  if [ $$code -eq 0 ] && grep -q "^unit: PASS" $(XMEM_OUT)/$(1)/sim.log; then echo "xmem-$(1): PASS"; \
  else echo "xmem-$(1): FAIL (exit $$code)"; status=1; fi

# Workload run $(1) of the bench on the design file $(2) with the X models
xmem_bench = $(PYTHON) tests/xmem/bench_run.py --design $(2) --memories x --test +test=workload \
  --out $(XMEM_OUT)/$(1) --label xmem-$(1) -- $(call stale_sim_command,$(XMEM_OUT)/$(1)/files.f,ratid_tb) || status=1

.PHONY: xmem xmem-unit xmem-bench xmem-bench-all xmem-fault

# Both capture buffers, then the workload on both blocks
xmem: bench-cases
	@status=0; \
	$(call xmem_unit,unit-wide-x,capture_buffer_tb,$(XMEM_WIDE) $(XMEM_MEMORIES) $(XMEM_TB)); \
	$(call xmem_unit,unit-base,capture_buffer_base_tb,$(XMEM_BASE) rtl/macros/fakeram_256x64.v $(XMEM_TB) tests/unit/capture_buffer_base_tb.sv); \
	$(call xmem_unit,unit-base-x,capture_buffer_base_tb,$(XMEM_BASE) $(XMEM_MEMORIES) $(XMEM_TB) tests/unit/capture_buffer_base_tb.sv); \
	$(call xmem_bench,bench-base-x,design.json); \
	$(call xmem_bench,bench-wide-x,design_wide.json); \
	if [ $$status -ne 0 ]; then echo "xmem: FAIL"; exit 1; fi; \
	echo "xmem: PASS both buffers and the workload on both blocks with unknown idle reads"

# Every test of the bench on both blocks with the X models
xmem-bench-all: bench-cases
	@status=0; \
	$(PYTHON) tests/xmem/bench_run.py --design design.json --memories x --out $(XMEM_OUT)/bench-all-base-x \
	  --label xmem-bench-all-base-x -- $(call stale_sim_command,$(XMEM_OUT)/bench-all-base-x/files.f,ratid_tb) || status=1; \
	$(PYTHON) tests/xmem/bench_run.py --design design_wide.json --memories x --out $(XMEM_OUT)/bench-all-wide-x \
	  --label xmem-bench-all-wide-x -- $(call stale_sim_command,$(XMEM_OUT)/bench-all-wide-x/files.f,ratid_tb) || status=1; \
	if [ $$status -ne 0 ]; then echo "xmem-bench-all: FAIL"; exit 1; fi; \
	echo "xmem-bench-all: PASS"

# The X-model unit runs on copies that use a memory output after an edge without its read, which they must fail
# The derivative's copy takes s0's high half from the memory at t+4 in place of register H0, where the
# project's models still hold it, and 3.0's copy leaves out the s2 read.
XMEM_FAULT = $(XMEM_OUT)/fault

xmem-fault:
	@rm -rf $(XMEM_FAULT) $(XMEM_OUT)/fault-wide-x $(XMEM_OUT)/fault-wide $(XMEM_OUT)/fault-base-x
	@mkdir -p $(XMEM_FAULT)/rtl/wide
	@cp rtl/wide/ratid_capture_buffer.v $(XMEM_FAULT)/rtl/wide/
	@cp rtl/ratid_capture_buffer.v $(XMEM_FAULT)/rtl/
	@patch -s -d $(XMEM_FAULT) -p1 --no-backup-if-mismatch < tests/xmem/s0_high_late.patch
	@patch -s -d $(XMEM_FAULT) -p1 --no-backup-if-mismatch < tests/xmem/without_s2_read.patch
	@status=0; \
	$(call xmem_unit,fault-wide-x,capture_buffer_tb,$(XMEM_FAULT)/rtl/wide/ratid_capture_buffer.v \
	  rtl/wide/ratid_capture_bank.v $(XMEM_MEMORIES) $(XMEM_TB)); \
	if [ $$status -eq 0 ]; then echo "xmem-fault: FAIL the X-model run passed the copy with s0's high half taken late"; exit 1; fi; \
	grep -Eq "^unit: FAIL cycle [0-9]+ stream s0 word 1 expected [0-9a-f]+ got x+$$" $(XMEM_OUT)/fault-wide-x/sim.log \
	  || { echo "xmem-fault: FAIL the X-model run did not fail on an unknown s0 word 1"; exit 1; }; \
	status=0; \
	$(call xmem_unit,fault-wide,capture_buffer_tb,$(XMEM_FAULT)/rtl/wide/ratid_capture_buffer.v \
	  rtl/wide/ratid_capture_bank.v rtl/macros/fakeram_256x128.v $(XMEM_TB)); \
	if grep -Eq "^unit: FAIL .* got [0-9a-f]*x" $(XMEM_OUT)/fault-wide/sim.log; then \
	  echo "xmem-fault: FAIL the project's models gave an unknown word on the copy"; exit 1; fi; \
	later=$$(sed -n 's/^unit: FAIL cycle [0-9]* stream \(.* word [0-9]*\) expected.*/\1/p' $(XMEM_OUT)/fault-wide/sim.log); \
	echo "xmem-fault: PASS the X models failed the derivative's copy at s0 word 1, the project's models at $${later:-no word}"
	@status=0; \
	$(call xmem_unit,fault-base-x,capture_buffer_base_tb,$(XMEM_FAULT)/rtl/ratid_capture_buffer.v \
	  rtl/ratid_capture_bank.v $(XMEM_MEMORIES) $(XMEM_TB) tests/unit/capture_buffer_base_tb.sv); \
	if [ $$status -eq 0 ]; then echo "xmem-fault: FAIL the X-model run passed 3.0's copy without the s2 read"; exit 1; fi; \
	grep -Eq "^unit: FAIL cycle [0-9]+ stream s2 word 256 expected [0-9a-f]+ got x+$$" $(XMEM_OUT)/fault-base-x/sim.log \
	  || { echo "xmem-fault: FAIL the X-model run did not fail on an unknown s2 word 256"; exit 1; }; \
	echo "xmem-fault: PASS the X models failed 3.0's copy without the s2 read at s2 word 256"
