# The mode's constraints as the routed design reads them, with every port budget tied to its
# reference register and no helper to source.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VIEW_SPEF)_$corner.spef
}

set ::clock_tree_built 1
source $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_FILE)

# The driving cell is written with the slow library's name, which a fast-corner session lacks, so
# the library is left to the reader.
set file [open $::env(VIEW_FILE)]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
if {$count == 0 || [regexp -line {^set_driving_cell .*-library} $text]} {
    utl::error FLW 985 "The constraints' driving cells were not written as expected."
}
set file [open $::env(VIEW_FILE) w]
puts -nonewline $file $text
close $file
