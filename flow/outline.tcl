# AREA OF THE NETLIST
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # Every flop becomes its scan twin after the floorplan, so its growth counts now.
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin]} {
        set twin_master [$db findMaster $twin]
        set growth [expr {double([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $growth}]
        incr flop_count
    }
}

# SIZE OF THE L
# The L covers three quarters of its 2H by H box, so 1.5 H^2 = area / utilization.
# H is a whole number of double rows (0.54 um), so both H and H/2 fall on the row and site grids.
set total_area [expr {$cell_area + $scan_growth + $macro_area}]
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set grid 0.54
set height [format %.3f [expr {$grid * ceil(sqrt($total_area / (1.5 * $utilization)) / $grid)}]]

# The outline was fixed at RTL freeze. A netlist that no longer fits it at the utilization must not
# move it silently.
if {[info exists ::env(OUTLINE_HEIGHT)] && $::env(OUTLINE_HEIGHT) ne ""} {
    if {$::env(OUTLINE_HEIGHT) != $height && !([info exists ::env(OUTLINE_WEST_ARM)] && $::env(OUTLINE_WEST_ARM) ne "")} {
        utl::warn FLW 966 "The netlist gives H = $height um at $::env(OUTLINE_UTILIZATION)%, the frozen outline has $::env(OUTLINE_HEIGHT) um."
    }
    set height [format %.3f $::env(OUTLINE_HEIGHT)]
}
set half [format %.3f [expr {$height / 2}]]

# WEST ARM
# The notch is H wide and H/2 tall. A derivative keeps it and narrows only the west arm, in steps of
# 0.432 um counted from H: whole sites and whole M4 and M5 tracks, so the notch's pins keep their
# offsets on the grids. Its narrowest arm holds the netlist at the utilization, and a frozen arm that
# no longer does is reported.
set west $height
if {[info exists ::env(OUTLINE_WEST_ARM)] && $::env(OUTLINE_WEST_ARM) ne ""} {
    set step 0.432
    set narrowest [expr {($total_area / $utilization - $height * $height / 2) / $height}]
    set fitted [format %.3f [expr {$height - $step * floor(($height - $narrowest) / $step + 1e-9)}]]
    if {$::env(OUTLINE_WEST_ARM) != $fitted} {
        utl::warn FLW 967 "The netlist gives a west arm of $fitted um at $::env(OUTLINE_UTILIZATION)%, the frozen outline has $::env(OUTLINE_WEST_ARM) um."
    }
    set west [format %.3f $::env(OUTLINE_WEST_ARM)]
}
set width [format %.3f [expr {$west + $height}]]
set l_area [expr {$west * $height + $height * $height / 2}]
set margin $::env(OUTLINE_MARGIN)
set inner_x [format %.3f [expr {$west - $margin}]]
set inner_y [format %.3f [expr {$half + $margin}]]
set east [format %.3f [expr {$width - $margin}]]
set north [format %.3f [expr {$height - $margin}]]

set ::env(DIE_AREA) [list 0 0 $west 0 $west $half $width $half $width $height 0 $height]
set ::env(CORE_AREA) [list $margin $margin $inner_x $margin $inner_x $inner_y $east $inner_y $east $north $margin $north]

# REPORT
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "flops %d" $flop_count]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "l_area_um2 %.1f" $l_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $total_area / $l_area}]]
puts $report [format "h_um %.3f" $height]
puts $report [format "west_arm_um %.3f" $west]
puts $report "die_area $::env(DIE_AREA)"
puts $report "core_area $::env(CORE_AREA)"
close $report
puts "Outline: H = $height um, west arm $west um, for [format %.0f $total_area] um2 at $::env(OUTLINE_UTILIZATION)% of the L"
