# SCAN FLOP SWAP
# The platform's scan flop SDFH has the same CLK, D and QN pins as DFFHQN, plus SE and SI. The database
# refuses to swap masters whose pin counts differ, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] || ![string match DFF* $master_name]} {
        continue
    }
    if {![regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin_name]} {
        utl::error FLW 901 "[$inst getName] is a $master_name, which has no scan twin."
    }

    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "Scan swap: $swapped flops now scan flops"
