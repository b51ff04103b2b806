set reading $::env(WIRE_RC_READING)
set prefix $::env(WIRE_RC_PREFIX)
set_thread_count 4

# DESIGN
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_def $::env(WIRE_RC_DEF)

# WIRE VALUES
# The configuration's parasitics file unless WIRE_RC_PARASITICS names another. The flow estimates the
# tree with M5's values from the clock tree stage on, so the comparison does the same unless
# WIRE_RC_CLOCK_LAYER is empty, which keeps the file's own clock values.
if {$::env(WIRE_RC_PARASITICS) ne ""} {
    source $::env(WIRE_RC_PARASITICS)
} else {
    source $::env(LAYER_PARASITICS_FILE)
}
if {$::env(WIRE_RC_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(WIRE_RC_CLOCK_LAYER)
}

# PARASITICS
# Clock nets take the clock wire values only once the clocks are propagated, so the estimates are made
# under a first reading of the constraints. Port budgets are then set from the mean register arrival
# of the reading itself, as the clock tree stage sets them. The estimate is written once a corner,
# and both corners' files hold the same wires.
switch $reading {
    placement -
    global_routing {
        source $::env(WIRE_RC_SDC)
        set_propagated_clock [all_clocks]
        if {$reading eq "global_routing"} {
            # The global router leaves a net alone while it has detailed wires, so these go first.
            foreach net [[ord::get_db_block] getNets] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
            source $::env(PRE_GLOBAL_ROUTE_TCL)
            global_route
        }
        estimate_parasitics -$reading -spef_file ${prefix}.spef
        file rename -force ${prefix}_slow.spef ${prefix}.spef
        file delete ${prefix}_fast.spef
    }
    extracted {
        if {![file exists $::env(WIRE_RC_SPEF)]} {
            utl::error FLW 1031 "No extraction $::env(WIRE_RC_SPEF)."
        }
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(WIRE_RC_SPEF)
        }
    }
    default {
        utl::error FLW 1032 "WIRE_RC_READING is $reading, not placement, global_routing or extracted."
    }
}
set ::clock_tree_built 1
source $::env(WIRE_RC_SDC)
set_propagated_clock [all_clocks]

# NETS
# Name, whether the driver is on a clock network, and the count of loads. A port drives its net where
# it is an input.
set nets [open ${prefix}_nets.txt w]
foreach net [get_nets *] {
    set clock 0
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set direction [get_property $pin direction]
        if {[get_property $pin is_port] ? $direction eq "input" : $direction eq "output"} {
            set clock [sta::is_clock $pin]
        } else {
            incr loads
        }
    }
    $pins finish
    puts $nets "[get_full_name $net]\t$clock\t$loads"
}
close $nets

# TIMING
# Setup at the slow corner and hold at the fast one: worst and total slack, then the worst path to
# each of the most critical endpoints with its arrival, so that a difference can be split into the
# launch side and the capture side.
set timing [open ${prefix}_timing.txt w]
foreach {check delay corner} {setup max slow hold min fast} {
    puts $timing [format "%s_worst\t%.3f" $check [worst_slack -$delay -corner $corner]]
    puts $timing [format "%s_total\t%.3f" $check [total_negative_slack -$delay -corner $corner]]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count $::env(WIRE_RC_PATHS) \
        -endpoint_path_count 1 -sort_by_slack] {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts $timing [format "%s\t%s\t%s\t%.3f\t%.3f" $check [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] [get_property $path slack] $arrival]
    }
}
close $timing
puts [format "wire rc: %s worst setup %.2f ps, worst hold %.2f ps" [file tail $prefix] [worst_slack -max -corner slow] \
    [worst_slack -min -corner fast]]

# ESTIMATED LENGTH
# With one unit of capacitance a micron, the placement estimate of each net is its length in microns,
# and its resistance less that length is what the estimate adds at the pins. A second estimate with
# two units on clock wires shows which nets the estimate gives the clock values.
if {$reading eq "placement"} {
    foreach {name clock} {length 1 clock_length 2} {
        set_wire_rc -signal -resistance 1 -capacitance 1
        set_wire_rc -clock -resistance 1 -capacitance $clock
        estimate_parasitics -placement -spef_file ${prefix}_$name.spef
        file rename -force ${prefix}_${name}_slow.spef ${prefix}_$name.spef
        file delete ${prefix}_${name}_fast.spef
    }
}
