# RTL mutants of the prefix floor

FLOOR_MUTANTS = tests/mutants/floor
FLOOR_BUILD = build/floor-mutants
FLOOR_SELFTEST = $(FLOOR_BUILD)/selftest

.PHONY: floor-mutants floor-mutants-selftest

# The lock keeps the two targets from running at once under make -j, which
# would take more than the runner's four cores.
floor-mutants: bench-cases
	@mkdir -p $(FLOOR_BUILD)
	flock $(FLOOR_BUILD)/lock tests/mutants/floor_mutants.sh $(FLOOR_MUTANTS) $(FLOOR_MUTANTS)/survivors.txt $(FLOOR_BUILD)

# Require the runner to fail on a no-op patch and on a patch that does not
# apply, and to pass once the no-op is argued as a survivor
floor-mutants-selftest:
	@rm -rf $(FLOOR_SELFTEST)
	@mkdir -p $(FLOOR_SELFTEST)/patches $(FLOOR_SELFTEST)/argued
	@: > $(FLOOR_SELFTEST)/patches/no_change.patch
	@echo "Header line and no diff" > $(FLOOR_SELFTEST)/patches/header_only.patch
	@cp $(FLOOR_SELFTEST)/patches/no_change.patch $(FLOOR_SELFTEST)/argued/
	@echo "no_change: the empty patch leaves the RTL as it is" > $(FLOOR_SELFTEST)/argued/survivors.txt

	@echo "floor-mutants-selftest: no-op and unappliable patches, no survivors listed"
	@if flock $(FLOOR_BUILD)/lock tests/mutants/floor_mutants.sh $(FLOOR_SELFTEST)/patches \
	    $(FLOOR_SELFTEST)/patches/survivors.txt $(FLOOR_SELFTEST)/bad; then \
	  echo "floor-mutants-selftest: FAIL the runner passed a no-op patch"; exit 1; fi
	@grep -qx 'no_change,no,""' $(FLOOR_SELFTEST)/bad/results.csv \
	  || { echo "floor-mutants-selftest: FAIL the no-op patch is not recorded as a survivor"; exit 1; }
	@grep -qx 'header_only,error,"patch does not apply"' $(FLOOR_SELFTEST)/bad/results.csv \
	  || { echo "floor-mutants-selftest: FAIL the unappliable patch is not recorded"; exit 1; }

	@echo "floor-mutants-selftest: no-op patch argued as a survivor"
	@flock $(FLOOR_BUILD)/lock tests/mutants/floor_mutants.sh $(FLOOR_SELFTEST)/argued \
	  $(FLOOR_SELFTEST)/argued/survivors.txt $(FLOOR_SELFTEST)/good \
	  || { echo "floor-mutants-selftest: FAIL the runner rejected an argued survivor"; exit 1; }
	@echo "floor-mutants-selftest: PASS the runner fails on a no-op and on an unappliable patch"
