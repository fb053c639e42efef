# Stale-value run of the gated registers

STALE_DESIGN ?= $(if $(filter wide,$(VARIANT)),design_wide.json,$(if $(filter rect,$(VARIANT)),design_rect.json,design.json))
STALE_GROUPS ?= $(if $(filter wide,$(VARIANT)),tests/stale/groups_wide.txt,tests/stale/groups.txt)
STALE_RTL ?= $(RTL_FILES)
STALE_OUT ?= $(CHECKS)/stale
STALE_JOBS = 4
STALE_MACROS = $(wildcard rtl/macros/*.v)

.PHONY: stale stale-fault

# Every bench test with fresh random values in the registers of each closed gate whose group is dead
stale: bench-cases
	@mkdir -p $(STALE_OUT)
	@$(PYTHON) tests/stale/stale_gen.py --groups $(STALE_GROUPS) --out $(STALE_OUT)/gen $(STALE_RTL) $(STALE_MACROS)
	@$(PYTHON) tests/stale/stale_run.py --design $(STALE_DESIGN) --gen $(STALE_OUT)/gen --out $(STALE_OUT)/run \
	  --jobs $(STALE_JOBS) --rtl $(STALE_RTL) $(STALE_MACROS) \
	  -- $(call stale_sim_command,$(STALE_OUT)/run/files.f,ratid_tb ratid_stale)

# The same run on a copy whose record reads a gated register outside its valid, which it must fail
STALE_FAULT = $(STALE_OUT)/fault
STALE_FAULT_RTL = $(addprefix $(STALE_FAULT)/,$(RTL_FILES))

stale-fault: bench-cases
	@rm -rf $(STALE_FAULT)
	@mkdir -p $(STALE_FAULT)/rtl
	@cp $(RTL_FILES) $(STALE_FAULT)/rtl/
	patch -d $(STALE_FAULT) -p1 --no-backup-if-mismatch < tests/stale/read_outside_valid.patch
	@echo "stale-fault: stale run on the patched copy, log in $(STALE_FAULT)/stale.log"
	@status=0; $(MAKE) --no-print-directory stale STALE_RTL="$(STALE_FAULT_RTL)" STALE_OUT=$(STALE_FAULT)/stale \
	  > $(STALE_FAULT)/stale.log 2>&1 || status=$$?; \
	grep -E "^stale: (\[|[0-9]+ passed|FAIL|PASS)" $(STALE_FAULT)/stale.log; \
	if [ $$status -eq 0 ]; then echo "stale-fault: FAIL the stale run passed the patched copy"; exit 1; fi; \
	grep -q "^stale: .* FAIL in" $(STALE_FAULT)/stale.log \
	  || { echo "stale-fault: FAIL the stale run failed without a failing test"; exit 1; }
	@echo "stale-fault: plain bench on the patched copy, log in $(STALE_FAULT)/plain.log"
	@status=0; $(PYTHON) tests/stale/stale_run.py --design $(STALE_DESIGN) --out $(STALE_FAULT)/plain \
	  --jobs $(STALE_JOBS) --rtl $(STALE_FAULT_RTL) $(STALE_MACROS) \
	  -- $(call stale_sim_command,$(STALE_FAULT)/plain/files.f,ratid_tb) > $(STALE_FAULT)/plain.log 2>&1 || status=$$?; \
	grep -E "^stale-plain: [0-9]+ passed" $(STALE_FAULT)/plain.log \
	  || { tail -5 $(STALE_FAULT)/plain.log; echo "stale-fault: FAIL the plain bench did not finish"; exit 1; }; \
	if [ $$status -eq 0 ]; then plain="passes, so only the stale run sees the fault"; \
	else plain="fails as well"; fi; \
	echo "stale-fault: PASS the stale run failed on the patched copy, and the plain bench $$plain"
