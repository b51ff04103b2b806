source $::env(SCRIPTS_DIR)/load.tcl
load_design release.odb release.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    expr {$value / double([$::block getDefUnits])}
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAMS
set srams {}
set captures {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend srams $inst
        if {[[$inst getMaster] getName] eq $::env(ECO1_GATED_SRAM)} {
            lappend captures $inst
        }
    }
}
if {[llength $captures] == 0} {
    utl::error FLW 1001 "No SRAM of $::env(ECO1_GATED_SRAM) found."
}

# TIMING FIGURES
# Setup and hold at each corner, the worst hold at the SRAMs' inputs, and how far each gated SRAM
# is clocked ahead of the mean register: late arrivals at the slow corner, early ones at the fast.
proc timing_figures {stage} {
    foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
        set inputs {}
        foreach sram $::srams {
            foreach iterm [$sram getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
                    lappend inputs [sta::db_to_sta_pin $iterm]
                }
            }
        }
        set sram_hold inf
        set sram_pin ""
        foreach path [find_timing_paths -to $inputs -path_delay min -corner $corner] {
            if {[get_property $path slack] < $sram_hold} {
                set sram_hold [get_property $path slack]
                set sram_pin [get_full_name [get_property $path endpoint]]
            }
        }
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "ECO1: %s, %s corner: setup %.1f ps, hold %.1f ps, hold at SRAM inputs %.1f ps (%s)" \
            $stage $corner $setup $hold $sram_hold $sram_pin]
        dict set ::figures $stage $corner [list $setup $hold $sram_hold]

        set total 0.0
        set count 0
        foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
            if {![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
                set total [expr {$total + [get_property $pin $property]}]
                incr count
            }
        }
        set mean [expr {$total / $count}]
        set leads {}
        foreach sram $::captures {
            set arrival [get_property [sta::db_to_sta_pin [$sram findITerm clk]] $property]
            lappend leads [format "%s %.1f" [$sram getName] [expr {$mean - $arrival}]]
        }
        puts [format "ECO1: %s, %s corner: mean register clock %.1f ps, SRAM clock lead (ps): %s" \
            $stage $corner $mean [join $leads ", "]]
    }
}

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/release_$corner.spef
}
timing_figures release

# START PLACEMENT
# Every start cell keeps its place. Only the cells that the edit removes may be missing at the end.
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set removed {}
set added {}

# ROW OCCUPANCY
# Cells by row, each marked as fill or not. A new cell may take empty sites and the place of fill.
set fill_masters $::env(FILL_CELLS)
set occupancy {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] getName] in $fill_masters ? "fill" : "cell"}]
    dict lappend occupancy [$box yMin] [list [$box xMin] [$box xMax] $inst $kind]
}

proc occupied {y} {
    if {[dict exists $::occupancy $y]} {
        return [dict get $::occupancy $y]
    }
    return {}
}

# Sites free or filled on either side of a cell, up to the next cell or the end of its row.
proc free_sites_beside {inst} {
    set box [$inst getBBox]
    set left_end 0
    set right_end 0
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
            set left_end [$row_box xMin]
            set right_end [$row_box xMax]
            set site [[$row getSite] getWidth]
        }
    }
    foreach cell [occupied [$box yMin]] {
        lassign $cell left right other kind
        if {$kind eq "fill" || $other eq $inst} {
            continue
        }
        if {$right <= [$box xMin]} {
            set left_end [expr {max($left_end, $right)}]
        } elseif {$left >= [$box xMax]} {
            set right_end [expr {min($right_end, $left)}]
        }
    }
    list [expr {([$box xMin] - $left_end) / $site}] [expr {($right_end - [$box xMax]) / $site}]
}

