# One corner is loaded in this session (CORNERS), so the view takes that corner's clock-to-output
# and checks alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
source $::env(VIEW_SDC)
write_timing_model -corner $::env(CORNERS) -library_name $::env(DESIGN_NAME)_$::env(CORNERS) \
    $::env(VIEW_FILE)
