read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# THE L
# The die is a box H tall without its south-east notch, which is H wide and H/2 tall. The west arm
# is W wide, with 0 < W <= H, and the inner corner stands at x = W. Any other outline stops the view.
set box [$block getDieArea]
set height [$box yMax]
set width [$box xMax]
set half [expr {$height / 2}]
set west_arm [expr {$width - $height}]
set expected [lsort [list [list 0 0] [list $west_arm 0] [list $west_arm $half] \
    [list $width $half] [list $width $height] [list 0 $height]]]
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend corners $point
}
if {$west_arm <= 0 || $west_arm > $height || [lsort $corners] ne $expected} {
    utl::error FLW 981 "The die is not an L with an H by H/2 notch and a west arm 0 to H wide: [concat {*}$corners]"
}
set l_shape [list [list 0 0 $west_arm $height] [list $west_arm $half $width $height]]
set outline [list \
    [list 0 0 $west_arm 0] [list $west_arm 0 $west_arm $half] [list $west_arm $half $width $half] \
    [list $width $half $width $height] [list 0 $height $width $height] [list 0 0 0 $height]]

# PIN ACCESS
# The router outside takes the obstruction for wide metal, which needs 72 nm on M4 to M7, and a
# wire on a pin that the obstruction covers breaks that spacing. Each signal pin therefore gets a
# channel on its layer, from the pin to the nearest edge and one wide-metal spacing wider than the
# pin on each side. The pins on the notch edges stand 0.1 um back from the edge, so their channels
# also open that gap.
set channels {}
set setback_pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set nearest {}
            foreach edge $outline {
                lassign $edge ex0 ey0 ex1 ey1
                if {$ex0 == $ex1 && $y0 >= $ey0 && $y1 <= $ey1 && $ex0 >= $x1} {
                    set gap [expr {$ex0 - $x1}]
                    set channel [list $x0 $y0 $ex0 $y1 y]
                } elseif {$ex0 == $ex1 && $y0 >= $ey0 && $y1 <= $ey1 && $ex0 <= $x0} {
                    set gap [expr {$x0 - $ex0}]
                    set channel [list $ex0 $y0 $x1 $y1 y]
                } elseif {$ey0 == $ey1 && $x0 >= $ex0 && $x1 <= $ex1 && $ey0 >= $y1} {
                    set gap [expr {$ey0 - $y1}]
                    set channel [list $x0 $y0 $x1 $ey0 x]
                } elseif {$ey0 == $ey1 && $x0 >= $ex0 && $x1 <= $ex1 && $ey0 <= $y0} {
                    set gap [expr {$y0 - $ey0}]
                    set channel [list $x0 $ey0 $x1 $y1 x]
                } else {
                    continue
                }
                if {$nearest eq "" || $gap < [lindex $nearest 0]} {
                    set nearest [list $gap $channel]
                }
            }
            if {$nearest eq "" || [lindex $nearest 0] > $dbu} {
                utl::error FLW 983 "Pin [$term getName] lies more than 1 um inside the L."
            }
            lassign $nearest gap channel
            if {$gap > 0} {
                incr setback_pins
            }
            set layer [$shape getTechLayer]
            set spacing [$layer getSpacing $height $height]
            lassign $channel cx0 cy0 cx1 cy1 across
            if {$across eq "y"} {
                set channel [list $cx0 [expr {$cy0 - $spacing}] $cx1 [expr {$cy1 + $spacing}]]
            } else {
                set channel [list [expr {$cx0 - $spacing}] $cy0 [expr {$cx1 + $spacing}] $cy1]
            }
            dict lappend channels [$layer getName] $channel
        }
    }
}

proc subtract {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend pieces $rect
            continue
        }
        set ix0 [expr {max($x0, $hx0)}]
        set ix1 [expr {min($x1, $hx1)}]
        set iy0 [expr {max($y0, $hy0)}]
        set iy1 [expr {min($y1, $hy1)}]
        foreach piece [list [list $x0 $y0 $ix0 $y1] [list $ix1 $y0 $x1 $y1] \
                            [list $ix0 $y0 $ix1 $iy0] [list $ix0 $iy1 $ix1 $y1]] {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
                lappend pieces $piece
            }
        }
    }
    return $pieces
}

proc rect_line {indent rect} {
    upvar dbu dbu
    set microns {}
    foreach value $rect {
        lappend microns [format %g [expr {double($value) / $dbu}]]
    }
    return "$indent RECT  [join $microns] ;"
}

# ABSTRACT
# Every layer that the block uses is blocked over its whole area, so that the design above routes
# nothing across it. The tool blocks the bounding box, which would take the notch too, so each of
# those rectangles is replaced by the two that make up the L, less the pin channels.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE).box
set input [open $::env(VIEW_FILE).box]
set lines [split [string trimright [read $input] \n] \n]
close $input
file delete $::env(VIEW_FILE).box

set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
    utl::error FLW 982 "The abstract has no obstructions to replace."
}
set box_line [rect_line "    " [list 0 0 $width $height]]
set blocked {}
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        lappend blocked $layer
    } elseif {[string trim $line] ne [string trim $box_line]} {
        utl::error FLW 984 "The abstract blocks more than the bounding box: $line"
    }
}

# SUPPLY ACCESS
# The routing layer above the supply straps stays open. The block draws nothing on it, and the chip
# feeds every strap along its length from its own straps there, through vias onto the pins.
set open_layers {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set cut [[$shape getTechLayer] getUpperLayer]
            if {$cut ne "NULL" && [$cut getUpperLayer] ne "NULL"} {
                lappend open_layers [[$cut getUpperLayer] getName]
            }
        }
    }
}
set open_layers [lsort -unique $open_layers]
foreach layer $open_layers {
    set blocked [lsearch -all -inline -not -exact $blocked $layer]
}

set obstructions [list "  OBS"]
foreach layer $blocked {
    set rects $l_shape
    if {[dict exists $channels $layer]} {
        foreach channel [dict get $channels $layer] {
            set rects [subtract $rects $channel]
        }
    }
    lappend obstructions "    LAYER $layer ;"
    foreach rect $rects {
        lappend obstructions [rect_line "    " $rect]
    }
}

# The L itself goes on the overlap layer, so the placer of the design above can put the converter
# into the notch. It comes last, because OpenROAD, when it reads the abstract without that layer,
# drops every obstruction of the macro if the first one is on an unknown layer.
lappend obstructions "    LAYER OVERLAP ;"
foreach rect $l_shape {
    lappend obstructions [rect_line "    " $rect]
}

# The block may also stand mirrored about the x axis (FS), which keeps its I/Q pins west.
set size [lsearch -regexp $lines {^  SIZE }]
if {$size < 0 || $size > $start} {
    utl::error FLW 986 "The abstract has no SIZE line ahead of its obstructions."
}
set lines [linsert $lines [expr {$size + 1}] "  SYMMETRY X ;"]
incr start
incr end

set output [open $::env(VIEW_FILE) w]
puts $output [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstructions [lrange $lines $end end]] \n]
close $output
puts "Abstract: [llength $blocked] layers blocked over the L, [join $open_layers ", "] open above the supply pins, [llength [concat {*}[dict values $channels]]] pin channels, $setback_pins of them through a gap"
