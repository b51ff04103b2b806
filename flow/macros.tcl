set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set height [[$block getDieArea] yMax]
set west [[$block getDieArea] xMax]
set west [expr {$west - $height}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# The SRAM pins are on M4 and must sit on its tracks.
set pin_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]

# SNAP TO THE PLACEMENT GRID
# x on the site grid, y on a row boundary that also puts the SRAM's M4 pins on tracks.
proc site_x {x} {
    upvar core core site_width site_width
    expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}
}
proc row_y_below {y} {
    upvar core core row_height row_height pin_pitch pin_pitch
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    while {$y % $pin_pitch != 0} {
        set y [expr {$y - $row_height}]
    }
    return $y
}
proc row_y_above {y} {
    upvar core core row_height row_height pin_pitch pin_pitch
    set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    while {$y % $pin_pitch != 0} {
        set y [expr {$y + $row_height}]
    }
    return $y
}

proc place_sram {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "Macro [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orientation"
}

# FIND THE SRAMS
set envelope {}
set sense {}
set table {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        fakeram_256x64 {
            if {[string match *env_ram* [$inst getName]]} {
                lappend envelope $inst
            } elseif {[string match *sense_ram* [$inst getName]]} {
                lappend sense $inst
            }
        }
        fakeram7_256x32 {
            lappend table $inst
        }
    }
}
proc by_name {a b} { string compare [$a getName] [$b getName] }
set envelope [lsort -command by_name $envelope]
set sense [lsort -command by_name $sense]
if {[llength $envelope] != 4 || [llength $sense] != 4 || [llength $table] != 1} {
    utl::error FLW 911 "Expected 4 envelope, 4 sense and 1 table SRAM, found [llength $envelope], [llength $sense] and [llength $table]."
}

# CAPTURE SRAMS ALONG THE NORTH EDGE
# Every pin edge faces a channel. The two SRAMs of a back-to-back pair stand one whole number of sites
# apart: their M4 obstructions would break the spacing rule if that left a sliver under 50 nm.
set capture_master [[lindex $envelope 0] getMaster]
set capture_width [$capture_master getWidth]
set sliver [expr {round(0.05 * $dbu)}]
set step [expr {(($capture_width + $sliver + $site_width - 1) / $site_width) * $site_width}]
set pair_width [expr {2 * $step}]
set capture_y [row_y_below [expr {[$core yMax] - [$capture_master getHeight]}]]
set srams [concat $envelope $sense]
set row [expr {[info exists ::env(SRAM_ROW)] ? $::env(SRAM_ROW) : "pairs"}]
set channels {}

if {$row eq "pairs"} {
    # Back-to-back pairs, the west SRAM of each with its pins west (R0) and the east one mirrored (MY),
    # centred on the core with MACRO_CHANNEL between pairs. In the full L the middle channel lies on
    # x = H, under the clock pin.
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set pair_left [list \
        [expr {$centre - $channel / 2 - 2 * $pair_width - $channel}] \
        [expr {$centre - $channel / 2 - $pair_width}] \
        [expr {$centre + $channel / 2}] \
        [expr {$centre + $channel / 2 + $pair_width + $channel}]]
    foreach left $pair_left index {0 2 4 6} {
        set x [site_x $left]
        place_sram [lindex $srams $index] $x $capture_y R0
        place_sram [lindex $srams [expr {$index + 1}]] [expr {$x + $step}] $capture_y MY
    }
    foreach left [lrange $pair_left 1 end] {
        lappend channels [expr {[site_x $left] - $channel}] [site_x $left]
    }
} elseif {$row eq "facing"} {
    # Pairs facing each other across four equal channels. The outer SRAMs back onto the core edges
    # with their pins inward, and the six between them stand back to back.
    set free [expr {[$core xMax] - [$core xMin] - 2 * $capture_width - 3 * ($step + $capture_width)}]
    set gap [expr {$free / 4}]
    set east [expr {[$core xMin] + (([$core xMax] - $capture_width - [$core xMin]) / $site_width) * $site_width}]
    set lefts [list [$core xMin]]
    foreach index {1 3 5} {
        set x [site_x [expr {[$core xMin] + $capture_width + ($index + 1) / 2 * $gap + ($index - 1) / 2 * ($step + $capture_width)}]]
        lappend lefts $x [expr {$x + $step}]
    }
    lappend lefts $east
    foreach inst $srams left $lefts index {0 1 2 3 4 5 6 7} {
        place_sram $inst $left $capture_y [expr {$index % 2 ? "R0" : "MY"}]
    }
    foreach index {0 2 4 6} {
        lappend channels [expr {[lindex $lefts $index] + $capture_width}] [lindex $lefts [expr {$index + 1}]]
    }
} else {
    utl::error FLW 913 "SRAM_ROW is $row, not pairs or facing."
}

# SHAPING TABLE
# Flush with the south edge, a third of the way along the forward path, pins east towards the basis
# and polynomial that take its output.
set table [lindex $table 0]
place_sram $table [site_x [expr {round(0.35 * $west)}]] [row_y_above [$core yMin]] MY

# Every SRAM must lie in the core, outside the notch.
set srams [concat $envelope $sense [list $table]]
foreach inst $srams {
    set box [$inst getBBox]
    set in_notch [expr {[$box xMax] > $west - [$core xMin] && [$box yMin] < $height / 2 + [$core yMin]}]
    if {$in_notch || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        utl::error FLW 912 "[$inst getName] does not fit in the core; the outline is too small for the SRAM row."
    }
}

# CHANNELS
# Soft blockages keep the first placement out of the channels between facing pin edges, so their
# mouths stay open for the SRAM nets.
foreach {x1 x2} $channels {
    set blockage [odb::dbBlockage_create $block $x1 $capture_y $x2 [$core yMax]]
    $blockage setSoft
}
