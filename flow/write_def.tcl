# Placed layout as DEF

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
write_def $::env(PLACED_DEF)
