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
    extracted {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(REPORT_SPEF)
        }
    }
    default {
        utl::error FLW 961 "REPORT_PARASITICS is $::env(REPORT_PARASITICS), not placement, global_routing, spef or extracted."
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
# Paths end at the D pins, since the scan hops between a loop's bits end at SI.
foreach loop $::env(LOOP_REGISTERS) {
    set registers [get_cells "${loop}*"]
    if {[llength $registers] == 0} {
        utl::error FLW 962 "No register matches the loop $loop."
    }
    foreach {corner delay label} {slow max setup fast min hold} {
        set paths [find_timing_paths -from $registers -to [get_pins "${loop}*/D"] -path_delay $delay -corner $corner]
        if {[llength $paths] == 0} {
            utl::error FLW 963 "The loop $loop has no $label path at the $corner corner."
        }
        puts $report [format "loop %s %s_%s_ps %.1f" $loop $label $corner [get_property [lindex $paths 0] slack]]
    }
}

# CLOCK ARRIVALS
# Late arrival at the slow corner, which is the insertion delay from the clock port: its spread over
# every sink of each clock, SRAM clock pins included, then over the registers alone, and how far each
# SRAM is clocked ahead of its clock's mean register.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        lappend sinks $arrival
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals $arrival
        }
    }
    set low [tcl::mathfunc::min {*}$sinks]
    set high [tcl::mathfunc::max {*}$sinks]
    puts $report [format "clock %s sinks %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
        $name [llength $sinks] $low $high [expr {$high - $low}]]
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

# TREE ROOTS
# The root of a tree is where it first branches: the end of the chain of single buffers from the
# clock port. It should lie near the L's centroid, (5H/6, 7H/12) when the west arm is H wide.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set west [expr {[[$block getDieArea] xMax] / double($dbu) - $height}]
set l_area [expr {$west * $height + $height * $height / 2}]
set centroid_x [expr {($west * $height * $west / 2 + $height * $height / 2 * ($west + $height / 2)) / $l_area}]
set centroid_y [expr {($west * $height * $height / 2 + $height * $height / 2 * 3 * $height / 4) / $l_area}]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 964 "The clock $name has no port of that name."
    }
    set net [$port getNet]
    set root_x [expr {[lindex [$port getFirstPinLocation] 1] / double($dbu)}]
    set root_y [expr {[lindex [$port getFirstPinLocation] 2] / double($dbu)}]
    set root "port"
    while {1} {
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads $pin
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        set inputs 0
        foreach term [[$inst getMaster] getMTerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        if {$inputs != 1 || [$inst isBlock]} {
            break
        }
        set root [$inst getName]
        set location [$inst getLocation]
        set root_x [expr {[lindex $location 0] / double($dbu)}]
        set root_y [expr {[lindex $location 1] / double($dbu)}]
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    puts $report [format "clock %s root %s x_um %.1f y_um %.1f centroid_distance_um %.1f" $name $root \
        $root_x $root_y [expr {hypot($root_x - $centroid_x, $root_y - $centroid_y)}]]
}

# ELECTRICAL
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $report "electrical_violations [regexp -all {VIOLATED} $text]"

# AREA AND THRESHOLD VOLTAGES
# Utilization counts cells and macros, without taps and fill, over the L's own area.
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

puts $report "cells $cells"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_l_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $report
