set database $::env(CELLS_ODB)
if {![file exists $database]} {
    utl::error FLW 1021 "No stage database $database."
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# INSTANCE LIST
# Name, master, master type and area in um2, one instance a line. The last line holds the count, so
# that a list cut short fails in the summary.
set list [open $::env(CELLS_LIST) w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $list [join [list [$inst getName] [$master getName] [$master getType] [format %.6f $area]] "\t"]
    incr count
}
puts $list "end\t$count"
close $list
puts "added cells: [file tail $database], $count instances"
