# Functional mode of the rectangular derivative ratid_rect at the specification's clocks: core_clk 1,105.92 MHz,
# cap_clk 276.48 MHz
# Read this file only: it reads the block's reference pins and the mode's files from its own folder.

set ::ratid_core_period 904.2
set ::ratid_cap_period 3616.8
source [file join [file dirname [info script]] ratid_rect_references.sdc]
source [file join [file dirname [info script]] ratid_func_mode.sdc]
