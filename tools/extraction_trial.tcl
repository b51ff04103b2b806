# One reading of laypnr's extraction on a routed database, for the comparison with the sign-off's.
read_db $::env(TRIAL_ODB)
if {$::env(TRIAL_VERSION) ne ""} {
    set_extraction_version $::env(TRIAL_VERSION)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(TRIAL_ARGS)
write_spef $::env(TRIAL_SPEF)
