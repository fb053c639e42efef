# Timing session on a routed layout

# Read one corner's views and the routed DEF, extract its wires and read one mode's constraints
# Sourced by flow/eco_check.tcl and flow/recover.tcl, which run in OpenSTA one mode and corner a session.
proc eco_session {def corner mode spef} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set lib_dir $platform/lib/NLDM
  foreach path [list $def $::env(RATID_[string toupper $mode]_SDC)] {
    if {![file exists $path]} { error "missing $path" }
  }

  # Views of one corner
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
  read_def $def

  # Extract the routed wires
  # Via resistances in ohms a cut, the platform's values; the technology LEF gives none.
  set tech [ord::get_db_tech]
  foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef

  # Keep the clock gates open in shift mode
  source $::env(RATID_ROOT)/flow/open_gates.tcl
  if {$mode eq "shift"} { puts "eco_session: SE held at 0 on [open_clock_gates] clock gates" }

  # Constraints of the mode, on the session's own reference pins (flow/flow_references.tcl)
  # They are read once with the budgets from the clock edge, to time the tree, and once more from a copy
  # whose reference file names the register clock pin nearest each clock's mean arrival in this corner.
  source $::env(RATID_ROOT)/flow/flow_references.tcl
  set sdc $::env(RATID_[string toupper $mode]_SDC)
  set ::ratid_edge_budgets 1
  uplevel #0 [list read_sdc $sdc]
  unset ::ratid_edge_budgets
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set picks [flow_reference_pick [dict get {func {core_clk cap_clk ring_clk} shift {scan_clk}} $mode] flow_reference_arrival]
  uplevel #0 [list read_sdc [flow_constraints $sdc $picks [file rootname $spef]_constraints]]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation

  set held [held_clock_gates]
  if {$held} { error "$held clock-gate enables held at 1, which leaves their registers untimed" }
}
