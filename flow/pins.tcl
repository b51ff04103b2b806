set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set half [expr {$height / 2}]
set west [expr {([[$block getDieArea] xMax] - [[$block getDieArea] yMax]) / double($dbu)}]
set scale [expr {double([[$block getDieArea] xMax]) / (2 * [[$block getDieArea] yMax])}]

# Pins reach 0.4 um into the die, which covers the layer's minimum area, and keep two tracks clear
# of supply straps on their own layer that come within 10 um of the edge. The core's straps end 1.08 um
# inside it, those over the SRAM row up to 5.3 um.
set pin_length 0.4
set strap_clearance 2
set strap_reach 10.0

# The router takes the notch of a polygon die as an obstruction and marks a pin that touches it, so
# pins on the two notch edges stand back from them by more than the end-of-line keep-out.
set notch_clearance 0.1

# Spreads one group of ports evenly over a stretch of an edge, one per free track. The edge is a
# line at x (axis y) or at y (axis x), inward is the sign towards the inside of the die, and the
# pins stand back from the edge by setback.
proc place_group {ports layer_name axis edge inward low high {setback 0}} {
    upvar block block tech tech dbu dbu pin_length pin_length strap_clearance strap_clearance strap_reach strap_reach
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set pitch [$layer getPitch]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]

    # Supply straps on the same layer that come within strap_reach of the edge. A short strap further
    # in, which the grid leaves beside an SRAM's halo, takes no track.
    set clearance [expr {$strap_clearance * $pitch}]
    set band [lsort -integer [list [expr {round($edge * $dbu)}] [expr {round(($edge + $inward * $strap_reach) * $dbu)}]]]
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                set reach [expr {$axis eq "x" ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
                if {[lindex $reach 1] < [lindex $band 0] || [lindex $reach 0] > [lindex $band 1]} {
                    continue
                }
                if {$axis eq "x"} {
                    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                } else {
                    lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                }
            }
        }
    }

    set free {}
    foreach track $tracks {
        if {$track < $low * $dbu || $track > $high * $dbu} {
            continue
        }
        set open 1
        foreach span $blocked {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set open 0
                break
            }
        }
        if {$open} {
            lappend free $track
        }
    }

    set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
    set count [llength $names]
    if {[llength $free] < $count} {
        utl::error FLW 921 "Only [llength $free] free $layer_name tracks for $count pins between $low and $high um."
    }

    set width [expr {[$layer getWidth] / double($dbu)}]
    set depth [expr {$edge + $inward * ($setback + $pin_length / 2)}]
    set spread [expr {$count > 1 ? ([llength $free] - 1) / double($count - 1) : 0}]
    for {set i 0} {$i < $count} {incr i} {
        set name [lindex $names $i]
        set along [expr {[lindex $free [expr {round($i * $spread)}]] / double($dbu)}]
        if {$axis eq "x"} {
            place_pin -pin_name $name -layer $layer_name -location [list $along $depth] -pin_size [list $width $pin_length]
        } else {
            place_pin -pin_name $name -layer $layer_name -location [list $depth $along] -pin_size [list $pin_length $width]
        }
    }
}

# WEST EDGE
# I/Q in the lower half, next to the CORDIC. Scan in the upper half.
place_group [get_ports {iq_*}] M4 y 0 1 [expr {0.05 * $height}] [expr {0.45 * $height}]
place_group [get_ports {scan_*}] M4 y 0 1 [expr {0.55 * $height}] [expr {0.95 * $height}]

# NORTH EDGE
# AXI4-Lite over the register corner in the north-west, over a stretch that scales with the box. The
# core clock and reset sit above the inner corner of the L.
place_group [get_ports {s_axi_* irq axi_clk axi_rst_n}] M5 x $height -1 [expr {0.02 * $height * $scale}] [expr {0.40 * $height * $scale}]
place_group [get_ports {clk rst_n}] M5 x $height -1 [expr {$west - 1.0}] [expr {$west + 1.0}]

# NOTCH EDGES
# Command on the edge that faces east into the notch, sense on the edge that faces south, each at the
# same place relative to the notch in every outline.
place_group [get_ports {cmd_*}] M4 y $west -1 [expr {0.05 * $height}] [expr {0.45 * $height}] $notch_clearance
place_group [get_ports {sense_*}] M5 x $half 1 [expr {$west + 0.10 * $height}] [expr {$west + 0.90 * $height}] $notch_clearance

# Every port must have a place now, or the pin placer would pick one on its own.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 922 "Port [$bterm getName] has no pin."
    }
}
