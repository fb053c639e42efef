# Shared constraints of ratid

# Port drivers
# A timing view leaves them out, because the parent times its own drivers and a view would otherwise
# count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk cap_clk cap_data[*] cap_header[*] cap_valid}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {res_ready}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ring_clk ring_din ring_shift ring_update}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_clk scan_mode scan_en scan_in[*] core_rst_n cap_rst_n ring_rst_n}]
}

# Port loads
set_load 4 [get_ports {cap_ready}]
set_load 10 [get_ports {res_data[*] res_valid}]
set_load 6 [get_ports {ring_dout scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Wider derate on the memories, whose views are typical only
# 3.0 and the wide-memory derivative load different capture memories, so only those loaded are named.
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  set memory_cells [get_lib_cells -quiet */$memory]
  if {[llength $memory_cells]} {
    set_timing_derate -early 0.90 -cell_delay $memory_cells
    set_timing_derate -late 1.10 -cell_delay $memory_cells
  }
}

# Asynchronous resets
set reset_ports [get_ports {core_rst_n cap_rst_n ring_rst_n}]

# The resets are asserted without a clock and released through two-stage synchronizers, so only the
# wire to the first stages is bounded (one core_clk period) and no hold check applies.
set_max_delay $::ratid_core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