# The legal place nearest to a point (x, y) for a master's pin, within radius, on empty or filled
# sites, with the cells of ignored out of the way. With cover {y left right} the place must take in
# that span of that row.
proc free_place {master pin x y radius ignored {cover {}}} {
    set width [$master getWidth]
    set pin_box [[$master findMTerm $pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    set best_distance inf
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        set height [expr {[$row_box yMax] - $row_y}]
        set orient [$row getOrient]
        set offset_y [expr {$orient eq "MX" ? $height - $pin_y : $pin_y}]
        set low [expr {max([$row_box xMin], $x - $radius - $width)}]
        set high [expr {min([$row_box xMax], $x + $radius + $width)}]
        if {$cover ne {}} {
            lassign $cover cover_y cover_left cover_right
            if {$row_y != $cover_y || [$row_box xMin] > $cover_left || [$row_box xMax] < $cover_right} {
                continue
            }
            set low [expr {max($low, $cover_right - $width)}]
            set high [expr {min($high, $cover_left + $width)}]
        } elseif {abs($row_y + $offset_y - $y) > $radius} {
            continue
        }

        set blocked {}
        foreach cell [occupied $row_y] {
            lassign $cell left right inst kind
            if {$kind ne "fill" && $inst ni $ignored && $right > $low && $left < $high} {
                lappend blocked [list $left $right]
            }
        }
        lappend blocked [list $high $high]
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set start $low
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span left right
            set first [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
            set last [expr {$origin + int(floor(double($left - $width - $origin) / $site)) * $site}]
            if {$first <= $last} {
                set place [expr {$origin + int(round(double($x - $pin_x - $origin) / $site)) * $site}]
                set place [expr {min(max($place, $first), $last)}]
                set distance [expr {abs($place + $pin_x - $x) + abs($row_y + $offset_y - $y)}]
                if {($cover ne {} || $distance <= $radius) && $distance < $best_distance} {
                    set best [list $place $row_y $orient $distance]
                    set best_distance $distance
                }
            }
            set start [expr {max($start, $right)}]
        }
    }
    return $best
}

# Takes the place found by free_place: the fill under it goes, and the new cell is placed there.
proc take_place {inst place} {
    lassign $place x y orient
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set kept {}
    set taken {}
    foreach cell [occupied $y] {
        lassign $cell left cell_right other kind
        if {$kind eq "fill" && $cell_right > $x && $left < $right} {
            lappend taken "[$other getName] ([[$other getMaster] getName])"
            dict lappend ::removed fill [$other getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $cell
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend kept [list $x $right $inst cell]
    dict set ::occupancy $y $kept
    return $taken
}

proc forget_cell {inst} {
    set y [[$inst getBBox] yMin]
    set kept {}
    foreach cell [occupied $y] {
        if {[lindex $cell 2] ne $inst} {
            lappend kept $cell
        }
    }
    dict set ::occupancy $y $kept
}

# SCAN ENABLE TREE
# Nets that carry scan_en itself, not its complement, through the buffers and inverters below the
# port, and the places of their pins before the edit.
set scan_pins {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted} {
        foreach iterm [$net getITerms] {
            lappend scan_pins [list {*}[pin_center $iterm] $net]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isBlock]} {
            continue
        }
        set cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            if {[get_property $cell is_buffer]} {
                lappend queue [list [$output getNet] $inverted]
            } elseif {[get_property $cell is_inverter]} {
                lappend queue [list [$output getNet] [expr {!$inverted}]]
            }
        }
    }
}

global_route -start_incremental
set touched {}

# CLOCK GATES
# Each gated SRAM's clock buffer gives way to a clock gate of similar drive on the same nets, named
# as synthesis of the gated wrapper names it. The gate goes over the buffer's sites if the row has
# room there, else into the nearest gap within ECO1_GATE_RADIUS_UM of the SRAM's clock pin.
set gate_master [$db findMaster $::env(ECO1_GATE_CELL)]
set radius [expr {int($::env(ECO1_GATE_RADIUS_UM) * $dbu)}]
foreach sram $captures {
    set sram_name [$sram getName]
    set clock_pin [$sram findITerm clk]
    set clock_net [$clock_pin getNet]
    set buffer NULL
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(SRAM_CLOCK_BUFFER)} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL"} {
        utl::error FLW 1002 "$sram_name is not clocked through a $::env(SRAM_CLOCK_BUFFER)."
    }
    set buffer_name [$buffer getName]
    set feed [[$buffer findITerm A] getNet]
    set enable [[$sram findITerm ce_in] getNet]
    lassign [free_sites_beside $buffer] left_sites right_sites
    lassign [pin_center $clock_pin] pin_x pin_y

    set box [$buffer getBBox]
    set cover [list [$box yMin] [$box xMin] [$box xMax]]
    set place [free_place $gate_master GCLK $pin_x $pin_y $radius [list $buffer] $cover]
    set where "over the buffer"
    if {$place eq {}} {
        set place [free_place $gate_master GCLK $pin_x $pin_y $radius [list $buffer]]
        set where "in the nearest gap"
    }
    if {$place eq {}} {
        utl::error FLW 1003 "No gap of [$gate_master getWidth] units lies within $::env(ECO1_GATE_RADIUS_UM) um of $sram_name/clk."
    }

    forget_cell $buffer
    odb::dbInst_destroy $buffer
    dict lappend removed buffer $buffer_name
    set gate_name [regsub {u_macro$} $sram_name u_clock_gate.u_icg]
    set gate [odb::dbInst_create $block $gate_master $gate_name]
    set fill_taken [take_place $gate $place]
    dict lappend added gate $gate_name
    [$gate findITerm CLK] connect $feed
    [$gate findITerm GCLK] connect $clock_net
    [$gate findITerm ENA] connect $enable

    # The test enable taps the branch of the scan_en tree with the nearest pin, so each gate adds one
    # short wire to a branch that already runs there.
    lassign [pin_center [$gate findITerm SE]] se_x se_y
    set scan_net ""
    set scan_distance inf
    foreach pin $scan_pins {
        lassign $pin x y net
        set distance [expr {abs($x - $se_x) + abs($y - $se_y)}]
        if {$distance < $scan_distance} {
            set scan_distance $distance
            set scan_net $net
        }
    }
    [$gate findITerm SE] connect $scan_net

    foreach net [list $feed $clock_net $enable $scan_net] {
        dict set touched [$net getName] 1
    }
    lassign [pin_center [$gate findITerm GCLK]] gclk_x gclk_y
    puts [format "ECO1: %s: buffer %s with %d free or filled sites left and %d right; gate %s %s at (%.3f, %.3f) %s, GCLK %.2f um from the clock pin; fill removed: %s" \
        $sram_name $buffer_name $left_sites $right_sites $gate_name $where [um [lindex $place 0]] [um [lindex $place 1]] \
        [lindex $place 2] [um [expr {abs($gclk_x - $pin_x) + abs($gclk_y - $pin_y)}]] \
        [expr {[llength $fill_taken] ? [join $fill_taken ", "] : "none"}]]
    puts [format "ECO1: %s: CLK on %s, GCLK on %s, ENA on %s, SE on %s (nearest pin %.2f um away)" \
        $gate_name [$feed getName] [$clock_net getName] [$enable getName] [$scan_net getName] [um $scan_distance]]
}

