# Formal proof of mutant 97
# Seen to fail: on a copy of the RTL whose scaled_es gate opened on reference_update, and on one
# with the gated clocks of the square and sum gates swapped, the copy check stopped the target.

RATID_ROOT ?= $(CURDIR)
FORMAL_SOURCE = $(RATID_ROOT)/tests/formal
FORMAL_BUILD = $(RATID_ROOT)/build/formal
FORMAL_RTL = $(RATID_ROOT)/rtl/ratid_line_detector.v
FORMAL_GATE = $(RATID_ROOT)/rtl/ratid_clock_gate.v
# Stop a hung run a while after the sby file's own 600 s limit
FORMAL_TIMEOUT ?= 900
FORMAL_COMMANDS = sby yosys yosys-abc yices-smt2 timeout

# Clock gates of the line detector, each as instance:enable
FORMAL_GATES = square:in_valid sum:square_valid keep:sums_done control:running \
  line_partial:sum_update line_power:line_add reference_partial:reference_update \
  reference:reference_add scaled_es:reference_copy

# Turn the RTL into the design copy of the miter. Only the known lines of each
# gate are dropped, so a changed connection shows up in the comparison, and
# the blocks on its clock load on its enable instead.
formal_gate_edit = -e '/^  wire *$(1)_clk;$$/d' \
  -e '/^  ratid_clock_gate u_$(1)_gate ($$/,/^  );$$/{' \
  -e '/^  ratid_clock_gate u_$(1)_gate ($$/d' \
  -e '/^    \.clk *(core_clk),$$/d' \
  -e '/^    \.enable *($(2)),$$/d' \
  -e '/^    \.test_enable *(scan_en),$$/d' \
  -e '/^    \.reset *(core_rst),$$/d' \
  -e '/^    \.gated_clk *($(1)_clk)$$/d' \
  -e '/^  );$$/d' \
  -e '}' \
  -e 's/^\( *\)always @(posedge $(1)_clk) begin$$/\1always @(posedge core_clk) if ($(2) | core_rst | scan_en) begin/'
FORMAL_GATE_EDIT = $(foreach gate,$(FORMAL_GATES),$(call formal_gate_edit,$(firstword $(subst :, ,$(gate))),$(lastword $(subst :, ,$(gate)))))

# Run one task of mutant97.sby and require its exit code (0 passed, 2 failed)
define formal_task
	@start=$$(date +%s); \
	(cd $(FORMAL_SOURCE) && timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/$(1) mutant97.sby $(1)) > $(FORMAL_BUILD)/$(1).log 2>&1; \
	code=$$?; \
	status=$$(grep -o 'DONE ([A-Z]*' $(FORMAL_BUILD)/$(1).log | tail -n 1 | cut -c7-); \
	[ $$code -ne 124 ] || status=TIMEOUT; \
	echo "proof: $(1) ($(2)): $${status:-ERROR} in $$(( $$(date +%s) - start )) s"; \
	grep -E 'summary: +(failed assertion|reached cover)' $(FORMAL_BUILD)/$(1).log | sort -u | \
	  sed -E 's/.*summary: +(failed assertion|reached cover statement) .* at ([^:]*:[0-9]+)[^ ]*/proof:   \1 at \2/'; \
	[ $$code -eq $(3) ] || { tail -n 20 $(FORMAL_BUILD)/$(1).log; echo "proof: $(1) ended with code $$code, expected $(3)"; exit 1; }
endef

.PHONY: proof

proof:
	@for command in $(FORMAL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "proof: $$command is missing" >&2; exit 1; }; \
	done
	@rm -rf $(FORMAL_BUILD)
	@mkdir -p $(FORMAL_BUILD)

	@# Check that the miter still copies the RTL
	@grep -q 'ENA  *(enable | reset)' $(FORMAL_GATE) && grep -q 'SE  *(test_enable)' $(FORMAL_GATE) \
	  || { echo "proof: the clock gate no longer opens on enable, reset and test enable" >&2; exit 1; }
	@sed -e '1,/^);$$/d' -e '/^endmodule/,$$d' $(FORMAL_GATE_EDIT) $(FORMAL_RTL) > $(FORMAL_BUILD)/rtl_copy.v
	@sed -e '1,/^);$$/d' -e '/Copy the reference path for mutant 97/,$$d' $(FORMAL_SOURCE)/line_detector_miter.v > $(FORMAL_BUILD)/miter_copy.v
	@diff -B -I '^ *//' $(FORMAL_BUILD)/rtl_copy.v $(FORMAL_BUILD)/miter_copy.v \
	  || { echo "proof: the miter's design copy differs from $(FORMAL_RTL)" >&2; exit 1; }
	@echo "proof: the miter's design copy matches rtl/ratid_line_detector.v"

	@# Prove that fw never differs
	$(call formal_task,control,abc pdr,0)
	$(call formal_task,data,smtbmc yices k-induction,0)
	$(call formal_task,cover,smtbmc yices,0)

	@# Require the negative variant to fail and fw to differ in it
	$(call formal_task,control_negative,abc pdr,2)
	$(call formal_task,data_negative,smtbmc yices k-induction,2)
	$(call formal_task,cover_negative,smtbmc yices,0)

	@echo "proof: mutant 97 leaves fw and power of the line detector unchanged, proved; negative variant fails as it must"
