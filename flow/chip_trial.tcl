set views $::env(CHIP_TRIAL_HANDOFF)
set out $::env(CHIP_TRIAL_OUT)
set trial $::env(CHIP_TRIAL_NAME)
set gap $::env(CHIP_TRIAL_GAP)
set cutback $::env(CHIP_TRIAL_CUTBACK)
set north_shift $::env(CHIP_TRIAL_NORTH_SHIFT)
set south_shift $::env(CHIP_TRIAL_SOUTH_SHIFT)
set top $::env(DESIGN_NAME)
file mkdir $out

proc report {text} {
    puts "chip-trial: $::trial: $text"
}

# ABSTRACTS
read_lef $::env(TECH_LEF)
read_lef -tech $views/overlap_layer.lef
read_lef $::env(SC_LEF)
read_lef $views/$top.lef
read_liberty $views/${top}_slow.lib

set db [ord::get_db]
set master [$db findMaster $top]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
set west_arm [expr {$width - $height}]
set half [expr {$height / 2.0}]

# CONVERTER STAND-IN
# A pin-only macro in the notch, 5 um clear of both notch edges. Each pin faces its block pin on the
# same track, so every command and sense net runs straight across.
set converter_clearance 5.0
set converter_x [expr {$west_arm + $converter_clearance}]
set converter_y $converter_clearance
set converter_width [expr {$height - 2 * $converter_clearance}]
set converter_height [expr {$half - 2 * $converter_clearance}]
set converter_ports {}
set lef [open $out/converter_stub.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO converter_stub\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $converter_width $converter_height]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![string match cmd_* $name] && ![string match sense_* $name]} {
        continue
    }
    set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    set direction [expr {[string match cmd_* $name] ? "INPUT" : "OUTPUT"}]
    if {[string match cmd_* $name]} {
        set layer M4
        set x0 0.0
        set x1 0.4
        set y0 [expr {[$box yMin] / $dbu - $converter_y}]
        set y1 [expr {[$box yMax] / $dbu - $converter_y}]
    } else {
        set layer M5
        set x0 [expr {[$box xMin] / $dbu - $converter_x}]
        set x1 [expr {[$box xMax] / $dbu - $converter_x}]
        set y0 [expr {$converter_height - 0.4}]
        set y1 $converter_height
    }
    lappend converter_ports $name
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;\n    END\n  END %s" $x0 $y0 $x1 $y1 $name]
}
puts $lef "END converter_stub\n\nEND LIBRARY"
close $lef
read_lef $out/converter_stub.lef

# TRIAL CHIP NETLIST
# An N instance above an FS instance, each with its converter. Only the command and sense nets are
# connected.
set netlist [open $out/chip_trial.v w]
puts $netlist "module chip_trial ();"
foreach side {north south} {
    set connections {}
    foreach port $converter_ports {
        set net [string map {\[ _ \] {}} "${side}_$port"]
        puts $netlist "  wire $net;"
        lappend connections ".$port\($net\)"
    }
    puts $netlist "  $top u_$side ([join $connections {, }]);"
    puts $netlist "  converter_stub u_${side}_converter ([join $connections {, }]);"
}
puts $netlist "endmodule"
close $netlist
read_verilog $out/chip_trial.v
link_design chip_trial

# FLOORPLAN
# The blocks stand 21.6 um inside the die. The FS origin lies 1.62 um above a multiple of 2.16 um and
# the N origin on one, so both blocks' M4 pins fall on the chip's M4 tracks. A shift moves a block
# off that grid.
set margin 21.6
set origin_x $margin
set south_y [expr {1.62 + 2.16 * ceil(($margin - 1.62) / 2.16) + $south_shift}]
set north_y [expr {$south_y - $south_shift + $height + $gap + $north_shift}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$north_y - $north_shift + $height + $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]" \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
report [format "die %.3f x %.3f um, N at (%.3f, %.3f), FS at (%.3f, %.3f), %.3f um apart" \
    $die_width $die_height $origin_x $north_y $origin_x $south_y [expr {$north_y - $south_y - $height}]]

place_macro -macro_name u_north -location "$origin_x $north_y" -orientation R0 -exact
place_macro -macro_name u_south -location "$origin_x $south_y" -orientation MX -exact

# The converters stay on the grid when a block is shifted off it. place_macro judges overlap by the
# box, not the L, so the converters in the notches need leave to overlap it.
place_macro -macro_name u_north_converter -orientation R0 -exact -allow_overlap \
    -location "[expr {$origin_x + $converter_x}] [expr {$north_y - $north_shift + $converter_y}]"
place_macro -macro_name u_south_converter -orientation MX -exact -allow_overlap -location \
    "[expr {$origin_x + $converter_x}] [expr {$south_y - $south_shift + $height - $converter_y - $converter_height}]"

