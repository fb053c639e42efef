# Tool set of ratid

THREADS ?= 6
LAYOUT_THREADS ?= 8

SYNTHESIS = gatesyn
ROUTER = /usr/local/bin/laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# Synthesis: netlist and proof hints into $(1), constraints $(2), sources $(3)
synth_command = SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(2) $(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl $(1) $(3)

# Layout flow: the flow's make with the router in place of OpenROAD
layout_command = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(RATID_ROOT)/flow/config.mk \
  WORK_HOME=$(LAYOUT_HOME) RATID_ROOT=$(RATID_ROOT) RATID_BUILD=$(BUILD) OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" ROUTER_CTS_ARGS="$(ROUTER_CTS_ARGS)"

# Clock tree options of the router beyond OpenROAD's
# Without a skew bound the tree builder trades skew for slack, which the 80 ps target does not allow.
ROUTER_CTS_ARGS = -max_skew 50

# Scripts on a saved layout
router_script = $(ROUTER) -exit -threads $(THREADS) -no_init $(1)
layout_script = $(ROUTER) -exit -threads $(LAYOUT_THREADS) -no_init $(1)

# Equivalence check of the netlist in $(2) against the RTL $(3), working in $(1)
equiv_command = THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3)

# Simulation: file list $(1), top $(2), seed $(3)
simulate_command = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# Unit test: file list $(1), top $(2), seed $(3), lane count $(4)
unit_sim_command = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) -G LANES=$(4)

# Sign-off checks (scripts/checks.mk)
CHECK_THREADS ?= 3

# Four-state RTL simulation: file list $(1), top $(2), seed $(3)
xcheck_sim_command = $(SIMULATOR) sim --threads $(CHECK_THREADS) -f $(1) --top $(2) --seed $(3)

# Netlist simulation without timing, top $(1), with the file list appended by the caller
netlist_sim_command = $(SIMULATOR) sim --threads $(CHECK_THREADS) -nospecify --top $(1) -f

# Simulation of the locked bench with the stale-value module: file list $(1), tops $(2), with the seed
# and plusargs appended by the caller
# A build thread of zero keeps each run on one thread, so that four runs side by side stay on four cores.
stale_sim_command = $(SIMULATOR) sim --threads 1 --build-threads 0 -f $(1) $(addprefix --top ,$(2)) --seed

# Presence of the tool set, for the CI install step
tools_present = @for tool in gatesyn laypnr poppy eqcheck; do \
  command -v $$tool > /dev/null || { echo "ci-install: $$tool is missing" >&2; exit 1; }; \
  echo "ci-install: $$tool $$($$tool --version 2>&1 | head -1)"; done
