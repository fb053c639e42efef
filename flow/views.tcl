# Timing view of ratid for one mode and corner

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS_DIR)

# Read one corner only
# With several corners loaded, every view would carry the slow corner's clock-to-output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_def $results/6_final.def
read_spef $results/6_final.spef

# Keep the clock gates open in shift mode
source $::env(RATID_ROOT)/flow/open_gates.tcl
if {$mode eq "shift"} { puts "views: SE held at 0 on [open_clock_gates] clock gates" }

# Read the mode's constraints without port drivers
set ::timing_view 1
read_sdc $::env(RATID_[string toupper $mode]_SDC)
set_propagated_clock [all_clocks]
if {[held_clock_gates]} { error "views: clock-gate enables held at 1 leave registers unclocked" }

# Drop the derates
# A view carries no on-chip variation: the parent derates the block as it does any cell. The writer
# leaves the derates out of its arcs in any case; the early view's arrivals are timed without them too.
foreach early_late {-early -late} {
  set_timing_derate $early_late 1.0 -cell_delay
  set_timing_derate $early_late 1.0 -net_delay
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} { set_timing_derate $early_late 1.0 -cell_delay [get_lib_cells */$macro] }
}

# Take the port loads off
# The model's output tables are indexed by the load outside the block, which the SDC's set_load would
# otherwise add a second time. The port budgets have already asked for arrivals, and the timer keeps the
# nets' reduced models from then on, so the parasitics are read again for the new loads to count.
set_load 0 [all_outputs]
read_spef $results/6_final.spef

# Write the late view
write_timing_model -library_name ratid_${mode}_$corner $::env(VIEW_LIB)

# End the area line with its semicolon
# The model writer leaves it out, which stricter Liberty readers refuse.
set channel [open $::env(VIEW_LIB)]
set text [read $channel]
close $channel
set fixed [regsub -all -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text]
if {$fixed != 1} { error "views: expected one area line without its semicolon, found $fixed" }
set channel [open $::env(VIEW_LIB) w]
puts -nonewline $channel $text
close $channel
report_worst_slack -max
report_worst_slack -min
puts "views: $::env(VIEW_LIB)"

# Write the early view from the block's earliest arrivals
source $::env(RATID_ROOT)/flow/early_view.tcl
write_early_view $::env(VIEW_LIB) [regsub {\.lib$} $::env(VIEW_LIB) _early.lib] ratid_${mode}_${corner}_early $results/6_final.spef
