# Synthesis of ratid

lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 6}]

# Read SS libraries, LVT first, macros last
foreach vt {L R SL} {
  set flavour [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz \
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
  }
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_liberty {*}[lmap macro $::env(RATID_MACROS) { file join $lib_dir $macro.lib }]

# Keep to the layout's cell set and to flops with a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers stay one for one with the RTL, in their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read design and constraints
read_rtl -top ratid {*}$rtl_files
link_design ratid
# The RTL is timed with ideal clocks, so the port budgets count from the clock edge
set ::ratid_edge_budgets 1
read_sdc $::env(SYNTH_SDC)

# Build
synthesize -stages $out_dir/stages
report_design_area
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns

# Write netlist
write_netlist -noattr $out_dir/ratid.v
