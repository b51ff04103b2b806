source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# EXTRACTION
# ECO_EXTRACTION = flow keeps the layout tool's own extraction. With openroad, the routed design goes
# out as DEF to OpenROAD's extraction, the hand-off views' and the sign-off's reading, which has about
# 9% less capacitance (runs/012). The kit has one set of rules, so both corners read the same file.
set ::handoff_extract [file join [file dirname [file normalize [info script]]] handoff_extract.tcl]

proc extract {} {
    set extraction [expr {[info exists ::env(ECO_EXTRACTION)] ? $::env(ECO_EXTRACTION) : "flow"}]
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    if {$extraction eq "openroad"} {
        set def $::env(RESULTS_DIR)/5_4_eco_extract.def
        write_def $def
        set ::env(EXTRACT_DEF) $def
        set ::env(VIEW_FILE) $spef
        exec openroad -exit -no_init $::handoff_extract >& $::env(LOG_DIR)/5_4_eco_extract.log
    } elseif {$extraction eq "flow"} {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    } else {
        utl::error FLW 972 "ECO_EXTRACTION is $extraction, not flow or openroad."
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# CONSTANT PORTS
# The timer gives no slew to a net that case analysis holds constant, so the scan enable's tree goes
# unchecked in functional mode while the sign-off still holds its slew to the limit. The ports that
# ECO_CASE_LIFTED_PORTS names, each held at 0 by the constraints, are freed while slew, load and
# fanout are counted and repaired.
set ::case_lifted [expr {[info exists ::env(ECO_CASE_LIFTED_PORTS)] ? $::env(ECO_CASE_LIFTED_PORTS) : ""}]

proc lift_case {} {
    foreach port $::case_lifted {
        unset_case_analysis [get_ports $port]
    }
}

proc hold_case {} {
    foreach port $::case_lifted {
        set_case_analysis 0 [get_ports $port]
    }
}

# Setup at the slow corner, hold at the fast one, and the count of slew, load and fanout misses.
proc misses {} {
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    lift_case
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    hold_case
    list $setup $hold [regexp -all {VIOLATED} $text]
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
    lift_case
    repair_design
    hold_case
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
