# The sign-off's early check and the floorplan check read the placement as DEF, and the equivalence
# check reads the netlist with its scan chains.
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
