set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# SPARE GATES
# Clusters of spare gates for later metal-only fixes, one at each point of a square grid that falls
# on a row. A cluster is a tie cell and the gates of SPARE_MIX side by side in the row. The tie cell
# holds every input low and the outputs stay open. Cluster and tie net are dont_touch, so that
# repair neither sizes nor removes them. There are no spare flops, because every flop is a scan flop
# on a chain.
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set masters {}
foreach name $::env(SPARE_MIX) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 961 "Spare gate $name is not in the libraries."
    }
    lappend masters $master
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return NULL
}

# A cluster needs room for all its cells in one row.
set cluster_width [$tie_master getWidth]
foreach master $masters {
    incr cluster_width [$master getWidth]
}

set core [$block getCoreArea]
set clusters 0
set cells 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set row [row_at $x $y]
        if {$row eq "NULL" || [row_at [expr {$x + $cluster_width}] $y] ne $row} {
            continue
        }
        set row_y [[$row getBBox] yMin]
        set orient [$row getOrient]

        set tie [odb::dbInst_create $block $tie_master "spare_${clusters}_tie"]
        set net [odb::dbNet_create $block "spare_${clusters}_low"]
        foreach mterm [$tie_master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
                [$tie findITerm [$mterm getName]] connect $net
            }
        }
        set left $x
        set gates [list $tie]
        set index 0
        foreach master $masters {
            set gate [odb::dbInst_create $block $master "spare_${clusters}_$index"]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                    [$gate findITerm [$mterm getName]] connect $net
                }
            }
            lappend gates $gate
            incr index
        }
        foreach inst $gates {
            $inst setOrient $orient
            $inst setLocation $left $row_y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr left [[$inst getMaster] getWidth]
            incr cells
        }
        $net setDoNotTouch 1
        incr clusters
    }
}
global_connect

set area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "Spare gates: %d clusters, %d cells, %.1f um2, on a %.1f um grid" \
    $clusters $cells $area $::env(SPARE_PITCH_UM)]

source [file join [file dirname [info script]] clear_notch.tcl]
