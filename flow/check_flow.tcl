source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc
set block [ord::get_db_block]
set failed 0

# UNCONSTRAINED ENDPOINTS
# Every endpoint that a signal arrives at (a cell input or an output port) needs a finite slack, from
# a clock or from a maximum delay. Unloaded cell outputs are left out.
set unconstrained {}
foreach pin [sta::endpoints] {
    if {[$pin is_driver]} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} {
        lappend unconstrained [get_full_name $pin]
    }
}
if {[llength $unconstrained] > 0} {
    foreach pin [lrange $unconstrained 0 19] {
        puts "no constraint: $pin"
    }
    puts "check endpoints: FAIL ([llength $unconstrained] endpoints)"
    incr failed
} else {
    puts "check endpoints: pass ([llength [sta::endpoints]] endpoints)"
}

# MACROS
# Placed and fixed, on the placement grid, inside the core and outside the notch, clear of each other.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set height [[$block getDieArea] yMax]
set west [expr {[[$block getDieArea] xMax] - $height}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_macros 0
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "not fixed"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        lappend problems "off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMax] > $west && [$box yMin] < $height / 2} {
        lappend problems "in the notch"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    if {[llength $problems] > 0} {
        puts "$name: [join $problems {, }]"
        incr bad_macros
    }
}
if {$bad_macros > 0 || [llength $macros] == 0} {
    puts "check macros: FAIL"
    incr failed
} else {
    puts "check macros: pass ([llength $macros] macros)"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each net is one connected grid. Cells
# that are not yet legalized are left out of the grid check.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                if {$floating < 10} {
                    puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                }
                incr floating
            }
        }
    }
}
set grid_failures 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -floorplanning -net [$net getName]}]} {
            incr grid_failures
        }
    }
}
if {$floating > 0 || $grid_failures > 0} {
    puts "check supplies: FAIL ($floating pins off a supply net, $grid_failures grids broken)"
    incr failed
} else {
    puts "check supplies: pass"
}

# CONSTRAINTS THAT MATCH NOTHING
# The constraint file is read again with every object query counting its empty answers.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
if {[llength $::unmatched] > 0} {
    foreach query $::unmatched {
        puts "matches nothing: $query"
    }
    puts "check constraints: FAIL"
    incr failed
} else {
    puts "check constraints: pass"
}

if {$failed > 0} {
    puts "check flow: FAIL ($failed checks)"
    exit 1
}
puts "check flow: pass"
