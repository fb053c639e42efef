# Scan shift mode of ratid, for every block and speed grade
# A block's grade file (ratid_shift.sdc, ratid_shift_1228.sdc, ratid_wide_shift.sdc or ratid_rect_shift.sdc)
# sets the core_clk period, which bounds the resets' wires in ratid_common.sdc, reads the block's reference
# pins and then this file, from its own folder.

if {![info exists ::ratid_core_period] || ![info exists ::ratid_scan_reference]} {
  error "ratid_shift_mode.sdc: read a block's grade file, which sets the core_clk period and reference pins"
}

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 280 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan clock selected, clock gates open
# Shift mode is defined by scan_mode and scan_en high. The functional clocks are deselected at the
# clock muxes and held low by the tester.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk cap_clk ring_clk}]

source [file join [file dirname [info script]] ratid_common.sdc]

# Port budgets
# Each budget counts from the mean scan_clk arrival at the registers, carried by the block's reference pin as
# in functional mode (ratid_func_mode.sdc).
set at(scan_clk) [list -clock scan_clk]
if {![info exists ::ratid_edge_budgets] || !$::ratid_edge_budgets} {
  lappend at(scan_clk) -reference_pin [get_pins $::ratid_scan_reference]
}

# Scan ports
set_input_delay {*}$at(scan_clk) -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$at(scan_clk) -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at(scan_clk) -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$at(scan_clk) -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds them steady during shift, and they get the scan ports' budget.
set other_inputs [get_ports {cap_data[*] cap_header[*] cap_valid res_ready ring_din ring_shift ring_update}]
set other_outputs [get_ports {cap_ready res_data[*] res_valid ring_dout}]
set_input_delay {*}$at(scan_clk) -max 2000 $other_inputs
set_input_delay {*}$at(scan_clk) -min 0 $other_inputs
set_output_delay {*}$at(scan_clk) -max 2000 $other_outputs
set_output_delay {*}$at(scan_clk) -min 0 $other_outputs
