set top $::env(DESIGN_NAME)
set views $::env(HANDOFF_CHECKED)
set step $::env(CHECK_STEP)
set failures 0

# The first failures are printed, the rest only counted.
proc fail {text} {
    incr ::failures
    if {$::failures <= 25} {
        puts "handoff-check: FAIL $text"
    }
}

# Runs a command with the log captured and returns its warnings and errors, the error that stopped
# it included.
proc messages_of {args} {
    utl::teeStringBegin
    set stopped [catch {uplevel #0 $args} message]
    set log [utl::teeStringEnd]
    set found [lsearch -all -inline -regexp [split $log \n] {WARNING|ERROR|^Warning|^Error}]
    if {$stopped} {
        lappend found "stopped: $message"
    }
    return $found
}

proc read_view {label args} {
    set found [messages_of {*}$args]
    foreach line $found {
        fail "$label: $line"
    }
    return [llength $found]
}

# check_setup's findings as a dictionary from the kind of finding to the objects it names
proc setup_findings {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    set findings [dict create]
    set kind ""
    foreach line [split $log \n] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
            dict set findings $kind {}
        } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
            dict lappend findings $kind [string trim $name]
        } elseif {[string trim $line] ne ""} {
            set kind ""
            if {[regexp {WARNING|ERROR|^Warning|^Error} $line]} {
                dict lappend findings other $line
            }
        }
    }
    return $findings
}

proc read_kit_cells {} {
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
}

