# Density of the forward path below the north SRAM row, and of the band between that row and the notch.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DENSITY_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set height [expr {[$die yMax] / $dbu}]
set west [expr {[$die xMax] / $dbu - $height}]

# NORTH SRAM ROW
set row_bottom $height
set row_top 0.0
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_capture* [$inst getName]]} {
        set box [$inst getBBox]
        set row_bottom [expr {min($row_bottom, [$box yMin] / $dbu)}]
        set row_top [expr {max($row_top, [$box yMax] / $dbu)}]
        lappend spans [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    }
}
puts [format "north SRAM row from y = %.2f um" $row_bottom]

# REGIONS
# Logic cells count by their centre; taps and fill are left out.
set regions [list \
    "forward path" 0 0 $west $row_bottom \
    "band at the inner corner" $west [expr {$height / 2}] [expr {$west + $height}] $row_bottom]

# Each gap between neighbouring capture SRAMs of the row, at least 1 um wide, is a channel.
set east_of_previous ""
foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {$east_of_previous ne "" && $x0 - $east_of_previous >= 1.0} {
        lappend regions [format "channel %.2f-%.2f" $east_of_previous $x0] $east_of_previous $row_bottom $x0 $row_top
    }
    set east_of_previous $x1
}
foreach {name x0 y0 x1 y1} $regions {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cells [expr {$cells + $area}]
        }
    }
    set free [expr {($x1 - $x0) * ($y1 - $y0) - $macros}]
    puts [format "%s: %.1f x %.1f um, logic cells %.1f um2, SRAM %.1f um2, density %.1f%%" \
        $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cells $macros [expr {100.0 * $cells / $free}]]
}
