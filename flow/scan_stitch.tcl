set block [ord::get_db_block]

# FIRST PLACEMENT
# All pins are fixed, so the flow skips its placement without pins. The chains need locations, so
# this step places the cells once, without timing.
set placed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -density [place_density_with_lb_addon]
}

# FLOPS BY CLOCK
set axi_chains $::env(SCAN_AXI_CHAINS)
set chain_count [llength [get_ports {scan_in[*]}]]
set clock_of [dict create]
foreach clock [get_clocks *] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $clock_of $name]} {
            utl::error FLW 931 "$name is clocked by both [dict get $clock_of $name] and [get_name $clock]."
        }
        dict set clock_of $name [get_name $clock]
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $clock_of [$inst getName]]} {
        utl::error FLW 932 "[$inst getName] has no clock."
    }
}

# CHAIN ENDS
# A flop whose D comes, through buffers at most, from a flop of the other clock or from a port is
# the first stage of a synchronizer or an input register. It may not end a chain, because scan_out
# would then follow a signal that is asynchronous to the chain's clock.
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return $driver
        }
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
            return logic
        }
        set net [[$driver findITerm A] getNet]
    }
    return none
}
set chain_end_allowed [dict create]
foreach {name clock} $clock_of {
    set source [data_source [$block findInst $name]]
    if {$source eq "port"} {
        dict set chain_end_allowed $name 0
    } elseif {$source ni {none logic} && [dict get $clock_of [$source getName]] ne $clock} {
        dict set chain_end_allowed $name 0
    } else {
        dict set chain_end_allowed $name 1
    }
}

# ORDER BY LOCATION
# Each chain takes two bands of equal flop count: east along the lower band, back west along the
# upper one, so that both of its ends lie near the scan pins on the west edge.
proc stitch_order {flops chains} {
    upvar block block
    set located {}
    foreach name $flops {
        set box [[$block findInst $name] getBBox]
        lappend located [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set located [lsort -integer -index 2 $located]
    set total [llength $located]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set middle [expr {($first + $last + 1) / 2}]
        set lower [lsort -integer -increasing -index 1 [lrange $located $first [expr {$middle - 1}]]]
        set upper [lsort -integer -decreasing -index 1 [lrange $located $middle $last]]
        lappend orders [lmap flop [concat $lower $upper] {lindex $flop 0}]
    }
    return $orders
}

set core_flops {}
set axi_flops {}
foreach {name clock} $clock_of {
    if {$clock eq "axi_clk"} {
        lappend axi_flops $name
    } else {
        lappend core_flops $name
    }
}
set core_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    if {$index ni $axi_chains} {
        lappend core_chains $index
    }
}
set orders [dict create]
foreach index $core_chains order [stitch_order $core_flops [llength $core_chains]] {
    dict set orders $index $order
}
foreach index $axi_chains order [stitch_order $axi_flops [llength $axi_chains]] {
    dict set orders $index $order
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach index [lsort -integer [dict keys $orders]] {
    set order [dict get $orders $index]

    # move the last flop that may end a chain to the end
    for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
        if {[dict get $chain_end_allowed [lindex $order $at]]} {
            break
        }
    }
    if {$at < 0} {
        utl::error FLW 933 "Chain $index has no flop that may end it."
    }
    set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}__scan_qn"]
            $output connect $net
        }
    }

    # scan_out is tied low in the RTL until now, so its tie cell goes
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }

    puts $report "chain $index clock [dict get $clock_of [lindex $order 0]] length [llength $order] first [lindex $order 0] last [lindex $order end]"
}
close $report
puts "Scan: [dict size $clock_of] flops in [dict size $orders] chains"
