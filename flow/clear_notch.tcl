set block [ord::get_db_block]

# NOTCH CLEARANCE
# Global placement leaves a few cells over the notch, mostly buffers that its timing repair adds.
# No row lies there, so each is moved to the nearest core edge of the L, where detailed
# placement legalizes it with the rest.
set margin [[$block getCoreArea] xMin]
set height [[$block getDieArea] yMax]
set west [expr {[[$block getDieArea] xMax] - $height}]
set notch_x [expr {$west - $margin}]
set notch_y [expr {$height / 2 + $margin}]
set moved 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "PLACED" || [$box xMax] <= $notch_x || [$box yMin] >= $notch_y} {
        continue
    }
    set west [expr {[$box xMax] - $notch_x}]
    set north [expr {$notch_y - [$box yMin]}]
    if {$west <= $north} {
        $inst setLocation [expr {[$box xMin] - $west}] [$box yMin]
    } else {
        $inst setLocation [$box xMin] [expr {[$box yMin] + $north}]
    }
    incr moved
}
puts "Notch clearance: $moved cells moved to the edge of the L"

source [file join [file dirname [info script]] write_placed.tcl]
