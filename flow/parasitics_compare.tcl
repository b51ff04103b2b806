# The sign-off run's database timed in one mode and corner, first with the sign-off's parasitics and
# then with the flow's, on the same paths: the worst setup path of each reading, and at the fast corner
# the worst hold path from an input port.
set corner $::env(COMPARE_CORNER)
set signoff_out $::env(SIGNOFF_OUT)
set prefix $::env(COMPARE_PREFIX)

# LIBRARIES
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
        if {$group eq "SEQ"} {
            read_liberty $signoff_out/liberty$kit/$name
        } else {
            read_liberty $kit/$name.gz
        }
    }
}
read_liberty $kit/fakeram7_256x32.lib
read_liberty $kit/fakeram_256x64.lib

read_db $signoff_out/layout/final.odb
set readings [list signoff $signoff_out/parasitics/$corner.spef flow $::env(FLOW_SPEF)]
foreach {label spef} $readings {
    if {![file exists $spef]} {
        utl::error FLW 1011 "No parasitics for the $label reading: $spef"
    }
}

# One session reads each file in turn. The constraints are sourced after the first, so the port
# budgets' reference registers are those of the sign-off's reading, as in the hand-off constraints.
set paths {}
set first 1
foreach {label spef} $readings {
    read_spef $spef
    if {$first} {
        set ::clock_tree_built 1
        source $::env(COMPARE_SDC)
        set first 0
    }
    set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    lappend paths setup_$label [list max [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
    if {$corner eq "FF"} {
        set worst [lindex [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1 -sort_by_slack] 0]
        lappend paths input_hold_$label [list min [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
    }
}

# Every path under both readings
foreach {label spef} $readings {
    read_spef $spef
    puts [format "compare: %s worst setup %.2f ps, worst hold %.2f ps" $label [worst_slack -max] [worst_slack -min]]
    foreach {name path} $paths {
        lassign $path delay from to
        set from_object [get_pins -quiet $from]
        if {$from_object eq ""} {
            set from_object [get_ports $from]
        }
        set to_object [get_pins -quiet $to]
        if {$to_object eq ""} {
            set to_object [get_ports $to]
        }
        report_checks -path_delay $delay -from $from_object -to $to_object -format full_clock_expanded \
            -fields {input_pins slew cap net} -digits 2 > ${prefix}_${name}_under_$label.rpt
    }
}
