# Scan shift mode of ratid 3.0 at the speed grade of 1,228.8 MHz: core_clk 1,228.8 MHz, cap_clk 307.2 MHz
# Only the two periods differ from ratid_shift.sdc, with what follows from them: cap_clk's setup
# uncertainty and the bounds of one core_clk period on the crossings and the resets' wires.
# Read this file only: it reads the block's reference pins and the mode's files from its own folder.

set ::ratid_core_period 813.8
set ::ratid_cap_period 3255.2
source [file join [file dirname [info script]] ratid_references.sdc]
source [file join [file dirname [info script]] ratid_shift_mode.sdc]
