# ARGUMENTS
lassign $argv netlist sdc reports stages threads
set sources [lrange $argv 5 end]
set_thread_count $threads

# LIBRARIES
# Mapping is at the slow corner. The first library sets the units (ps, fF), so the SRAMs, in ns, come last.
# RVT is read only for the port driver that the constraints name.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib

# CELL CHOICE
# Flops map only to DFFHQN, whose scan twin SDFH the layout swaps in. DFFHQx4 and the flops with
# asynchronous controls have no twin, and ASAP7's smallest sizes are barred as in the platform.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    *_ASAP7_75t_R
    *DFF*_ASAP7_75t_SL
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
    DHL* DLL*
    SDF* ICG*_ASAP7_75t_SL
}
set_dont_use $barred

# REGISTERS AND HIERARCHY
# Registers stay one for one under their RTL names, each storing its own value, so that equivalence and
# the layout scripts find them. Units stay grouped by name, with logic still optimised across them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# LAYOUT ESTIMATE
# Paths get 5% beyond the derate of the constraints, as room for what placement and repair lose.
set_layout_estimate -figures {derate 0.05}

# DESIGN
read_rtl -top memmingen_et {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# An always-enabled clock gate would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize -effort high -stages $stages

# REPORTS
report_results > $reports/results.txt
report_self_check > $reports/self_check.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 50 -format end > $reports/endpoints.txt
file delete $reports/unit_paths.txt
write_register_record -flat $reports/registers.tsv

# Cells, flops, SLVT cells and area by unit; the top's own cells count as "top".
set units {}
set flops {}
set slvt {}
set area {}
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    set master [get_property $cell ref_name]
    dict incr units $unit
    dict incr flops $unit [string match DFF* $master]
    dict incr slvt $unit [string match *_ASAP7_75t_SL $master]
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0) + [get_property $cell area]}]
}
set table [open $reports/units.txt w]
puts $table [format "%-14s %8s %8s %8s %10s" unit cells flops slvt area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $table [format "%-14s %8d %8d %8d %10.1f" $unit [dict get $units $unit] [dict get $flops $unit] \
        [dict get $slvt $unit] [dict get $area $unit]]
}
close $table

# Worst path into each unit
foreach unit [lsort [dict keys $units]] {
    if {$unit eq "top"} continue
    report_checks -to [get_cells $unit/*] -path_count 1 >> $reports/unit_paths.txt
}

write_netlist -flat -paths $netlist