# UNUSED TIE CELLS
# Cells that drive a constant onto a net with no load and no port.
foreach inst [$block getInsts] {
    set inputs 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[$inst isBlock] || $inputs > 0 || [llength $outputs] != 1} {
        continue
    }
    set net [[lindex $outputs 0] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
    }
    dict lappend removed tie [$inst getName]
    forget_cell $inst
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

# ROUTING
# Only the nets that the edit touched lose their wires and are routed again.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_1_eco1_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set file [open $drc_report]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers > 0} {
    utl::error FLW 1004 "The router left $markers violations, listed in $drc_report."
}

# FILL AND SUPPLY
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
foreach inst [$block getInsts] {
    if {[string match ECO1_FILLER_* [$inst getName]]} {
        dict lappend added fill [$inst getName]
    }
}
global_connect
check_placement -verbose

# PLACEMENT CHECK
set moved {}
set resized {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni [concat {*}[dict values $removed]]} {
            lappend moved "$name (gone)"
        }
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
        lappend moved $name
    } elseif {[[$inst getMaster] getName] ne [lindex $place 3]} {
        lappend resized $name
    }
}
if {[llength $moved] > 0} {
    utl::error FLW 1005 "Start cells moved or went: [join [lrange $moved 0 9] {, }]"
}

# TIMING AFTER THE EDIT
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
    write_spef $::env(RESULTS_DIR)/6_1_fill_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill_$corner.spef
}
timing_figures eco

# GATE ENABLES
set enables {}
foreach name [dict get $added gate] {
    lappend enables [sta::db_to_sta_pin [[$block findInst $name] findITerm ENA]]
}
foreach corner {slow fast} delay {max min} check {setup hold} {
    set slack [get_property [lindex [find_timing_paths -to $enables -path_delay $delay -corner $corner] 0] slack]
    puts [format "ECO1: eco, %s corner: %s at the gates' enables %.1f ps" $corner $check $slack]
}
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts "ECO1: eco: [regexp -all {VIOLATED} $text] slew, load and fanout misses"

# SUMMARY
puts [format "ECO1: cells added %d (%d clock gates, %d fill), removed %d (%d clock buffers, %d tie cells, %d fill), resized %d" \
    [llength [concat {*}[dict values $added]]] [llength [dict get $added gate]] [llength [dict get $added fill]] \
    [llength [concat {*}[dict values $removed]]] [llength [dict get $removed buffer]] [llength [dict get $removed tie]] \
    [llength [dict get $removed fill]] [llength $resized]]
puts "ECO1: tie cells removed: [join [dict get $removed tie] {, }]"
puts "ECO1: nets rerouted [dict size $touched]: [join [lsort [dict keys $touched]] {, }]"

# MARGINS
# The SRAM inputs keep the release's hold margin at both corners, and every path meets setup.
set missed {}
foreach corner {slow fast} {
    lassign [dict get $figures eco $corner] setup hold sram_hold
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
        lappend missed [format "setup %.1f ps at the %s corner" $setup $corner]
    }
    if {$sram_hold < $::env(ECO_HOLD_MARGIN)} {
        lappend missed [format "hold %.1f ps at SRAM inputs at the %s corner" $sram_hold $corner]
    }
}
if {[llength $missed] > 0} {
    utl::error FLW 1006 "The edited design misses its margins: [join $missed {, }]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
