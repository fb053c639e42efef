# Model, bench and CI targets of ratid

.DEFAULT_GOAL := signoff

PYTHON ?= python3
SIGNOFF_JOBS ?= 4
CI_COMMANDS = python3 verilator yosys openroad signoff make git

.PHONY: ci-install model-check cases bench-cases bench mutants wcdma-rates

# Check that the installed tools are present
ci-install:
	@for command in $(CI_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "ci-install: $$command is missing" >&2; exit 1; }; \
	  echo "ci-install: $$command at $$(command -v $$command)"; \
	done
	$(tools_present)
	@command -v pngquant > /dev/null || { apt-get update -qq && apt-get install -y -qq pngquant; }
	@echo "ci-install: pngquant at $$(command -v pngquant)"
	@command -v patch > /dev/null || { apt-get update -qq && apt-get install -y -qq patch; }
	@echo "ci-install: patch at $$(command -v patch)"

# Check the model and that the committed cases are the generator's
model-check:
	$(PYTHON) model/check_model.py
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases && echo "model-check: committed cases match the generator"

# Write the cases again
cases:
	$(PYTHON) model/gen_cases.py

# Put the cases where the bench reads them
# The bench's package names the folder of release 2.0.1's patched sources, so the committed cases are
# copied there before each run of the bench.
BENCH_CASES = build/ratid-2.0.1/src/tests/cases

bench-cases:
	rm -rf $(BENCH_CASES)
	mkdir -p $(BENCH_CASES)
	cp tests/cases/* $(BENCH_CASES)/
	@echo "bench-cases: tests/cases copied to $(BENCH_CASES)"

# Lock, design and bench on the RTL, with coverage and mutants
bench: bench-cases
	signoff run signoff/ratid.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Mutants alone
mutants: bench-cases
	signoff run signoff/ratid.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# Choice of the reset value of thr_w and the WCDMA detection rates of 2.0 and 2.0.1, in the model
wcdma-rates:
	cd model && $(PYTHON) evaluate_wcdma.py
