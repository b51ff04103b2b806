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
            set overlap_area 0
            set in_notch 0
            foreach obstruction [$master getObstructions] {
                set layer [$obstruction getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
                    set overlap_area [expr {$overlap_area + double([$obstruction getDX]) * [$obstruction getDY]}]
                }
                if {[$obstruction xMax] > $height && [$obstruction yMin] < $height / 2} {
                    incr in_notch
                }
            }
            if {$in_notch > 0} {
                fail "abstract: $in_notch obstructions reach into the notch"
            }
            if {![$master isBlock] || $width != 2 * $height || $overlap_area != 0.75 * $width * $height} {
                fail "abstract: $top is not an L-shaped block of 2H by H ([$master getType], [expr {double($width) / $dbu}] by [expr {double($height) / $dbu}] um, overlap area [expr {$overlap_area / $dbu / $dbu}] um2)"
            }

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
    }

    default {
        fail "no step $step"
    }
}

if {$failures > 0} {
    puts "handoff-check: $step: $failures failures"
    exit 1
}
