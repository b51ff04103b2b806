source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner {slow fast} {
        set spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

# Setup at the slow corner, hold at the fast one, and the count of slew, load and fanout misses.
proc misses {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [regexp -all {VIOLATED} $text]
}

# Instances and the pins of every net, to find what a repair touched.
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set state net [$net getName] [lsort $pins]
    }
    return $state
}

extract
lassign [misses] setup hold electrical
puts [format "ECO: routed design, setup %.1f ps, hold %.1f ps, %d electrical misses" $setup $hold $electrical]

# ROUNDS
# A round repairs on extracted wires, legalizes the new and resized cells, and routes again only
# the nets whose pins changed or moved. It runs only while the routed design misses.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    if {$setup >= $setup_margin && $hold >= $hold_margin && $electrical == 0} {
        break
    }
    set before [snapshot]

    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement

    set after [snapshot]
    set touched {}
    dict for {name shape} [dict get $after inst] {
        if {![dict exists $before inst $name] || [dict get $before inst $name] ne $shape} {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
    dict for {name pins} [dict get $after net] {
        if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: round $round reroutes [dict size $touched] nets"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
    set file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    set markers [regexp -all {violation type} [read $file]]
    close $file
    if {$markers > 0} {
        utl::error FLW 971 "ECO round $round left $markers router violations."
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract
    lassign [misses] setup hold electrical
    puts [format "ECO: round %d, setup %.1f ps, hold %.1f ps, %d electrical misses" $round $setup $hold $electrical]
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