# The L of each instance as two boxes, the west arm and the arm over or under the notch, and its
# notch, all in microns.
set shapes {}
foreach {name y mirrored} [list u_north $north_y 0 u_south $south_y 1] {
    set arm_y [expr {$mirrored ? $y : $y + $half}]
    set notch_y [expr {$mirrored ? $y + $half : $y}]
    dict set shapes $name arms [list \
        [list $origin_x $y [expr {$origin_x + $west_arm}] [expr {$y + $height}]] \
        [list [expr {$origin_x + $west_arm}] $arm_y [expr {$origin_x + $width}] [expr {$arm_y + $half}]]]
    dict set shapes $name notch \
        [list [expr {$origin_x + $west_arm}] $notch_y [expr {$origin_x + $width}] [expr {$notch_y + $half}]]
}

# ROW CUT-BACK
# Rows stop the cut-back short of every edge of the L and at the notch itself, which has no halo.
proc cut_rows_around {keepouts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set site_width [$site getWidth]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach keepout $keepouts {
            lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
            if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
                continue
            }
            set kept {}
            foreach piece $pieces {
                lassign $piece start end
                if {$end <= $x0 || $start >= $x1} {
                    lappend kept $piece
                    continue
                }
                if {$start < $x0} {
                    lappend kept [list $start [expr {$start + ($x0 - $start) / $site_width * $site_width}]]
                }
                if {$end > $x1} {
                    lappend kept [list [expr {$end - ($end - $x1) / $site_width * $site_width}] $end]
                }
            }
            set pieces $kept
        }
        if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
            continue
        }
        set name [$row getName]
        set y [$box yMin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece start end
            set sites [expr {($end - $start) / $site_width}]
            if {$sites > 0} {
                odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL $sites $site_width
                incr index
            }
        }
    }
}

set keepouts {}
dict for {name shape} $shapes {
    foreach arm [dict get $shape arms] {
        lassign $arm x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - $cutback}] [expr {$y0 - $cutback}] \
            [expr {$x1 + $cutback}] [expr {$y1 + $cutback}]]
    }
    lappend keepouts [dict get $shape notch]
}
cut_rows_around $keepouts

# CELLS AT THE EDGES
# Buffers start at three points along each side of each arm of an L, and the legalizer moves them
# onto the rows.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set block [ord::get_db_block]
set cells {}
dict for {name shape} $shapes {
    set index 0
    foreach arm [dict get $shape arms] {
        lassign $arm x0 y0 x1 y1
        foreach fraction {0.2 0.5 0.8} {
            set x [expr {$x0 + $fraction * ($x1 - $x0)}]
            set y [expr {$y0 + $fraction * ($y1 - $y0)}]
            foreach point [list "$x0 $y" "$x1 $y" "$x $y0" "$x $y1"] {
                lassign $point px py
                set inside_other 0
                foreach other [dict get $shape arms] {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$other ne $arm && $px >= $ox0 && $px <= $ox1 && $py >= $oy0 && $py <= $oy1} {
                        set inside_other 1
                    }
                }
                lassign [dict get $shape notch] nx0 ny0 nx1 ny1
                if {$inside_other || ($px > $nx0 && $px < $nx1 && $py > $ny0 && $py < $ny1)} {
                    continue
                }
                set cell [odb::dbInst_create $block $buffer ${name}_edge_$index]
                $cell setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
                $cell setPlacementStatus PLACED
                lappend cells $cell
                incr index
            }
        }
    }
}

# PLACEMENT
set placement_failed [catch {detailed_placement} message]
if {!$placement_failed} {
    set placement_failed [catch {check_placement -verbose} message]
}
if {$placement_failed} {
    report "placement FAILED: $message"
}

# Distance of a cell to the nearest L, in microns, the notch left out
proc distance_to_ls {cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$cell getBBox]
    set best 1e9
    dict for {name shape} $::shapes {
        foreach arm [dict get $shape arms] {
            lassign $arm x0 y0 x1 y1
            set dx [expr {max(0.0, max($x0 - [$box xMax] / double($dbu), [$box xMin] / double($dbu) - $x1))}]
            set dy [expr {max(0.0, max($y0 - [$box yMax] / double($dbu), [$box yMin] / double($dbu) - $y1))}]
            set best [expr {min($best, hypot($dx, $dy))}]
        }
    }
    return $best
}
set nearest 1e9
foreach cell $cells {
    set nearest [expr {min($nearest, [distance_to_ls $cell])}]
}
report [format "placement %s, %d edge cells, nearest %.3f um from an L, row cut-back %.2f um" \
    [expr {$placement_failed ? "FAILED" : "passed"}] [llength $cells] $nearest $cutback]

# SUPPLY GRID
# The chip's own grid is cut around both Ls, and its Pad straps run over everything. M7 steps up to
# the Pad straps directly: M8 straps of the chip were trimmed to slivers in the gap between the pair,
# too close to the block's obstruction. The Pad straps feed each block strap through a V9 array.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid chip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid chip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid chip -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid chip -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid chip -layer Pad -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid chip -layers {M1 M2}
add_pdn_connect -grid chip -layers {M2 M5}
add_pdn_connect -grid chip -layers {M5 M6}
add_pdn_connect -grid chip -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid chip -layers {M7 Pad} -cut_pitch 0.114