switch $step {
    views {
        # ABSTRACT
        read_lef $::env(TECH_LEF)
        read_view "technology addition" read_lef -tech $views/overlap_layer.lef
        read_kit_cells
        read_view abstract read_lef $views/$top.lef

        set db [ord::get_db]
        set master [$db findMaster $top]
        if {$master eq "NULL"} {
            fail "abstract: no macro $top"
        } else {
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            set width [$master getWidth]
            set height [$master getHeight]
            set half [expr {$height / 2.0}]
            set west_arm [expr {$width - $height}]
            set l_area [expr {double($west_arm) * $height + double($height) * $height / 2}]

            # THE L
            # The overlap rectangles must lie within the box, clear of the notch and apart from each
            # other. Their area then equals the L's only if they cover it exactly.
            set overlap_rects {}
            set overlap_area 0
            set outside_box 0
            set in_notch 0
            foreach obstruction [$master getObstructions] {
                set rect [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
                lassign $rect x0 y0 x1 y1
                set layer [$obstruction getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
                    set overlap_area [expr {$overlap_area + double($x1 - $x0) * ($y1 - $y0)}]
                    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
                        incr outside_box
                    }
                    lappend overlap_rects $rect
                }
                if {$x1 > $west_arm && $y0 < $half} {
                    incr in_notch
                }
            }
            set overlapping 0
            for {set index 0} {$index < [llength $overlap_rects]} {incr index} {
                lassign [lindex $overlap_rects $index] x0 y0 x1 y1
                foreach other [lrange $overlap_rects [expr {$index + 1}] end] {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                        incr overlapping
                    }
                }
            }
            if {$in_notch > 0} {
                fail "abstract: $in_notch obstructions reach into the notch, east of x = [expr {double($west_arm) / $dbu}] um"
            }

            set pins_in_notch {}
            foreach term [$master getMTerms] {
                foreach pin [$term getMPins] {
                    foreach shape [$pin getGeometry] {
                        if {[$shape xMax] > $west_arm && [$shape yMin] < $half} {
                            lappend pins_in_notch [$term getName]
                        }
                    }
                }
            }
            set pins_in_notch [lsort -unique $pins_in_notch]
            if {[llength $pins_in_notch] > 0} {
                fail "abstract: pins in the notch: [join [lrange $pins_in_notch 0 9] ", "]"
            }

            set summary [format "%s, %g by %g um, west arm %g um, overlap area %.4f um2 of %.4f um2" [$master getType] \
                [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($west_arm) / $dbu}] \
                [expr {$overlap_area / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}]]
            if {![$master isBlock] || $west_arm <= 0 || $west_arm > $height || $outside_box > 0 || $overlapping > 0
                || [llength $overlap_rects] == 0 || $overlap_area != $l_area} {
                fail "abstract: $top is not a block shaped as an L with an H by H/2 notch ($summary, $outside_box overlap rectangles outside the box, $overlapping pairs overlapping)"
            }
            puts "handoff-check: abstract: $summary, [llength $overlap_rects] overlap rectangles, $in_notch obstructions and [llength $pins_in_notch] pins in the notch"

            # SUPPLY ACCESS
            # The chip feeds the supply straps through vias from the routing layer above them, so no
            # obstruction on that layer may cover a strap.
            set straps 0
            set covered 0
            set strap_layers {}
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    continue
                }
                foreach pin [$term getMPins] {
                    foreach shape [$pin getGeometry] {
                        incr straps
                        set layer [$shape getTechLayer]
                        set cut [$layer getUpperLayer]
                        if {$cut eq "NULL" || [$cut getUpperLayer] eq "NULL"} {
                            fail "abstract: supply pin [$term getName] on [$layer getName] has no layer above it"
                            continue
                        }
                        set above [$cut getUpperLayer]
                        lappend strap_layers "[$layer getName] under [$above getName]"
                        foreach obstruction [$master getObstructions] {
                            if {[$obstruction getTechLayer] eq $above
                                && [$obstruction xMin] < [$shape xMax] && [$obstruction xMax] > [$shape xMin]
                                && [$obstruction yMin] < [$shape yMax] && [$obstruction yMax] > [$shape yMin]} {
                                incr covered
                                break
                            }
                        }
                    }
                }
            }
            if {$straps == 0} {
                fail "abstract: no supply pins"
            } elseif {$covered > 0} {
                fail "abstract: $covered of $straps supply straps are covered on the layer above them"
            }
            puts "handoff-check: abstract: $straps supply straps, [join [lsort -unique $strap_layers] ", "], $covered covered from above"

            set abstract_pins {}
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    lappend abstract_pins [$term getName]
                }
            }
            set abstract_pins [lsort $abstract_pins]
            puts "handoff-check: abstract: [llength $abstract_pins] signal pins"
        }

        # TIMING VIEWS
        # An output that the netlist ties to a constant has no timing arc, and the timer warns about
        # its pin. Such warnings are expected, and every output without an arc must be tied.
        set input [open $views/$top.v]
        set tied [regexp -all -inline -line {^\s*TIE\S+\s+\S+\s+\(\.\w+\(([^()]+)\)\);} [read $input]]
        close $input
        set tied_nets {}
        foreach {match net} $tied {
            lappend tied_nets [string trim $net]
        }

        define_corners slow fast
        source $::env(PLATFORM_TCL)
        foreach corner {slow fast} {
            foreach lib $::env([string toupper $corner]_LIB_FILES) {
                read_liberty -corner $corner $lib
            }
            set found [messages_of read_liberty -corner $corner $views/${top}_$corner.lib]
            set cell [get_lib_cells -quiet ${top}_$corner/$top]
            if {$cell eq ""} {
                fail "$corner timing view: no cell ${top}_$corner/$top"
                continue
            }

            set arc_ends {}
            foreach arcs [$cell timing_arc_sets] {
                lappend arc_ends [get_property [$arcs to] name]
            }
            set timing_pins {}
            set constant_outputs {}
            foreach port [get_lib_pins -of_objects $cell] {
                if {[$port is_bus]} {
                    continue
                }
                set name [get_property $port name]
                lappend timing_pins $name
                if {[get_property $port direction] eq "output" && $name ni $arc_ends} {
                    if {$name in $tied_nets} {
                        lappend constant_outputs $name
                    } else {
                        fail "$corner timing view: output $name has no timing arc and is not tied"
                    }
                }
            }
            foreach line $found {
                set expected 0
                foreach name $constant_outputs {
                    if {[string first " $name " $line] >= 0} {
                        set expected 1
                    }
                }
                if {!$expected} {
                    fail "$corner timing view: $line"
                }
            }

            set timing_pins [lsort $timing_pins]
            if {$timing_pins ne $abstract_pins} {
                fail "$corner timing view: its pins differ from the abstract's ([llength $timing_pins] against [llength $abstract_pins])"
            }
            puts "handoff-check: $corner timing view: [llength $timing_pins] pins, [llength $arc_ends] arc sets, constant outputs [join $constant_outputs ", "]"
        }

        # CONSTRAINTS
        # A hand-off SDC must read on another machine, so it names no local path and sources nothing.
        set local {(^|[^A-Za-z0-9_.])/(opt|work|var|tmp|home|root|usr)(/|\M)|\$(::)?(env|HOME)|~/}
        foreach mode $::env(CHECK_MODES) {
            set file $views/${top}_$mode.sdc
            if {![file readable $file]} {
                fail "$mode constraints: no $file"
                continue
            }
            set input [open $file]
            set number 0
            set found 0
            while {[gets $input line] >= 0} {
                incr number
                if {[regexp $local $line] || [regexp {(^|[;\[\{])\s*source\M} $line]
                    || ([info exists ::env(HOME)] && [string first $::env(HOME) $line] >= 0)} {
                    fail "$mode constraints, line $number: [string range $line 0 120]"
                    incr found
                }
            }
            close $input
            puts "handoff-check: $mode constraints: $number lines, $found naming this machine"
        }
    }

    reference {
        # CHECKS OF THE BLOCK'S OWN CONSTRAINTS
        # The routed database with the mode's own constraints shows what the block leaves
        # unconstrained. The hand-off views may leave out nothing more.
        source $::env(SCRIPTS_DIR)/util.tcl
        source $::env(PLATFORM_TCL)
        source $::env(SCRIPTS_DIR)/read_liberty.tcl
        read_db $::env(RESULTS_DIR)/6_final.odb
        set ::clock_tree_built 1
        source $::env(CHECK_SDC)
        set findings [setup_findings]
        set output [open $::env(CHECK_REFERENCE) w]
        puts $output $findings
        close $output
        dict for {kind names} $findings {
            puts "handoff-check: $::env(CHECK_MODE) own constraints: [llength $names] $kind"
        }
    }

    timing {
        set mode $::env(CHECK_MODE)
        set corner $::env(CHECK_CORNER)

        # KIT AND SRAMS
        source $::env(PLATFORM_TCL)
        read_lef $::env(TECH_LEF)
        read_kit_cells
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty $lib
        }

        # HAND-OFF VIEWS
        read_view netlist read_verilog $views/$top.v
        read_view netlist link_design $top
        read_view parasitics read_spef $views/${top}_$corner.spef
        set unmatched [read_view constraints read_sdc $views/${top}_$mode.sdc]

        # PARASITICS
        # A driver without loads, such as an unused carry output, has no wire to annotate.
        utl::teeStringBegin
        report_parasitic_annotation -report_unannotated
        set log [utl::teeStringEnd]
        set unannotated 0
        foreach line [split $log \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                continue
            }
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net eq ""} {
                continue
            }
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                              [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $loads] > 0} {
                fail "parasitics: net [get_full_name $net] of $name is not annotated"
                incr unannotated
            }
        }

        # CONSTRAINED ENDPOINTS
        set input [open $::env(CHECK_REFERENCE)]
        set reference [read $input]
        close $input
        set new_findings 0
        dict for {kind names} [setup_findings] {
            set known [expr {[dict exists $reference $kind] ? [dict get $reference $kind] : {}}]
            foreach name $names {
                if {$name ni $known} {
                    fail "check_setup: $kind: $name"
                    incr new_findings
                }
            }
        }

        # WORST SLACK
        set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
        set check [expr {$corner eq "slow" ? "setup" : "hold"}]
        set slacks {}
        foreach clock [all_clocks] {
            set name [get_property $clock name]
            set path [find_timing_paths -path_group $name -path_delay $path_delay -group_path_count 1]
            if {$path eq ""} {
                fail "$check: no path is timed on $name"
                lappend slacks "$name none"
                continue
            }
            lappend slacks [format "%s %+.1f ps" $name [get_property $path slack]]
        }
        puts [format "handoff-check: %s %s %s: %s; unmatched %d, unannotated %d, unconstrained beyond the block's own %d" \
            $mode $corner $check [join $slacks ", "] $unmatched $unannotated $new_findings]

        # Both checks over every path group, for the comparison with the sign-off's figures
        puts [format "handoff-check: %s %s worst: setup %+.2f ps, hold %+.2f ps" $mode $corner \
            [worst_slack -max] [worst_slack -min]]
    }

    default {
        fail "no step $step"
    }
}

if {$failures > 0} {
    puts "handoff-check: $step: $failures failures"
    exit 1
}
