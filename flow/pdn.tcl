# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAPS AT THE NOTCH
# In a narrower west arm the vertical straps move with the notch, so the north arm has the same grid
# relative to the inner corner and the notch's pins keep their free tracks.
set die [[ord::get_db_block] getDieArea]
set ::arm_narrowing [expr {(2 * [$die yMax] - [$die xMax]) / double([[ord::get_db_block] getDefUnits])}]
proc vertical_offset {offset pitch} {
    if {$::arm_narrowing == 0} {
        return $offset
    }
    set shifted [expr {fmod($offset - $::arm_narrowing, $pitch)}]
    if {$shifted < 0} {
        set shifted [expr {$shifted + $pitch}]
    }
    return [format %.3f $shifted]
}

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and SRAMs, M7 to step up to the M8 and M9 mesh.
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [vertical_offset 0.300 5.4]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset [vertical_offset 2.7 10.8]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset [vertical_offset 5.4 21.6]

# Cut pitches above M6 keep the via arrays apart by the rule deck's spacing (V6 and V8).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are horizontal M4 bars. The core grid's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_256x32} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
