# Layout as DEF
# DEF_SOURCE names the database, the placed one by default; PLACED_DEF names the DEF written.

set source $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(DEF_SOURCE)]} { set source $::env(DEF_SOURCE) }
read_db $source
write_def $::env(PLACED_DEF)
