# HAND-OFF PARASITICS
# OpenROAD's extraction with the kit's rules and the platform's via resistances, from the final DEF
# or the one that EXTRACT_DEF names, which equals the sign-off's SPEF.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
if {[info exists ::env(EXTRACT_DEF)]} {
    read_def $::env(EXTRACT_DEF)
} else {
    read_def $::env(RESULTS_DIR)/final.def
}

# set_layer_rc -via sets each cut layer's resistance, which the extraction reads.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
    if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
        utl::error FLW 1012 "The platform gives via layer $layer no resistance."
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_FILE)
