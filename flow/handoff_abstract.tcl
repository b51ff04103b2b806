read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# THE L
# The die is a 2H by H box without its south-east quarter. Any other outline stops the view.
set box [$block getDieArea]
set height [$box yMax]
set expected [list 0 0 $height 0 $height [expr {$height / 2}] [$box xMax] [expr {$height / 2}] [$box xMax] $height 0 $height]
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend corners {*}$point
}
if {[$box xMax] != 2 * $height || [lsort -integer $corners] ne [lsort -integer $expected]} {
    utl::error FLW 981 "The die is not the L of a 2H by H box: $corners"
}

# ABSTRACT
# Every layer that the block uses is blocked over its whole area, so that the design above routes
# nothing across it. The tool blocks the bounding box, which would take the notch too, so each of
# those rectangles is replaced by the two that make up the L.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE).box

proc microns {value} {
    upvar dbu dbu
    format %g [expr {double($value) / $dbu}]
}
set box_rect "RECT  0 0 [microns [$box xMax]] [microns $height] ;"
set west "RECT  0 0 [microns $height] [microns $height] ;"
set north_east "RECT  [microns $height] [microns [expr {$height / 2}]] [microns [$box xMax]] [microns $height] ;"

set input [open $::env(VIEW_FILE).box]
set output [open $::env(VIEW_FILE) w]
set replaced 0
while {[gets $input line] >= 0} {
    if {[string trim $line] eq $box_rect} {
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        puts $output "$indent$west"
        puts $output "$indent$north_east"
        incr replaced
    } else {
        puts $output $line
    }
}
close $input
close $output
file delete $::env(VIEW_FILE).box
if {$replaced == 0} {
    utl::error FLW 982 "The abstract has no obstruction over the bounding box to replace."
}
puts "Abstract: $replaced layers blocked over the L"
