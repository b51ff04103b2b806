# The mode's constraints as the routed design reads them, with every port budget tied to its
# reference register and no helper to source.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

set ::clock_tree_built 1
source $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_FILE)
