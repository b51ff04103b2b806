set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set lead $::env(SRAM_CLOCK_LEAD)
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own at its clock pin, fed from the leaf net of the nearest
# register that no clock gate stops, because a closed gate would stop the memory. The feed moves
# up the tree one level at a time until the SRAM is clocked at least SRAM_CLOCK_LEAD ahead of the
# mean register at the slow corner.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Nets of the free-running tree: from the root through buffers only.
proc free_tree {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# SRAMS BEHIND CLOCK GATES
# The tree builder gives the output of a clock gate that clocks one SRAM a buffer of its own, which
# delays the SRAM against the registers that drive its inputs. Where SRAM_CLOCK_GATE names a cell,
# the SRAM goes back on the gate's output, the buffer is removed, and the gate becomes that cell, so
# that it drives the SRAM's clock pin itself.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set gates {}
foreach inst [$block getInsts] {
    if {[info exists ::env(SRAM_CLOCK_GATE)] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [loads_of $gated]] != 1} {
        continue
    }
    set buffer [[lindex [loads_of $gated] 0] getInst]
    if {![is_buffer $buffer]} {
        continue
    }
    set buffered [[$buffer findITerm Y] getNet]
    set sinks [loads_of $buffered]
    if {[llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        continue
    }
    set sram_pin [lindex $sinks 0]
    puts "SRAM clocks: [[$sram_pin getInst] getName] on [$gate getName]'s output, without [$buffer getName]"
    $sram_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
    $sram_pin connect $gated
    $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
}
estimate_parasitics -placement

# The registers' mean arrival and the leaf nets, taken before any SRAM joins the tree.
set clock_name [lindex $::sram_clock_pins 0 1]
set total 0.0
set count 0
foreach clock_pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
    incr count
}
set target [expr {$total / $count - $lead}]
set register_pins {}
foreach net [free_tree [$block findNet $clock_name]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend register_pins $iterm
        }
    }
}

set index 0
foreach entry $::sram_clock_pins {
    lassign $entry sram_pin clock_name
    set sram_name [[$sram_pin getInst] getName]
    lassign [pin_center $sram_pin] x y

    # The leaf net of the free-running register nearest to the SRAM's clock pin.
    set feed ""
    set nearest inf
    foreach iterm $register_pins {
        lassign [pin_center $iterm] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set feed [$iterm getNet]
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_net_$index"]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $sram_pin connect $net
    set buffer_input [$buffer findITerm A]
    $buffer_input connect $feed

    # Up the tree until the SRAM is early enough.
    while {1} {
        estimate_parasitics -placement
        set arrival [get_property [sta::db_to_sta_pin $sram_pin] arrival_max_rise]
        set driver [driver_of $feed]
        if {$arrival <= $target || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set feed [[[$driver getInst] findITerm A] getNet]
        $buffer_input disconnect
        $buffer_input connect $feed
    }
    puts [format "SRAM clocks: %s fed from %s, %.1f ps against a target of %.1f ps" \
        $sram_name [$feed getName] $arrival $target]
    incr index
}

# PORT BUDGETS
# Budgets count from the mean register arrival, which the tree has only now set. SDC_FILE is gone
# from the environment of this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