# The halo equals the row cut-back on the closed sides of each box and is 0 on the open sides of
# the notch, where rows run up to the converter. V9's default cut pitch of 0.078 um leaves the cuts
# closer than its spacing rule.
foreach {name halo} [list u_north "$cutback 0 0 $cutback" u_south "$cutback $cutback 0 0"] {
    define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name -halo $halo
    add_pdn_connect -grid $name -layers {M9 Pad} -cut_pitch 0.089
}
pdngen

# FEED OF THE BLOCK STRAPS
# Every M9 strap of both blocks, with the V9 arrays that land on it and their closest cut pitch
set straps 0
set fed 0
set unfed {}
set closest_pitch 1e9
set arrays 0
set via_boxes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set cuts {}
            foreach layer_box [$box getViaBoxes] {
                if {[[$layer_box getTechLayer] getName] eq "V9"} {
                    lappend cuts [list [$layer_box xMin] [$layer_box yMin] [$layer_box xMax] [$layer_box yMax]]
                }
            }
            if {[llength $cuts] == 0} {
                continue
            }
            lappend via_boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach cut $cuts {
                foreach other $cuts {
                    if {$cut eq $other} {
                        continue
                    }
                    set dx [expr {abs([lindex $cut 0] - [lindex $other 0])}]
                    set dy [expr {abs([lindex $cut 1] - [lindex $other 1])}]
                    if {$dy == 0 && $dx > 0} {
                        set closest_pitch [expr {min($closest_pitch, $dx)}]
                    }
                    if {$dx == 0 && $dy > 0} {
                        set closest_pitch [expr {min($closest_pitch, $dy)}]
                    }
                }
            }
        }
    }
}
foreach inst [list [$block findInst u_north] [$block findInst u_south]] {
    set transform [$inst getTransform]
    foreach net_name {VDD VSS} {
        foreach mpin [[$master findMTerm $net_name] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M9"} {
                    continue
                }
                set strap [odb::Rect]
                $strap init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $strap
                incr straps
                set landed 0
                foreach via $via_boxes {
                    lassign $via net x0 y0 x1 y1
                    if {$net eq $net_name && $x0 >= [$strap xMin] && $x1 <= [$strap xMax] \
                            && $y0 >= [$strap yMin] && $y1 <= [$strap yMax]} {
                        incr landed
                    }
                }
                incr arrays $landed
                if {$landed > 0} {
                    incr fed
                } else {
                    lappend unfed "[$inst getName]/$net_name at x = [expr {[$strap xMin] / $dbu}]"
                }
            }
        }
    }
}
report [format "%d of %d block straps fed, %d V9 arrays wholly inside a strap, closest V9 cut pitch %.3f um" \
    $fed $straps $arrays [expr {$closest_pitch / $dbu}]]
foreach strap [lrange $unfed 0 9] {
    report "no V9 array on $strap"
}

# SUPPLY CONNECTIVITY
# The trial chip has no supply ports, so the check takes the grid's shapes alone.
set supply_faults 0
foreach net_name {VDD VSS} {
    set failed [catch {check_power_grid -net $net_name -dont_require_terminals \
        -error_file $out/power_grid_$net_name.rpt} message]
    if {$failed} {
        report "$net_name grid not connected: $message"
        incr supply_faults
    } else {
        report "$net_name grid connected"
    }
}

# ROUTING
# Only the command and sense nets are routed, on the block's signal layers. A pin that the router
# cannot enter stops it, and the check below still runs.
set_routing_layers -signal M2-M7
global_route -verbose
utl::teeStringBegin
set route_failed [catch {detailed_route -output_drc $out/route_drc.rpt -verbose 1} message]
set route_log [utl::teeStringEnd]
set shut_pins [dict create]
foreach {line pin} [regexp -all -inline {No access point for (\S+)} $route_log] {
    dict set shut_pins $pin 1
}
set no_access [dict size $shut_pins]
if {$route_failed} {
    report "router stopped: [lindex [split $message \n] 0]"
}
write_def $out/chip_trial.def

# ROUTER CHECK
drt::check_drc -output_file $out/check_drc.rpt
set violations [dict create]
set total 0
set shorts 0
set report_file [open $out/check_drc.rpt]
foreach line [split [read $report_file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
        set kind [string trim $kind]
        incr total
        if {$kind eq "Short"} {
            incr shorts
        }
    } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
        dict incr violations "$kind on $layer"
    }
}
close $report_file

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed
    }
}
report [format "router %s, %d of %d nets routed, %d pins without an access point" \
    [expr {$route_failed ? "stopped" : "finished"}] $routed [expr {2 * [llength $converter_ports]}] $no_access]
report [format "check: %d violations, %d shorts" $total $shorts]
dict for {kind count} $violations {
    report "  $count $kind"
}

# VERDICT
set passed [expr {!$placement_failed && $fed == $straps && $supply_faults == 0 && !$route_failed \
    && $no_access == 0 && $routed == 2 * [llength $converter_ports] && $total == 0}]
report [expr {$passed ? "PASS" : "FAIL"}]
