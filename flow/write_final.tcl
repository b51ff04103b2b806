# Sign-off reads the layout as DEF. It is written from a fresh read of the final database, which
# still holds the routing obstructions over the notch.
read_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/final.def
