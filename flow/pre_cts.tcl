set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers.
# Their clock pins leave the clock net while the tree is built, and post_cts.tcl hangs them on the
# register tree. SRAM_CLOCK_LIFTED can narrow this to some SRAM masters, so that an SRAM behind a
# clock gate stays on the gate's output.
set lifted [expr {[info exists ::env(SRAM_CLOCK_LIFTED)] ? $::env(SRAM_CLOCK_LIFTED) : "*"}]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $lifted [$master getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 951 "[$inst getName] has no clock pin on a net."
    }
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "SRAM clocks: [llength $::sram_clock_pins] clock pins taken off the tree"

# TREE WIRES
# The tree is routed on the middle layers, so it is estimated with M5's values rather than the
# platform's clock wire, which is three times as resistive.
set_wire_rc -clock -layer M5
