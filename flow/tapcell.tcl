set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set height [$die yMax]

# NOTCH KEEP-OUT
# The converter sits in the notch. The die polygon already leaves it without rows. A hard placement
# blockage and an obstruction on every routing layer also keep repair cells and wires out of it.
set west [expr {[$die xMax] - $height}]
set notch [list $west [$die yMin] [$die xMax] [expr {$height / 2}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# TAPS
# ASAP7 needs a tap within 30 um of every cell. Rows are kept out of a halo around each macro.
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
