# Functional mode of ratid, for every block and speed grade
# A block's grade file (ratid_func.sdc, ratid_func_1228.sdc, ratid_wide_func.sdc or ratid_rect_func.sdc) sets
# the periods, reads the block's reference pins and then this file, from its own folder.

if {![info exists ::ratid_core_period] || ![info exists ::ratid_cap_period] || ![info exists ::ratid_core_reference]} {
  error "ratid_func_mode.sdc: read a block's grade file, which sets the clock periods and reference pins"
}

# Clocks
# cap_clk runs at a quarter of core_clk with aligned edges, and gets 2.8% of its period for setup.
create_clock -name core_clk -period $::ratid_core_period [get_ports core_clk]
create_clock -name cap_clk -period $::ratid_cap_period [get_ports cap_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup [expr {round($::ratid_cap_period * 0.028 * 10) / 10.0}] [get_clocks cap_clk]
set_clock_uncertainty -setup 560 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cap_clk ring_clk}]

# Test controls held off
# Functional mode is defined by scan_mode and scan_en low, with the tester holding scan_clk low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] ratid_common.sdc]

# Port budgets
# Each budget counts from the mean clock arrival at the registers. The block's reference file names, for each
# clock, the register clock pin whose arrival lies nearest that mean at every corner of the routed layout, and
# each budget is timed from that pin. Before the clock tree its arrival is the clock edge itself. Synthesis
# times the RTL with ideal clocks and sets ::ratid_edge_budgets, which times each budget from the clock edge.
set edge_budgets [expr {[info exists ::ratid_edge_budgets] && $::ratid_edge_budgets}]
foreach {clock variable} {core_clk ::ratid_core_reference cap_clk ::ratid_cap_reference ring_clk ::ratid_ring_reference} {
  set at($clock) [list -clock $clock]
  if {!$edge_budgets} { lappend at($clock) -reference_pin [get_pins [set $variable]] }
}

# Capture port
set cap_inputs [get_ports {cap_data[*] cap_header[*] cap_valid}]
set_input_delay {*}$at(cap_clk) -max 1630 $cap_inputs
set_input_delay {*}$at(cap_clk) -min 60 $cap_inputs
set_output_delay {*}$at(cap_clk) -max 1450 [get_ports cap_ready]
set_output_delay {*}$at(cap_clk) -min 0 [get_ports cap_ready]

# Result port
set res_outputs [get_ports {res_data[*] res_valid}]
set_output_delay {*}$at(core_clk) -max 450 $res_outputs
set_output_delay {*}$at(core_clk) -min 0 $res_outputs
set_input_delay {*}$at(core_clk) -max 400 [get_ports res_ready]
set_input_delay {*}$at(core_clk) -min 20 [get_ports res_ready]

# Configuration ring
set ring_inputs [get_ports {ring_din ring_shift ring_update}]
set_input_delay {*}$at(ring_clk) -max 8000 $ring_inputs
set_input_delay {*}$at(ring_clk) -min 0 $ring_inputs
set_output_delay {*}$at(ring_clk) -max 8000 [get_ports ring_dout]
set_output_delay {*}$at(ring_clk) -min 0 [get_ports ring_dout]

# Ring to core crossing
# The toggle synchronizer and the configuration copy that it qualifies are the only paths from
# ring_clk to core_clk. Bound them to one core_clk period and drop hold, because the copy is taken
# only after the toggle has passed three synchronizer stages.
set_max_delay $::ratid_core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Scan links into the ring domain
# Chains pass from core_clk and cap_clk registers into ring_clk registers through lockup latches. In
# functional mode these links carry nothing, so they are only bounded, as the other crossing is.
set_max_delay $::ratid_core_period -ignore_clock_latency -from [get_clocks {core_clk cap_clk}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks {core_clk cap_clk}] -to [get_clocks ring_clk]

# Scan ports
# Every chain starts and ends on a core_clk register. The scan ports get 180 ps here, 20% of the
# core_clk period at 1,105.92 MHz; like the other port budgets, they stay in ps at the faster grade.
set_input_delay {*}$at(core_clk) -max 180 [get_ports {scan_in[*]}]
set_input_delay {*}$at(core_clk) -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at(core_clk) -max 180 [get_ports {scan_out[*]}]
set_output_delay {*}$at(core_clk) -min 0 [get_ports {scan_out[*]}]
