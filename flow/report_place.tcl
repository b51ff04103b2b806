source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 2_floorplan.sdc
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
puts $report "stage [file rootname $::env(REPORT_ODB)]"

# TIMING
# Setup at the slow corner, hold at the fast one, in ps.
puts $report [format "setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
puts $report [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
puts $report [format "hold_tns_fast_ps %.1f" [total_negative_slack -min -corner fast]]

# ONE-CYCLE LOOPS
# Each loop is its register feeding itself: the paths from the register back to its D pins, since
# the scan hops between its bits end at SI.
foreach loop $::env(LOOP_REGISTERS) {
    set registers [get_cells "${loop}*"]
    if {[llength $registers] == 0} {
        utl::error FLW 941 "No register matches the loop $loop."
    }
    foreach {corner delay label} {slow max setup fast min hold} {
        set paths [find_timing_paths -from $registers -to [get_pins "${loop}*/D"] -path_delay $delay -corner $corner]
        if {[llength $paths] == 0} {
            utl::error FLW 942 "The loop $loop has no $label path at the $corner corner."
        }
        puts $report [format "loop %s %s_%s_ps %.1f" $loop $label $corner [get_property [lindex $paths 0] slack]]
    }
}

# AREA
# Utilization counts cells and macros, without taps, over the L's own area (1.5 H^2).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set west [expr {[[$block getDieArea] xMax] / double($dbu) - $height}]
set l_area [expr {$west * $height + $height * $height / 2}]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "h_um %.3f" $height]
puts $report [format "utilization_l_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# ROUTING ESTIMATE
# A global route that is allowed to overflow. Its congestion report lists every gcell edge that is
# still short of tracks, with the shortfall.
source $::env(FASTROUTE_TCL)
set congestion_file [file rootname $::env(REPORT_FILE)]_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
set edges 0
set overflow 0
if {[file exists $congestion_file]} {
    set stream [open $congestion_file]
    while {[gets $stream text] >= 0} {
        if {[regexp {congestion:([0-9]+)} $text -> shortfall]} {
            incr edges
            incr overflow $shortfall
        }
    }
    close $stream
}
puts $report "overflow_edges $edges"
puts $report "overflow_tracks $overflow"
close $report
