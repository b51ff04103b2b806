# SPEF FOR EACH CORNER
# The kit has one set of extraction rules, so both files hold the same extraction. Each is read
# for its own corner, as sign-off reads them, so that the fast corner's hold sees it too.
foreach corner {slow fast} {
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
