# Power grid of ratid

source [file join [file dirname [info script]] outline.tcl]
set outline [read_outline]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via array between M6 and M7 puts cuts closer than the spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Memory grids
# Each memory gets M5 straps of its own across its M4 supply pins, every 1.62 um, kept 1.2 um and more
# from both edges so that its signal pins stay clear. With only the core straps crossing them, the bin
# memories dropped 22 to 24 mV at their own 3 mW.
# The register files of the bin-memory row also get three pairs of M7 straps each, inside the same
# 1.2 um margins. With one core M7 strap of each net near a memory, M7 carried the largest share of
# the row's drop (5.8 of 14.0 mV on VSS); the own straps took the worst drop from 2.00% to 1.56%.
# The memory grids keep the core straps 0.54 um from each memory, half the rows' halo. At the rows' halo
# the core M5 straps stopped one row short of the memory, so the VSS rail of the row beside each capture
# bank had no via up for up to 43 um; a clock buffer that came to stand there dropped 16 mV.
# A wide capture memory (fakeram_256x128) is as wide as a narrow one and gets the same straps.
set placed_masters [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]]
foreach {master straps} {fakeram_256x64 9 fakeram_256x128 9 fakeregfile_128x64 4} {
  if {$master ni $placed_masters} continue
  define_pdn_grid -name memory_$master -macro -cells $master -halo 0.54
  add_pdn_stripe -grid memory_$master -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 1.2 \
    -number_of_straps $straps
  add_pdn_connect -grid memory_$master -layers {M4 M5}
  add_pdn_connect -grid memory_$master -layers {M5 M6}
  if {$master eq "fakeregfile_128x64"} {
    add_pdn_stripe -grid memory_$master -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 1.176 \
      -number_of_straps 3
    add_pdn_connect -grid memory_$master -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid memory_$master -layers {M7 M8}
  }
}

# Block M8 over the notch while the grid is built
# The notch's routing blockages stop at M7 so that the parent can route there. M8 is shut only until
# the grid is built (pdn_post.tcl), to keep straps and supply pins out of the neighbouring block.
if {[dict get $outline shape] eq "L"} {
  set notch [list [expr {round([dict get $outline notch_x] * $dbu)}] [expr {round([dict get $outline notch_y] * $dbu)}] \
    [expr {round([dict get $outline die_width] * $dbu)}] [expr {round([dict get $outline die_height] * $dbu)}]]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] {*}$notch
}
