read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set dump [open $::env(PICTURE_DUMP) w]

proc microns {box} {
    upvar dbu dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $dbu}]
    }
}

# OUTLINE
set corners [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$corners size]} {incr i} {
    set corner [$corners get $i]
    lappend outline [format %.3f [expr {double([$corner getX]) / $dbu}]] \
        [format %.3f [expr {double([$corner getY]) / $dbu}]]
}
puts $dump "outline $outline"

# CELLS AND SRAMS
# Fill, decaps, taps and end caps carry no logic and are left out.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set kind [expr {[$master isBlock] ? "sram" : "cell"}]
    puts $dump "$kind [$inst getName] [microns [$inst getBBox]]"
    incr cells
}

# PINS
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $dump "pin [$bterm getName] [microns $box]"
        }
    }
    incr pins
}
close $dump

if {$cells == 0 || $pins == 0} {
    utl::error FLW 991 "$::env(PICTURE_DEF) gives $cells cells and $pins pins."
}
puts "Picture data: $cells cells and SRAMs, $pins pins."
