# The routed design timed with the sign-off run's parasitics, one mode and one corner in a session,
# with the kit's Liberty as that run reads it (its copies of the flop files, whose clock gates pass
# every edge).
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set signoff_out $::env(SIGNOFF_OUT)

# LIBRARIES
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib
        set copy $signoff_out/liberty$kit/$name
        if {$group eq "SEQ"} {
            if {![file exists $copy]} {
                utl::error FLW 971 "The sign-off run left no copy of $name in $signoff_out/liberty."
            }
            read_liberty $copy
        } else {
            read_liberty $kit/$name.gz
        }
    }
}
read_liberty $kit/fakeram7_256x32.lib
read_liberty $kit/fakeram_256x64.lib

# DESIGN AND PARASITICS
read_db $::env(PATHS_ODB)
set spef $signoff_out/parasitics/$corner.spef
if {![file exists $spef]} {
    utl::error FLW 972 "The sign-off run left no parasitics for $corner: $spef"
}
read_spef $spef
set ::clock_tree_built 1
source $::env(PATHS_SDC)

# PATHS
# Setup at the slow corner, hold at the fast one.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set report [open $::env(REPORT_FILE) w]
puts $report [format "%s %s %s worst_ps %.3f" $mode $corner $check [expr {[worst_slack -$delay] * 1.0}]]

foreach clock [all_clocks] {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 1] {
        if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq {}} {
        utl::error FLW 973 "No $check path ends at [get_name $clock] in mode $mode."
    }
    puts $report [format "%s %s %s clock %s slack_ps %.1f from %s to %s" $mode $corner $check \
        [get_name $clock] [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}

# The loops' own paths end at D. Their scan hops into SI are timed in the clock's line above.
foreach loop $::env(LOOP_REGISTERS) {
    set registers [get_cells "${loop}*"]
    if {[llength $registers] == 0} {
        utl::error FLW 974 "No register matches the loop $loop."
    }
    set paths [find_timing_paths -from $registers -to [get_pins "${loop}*/D"] -path_delay $delay]
    if {[llength $paths] == 0} {
        utl::error FLW 975 "The loop $loop has no $check path in mode $mode."
    }
    set worst [lindex $paths 0]
    puts $report [format "%s %s %s loop %s slack_ps %.1f from %s to %s" $mode $corner $check $loop \
        [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}

# Setup and hold into the data pins of each SRAM, at this corner
set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macros] == 0} {
    utl::error FLW 976 "No SRAM found."
}
foreach macro $macros {
    set pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend pins $pin
        }
    }
    foreach {macro_delay macro_check} {max setup min hold} {
        set paths [find_timing_paths -to $pins -path_delay $macro_delay]
        if {[llength $paths] == 0} {
            utl::error FLW 977 "No $macro_check path ends at [get_full_name $macro] in mode $mode."
        }
        set worst [lindex $paths 0]
        puts $report [format "%s %s %s macro %s slack_ps %.1f from %s to %s" $mode $corner $macro_check \
            [get_full_name $macro] [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
    }
}
close $report

# The worst path of each group in full, wires apart from cells.
report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 1 > [file rootname $::env(REPORT_FILE)].rpt
