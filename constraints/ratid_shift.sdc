# Scan shift mode of ratid at the specification's clocks: core_clk 1,105.92 MHz, cap_clk 276.48 MHz

set ::ratid_core_period 904.2
set ::ratid_cap_period 3616.8
source constraints/ratid_shift_mode.sdc
