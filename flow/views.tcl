# Timing view of ratid for one mode and corner

set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read one corner only
# With several corners loaded, every view would carry the slow corner's clock-to-output.
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Read the mode's constraints without port drivers
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(RATID_ROOT)/constraints/ratid_$mode.sdc
set_propagated_clock [all_clocks]

# Write the view
write_timing_model -library_name ratid_${mode}_$corner $::env(VIEW_LIB)
report_worst_slack -max
report_worst_slack -min
puts "views: $::env(VIEW_LIB)"
