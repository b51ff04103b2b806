source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Estimates until the design is routed, then the extracted SPEF of each corner.
switch $::env(REPORT_PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    spef {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
        }
    }
    default {
        utl::error FLW 961 "REPORT_PARASITICS is $::env(REPORT_PARASITICS), not placement, global_routing or spef."
    }
}

set report [open $::env(REPORT_FILE) w]
puts $report "stage [file rootname $::env(REPORT_ODB)]"

# TIMING
# Setup at the slow corner, hold at the fast one, in ps.
puts $report [format "setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
puts $report [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
puts $report [format "hold_tns_fast_ps %.1f" [total_negative_slack -min -corner fast]]
puts $report [format "hold_wns_slow_ps %.1f" [worst_slack -min -corner slow]]

# ONE-CYCLE LOOPS
foreach loop $::env(LOOP_REGISTERS) {
    set registers [get_cells "${loop}*"]
    if {[llength $registers] == 0} {
        utl::error FLW 962 "No register matches the loop $loop."
    }
    foreach {corner delay label} {slow max setup fast min hold} {
        set paths [find_timing_paths -from $registers -to $registers -path_delay $delay -corner $corner]
        if {[llength $paths] == 0} {
            utl::error FLW 963 "The loop $loop has no $label path at the $corner corner."
        }
        puts $report [format "loop %s %s_%s_ps %.1f" $loop $label $corner [get_property [lindex $paths 0] slack]]
    }
}

# CLOCK ARRIVALS
# Late arrival at the slow corner: the spread over the registers of each clock, and how far each
# SRAM is clocked ahead of its clock's mean register.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "clock %s registers %d latency_min_ps %.1f latency_mean_ps %.1f latency_max_ps %.1f" \
        $name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} {
            puts $report [format "sram %s lead_ps %.1f" [get_full_name $cell] \
                [expr {$mean - [get_property $pin arrival_max_rise]}]]
        }
    }
}

# ELECTRICAL
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report "electrical_violations [regexp -all {VIOLATED} $text]"

# AREA AND THRESHOLD VOLTAGES
# Utilization counts cells and macros, without taps and fill, over the L's own area (1.5 H^2).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set l_area [expr {1.5 * $height * $height}]
puts $report "cells $cells"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_l_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $report
