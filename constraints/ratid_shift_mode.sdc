# Scan shift mode of ratid, for either speed grade
# The grade's file (ratid_shift.sdc or ratid_shift_1228.sdc) sets the core_clk period, which bounds the
# resets' wires in ratid_common.sdc, and sources this one.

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

source constraints/ratid_common.sdc
source /opt/signoff/sdc.tcl

# Scan ports
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds them steady during shift, and they get the scan ports' budget.
set other_inputs [get_ports {cap_data[*] cap_header[*] cap_valid res_ready ring_din ring_shift ring_update}]
set other_outputs [get_ports {cap_ready res_data[*] res_valid ring_dout}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 $other_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $other_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 $other_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $other_outputs
