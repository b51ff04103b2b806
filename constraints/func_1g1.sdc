# CORE CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI CLOCK
create_clock -name axi_clk -period 1818 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SCAN MODE
# Nothing shifts in functional mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# I/Q STREAM
set iq_inputs [get_ports {iq_valid iq_i[*] iq_q[*]}]
set_input_delay {*}$core_edge -max 450 $iq_inputs
set_input_delay {*}$core_edge -min 0 $iq_inputs

# SUPPLY SENSE
set sense_inputs [get_ports {sense_valid sense_data[*]}]
set_input_delay {*}$core_edge -max 350 $sense_inputs
set_input_delay {*}$core_edge -min 0 $sense_inputs

# SUPPLY COMMAND
set command_outputs [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_edge -max 350 $command_outputs
set_output_delay {*}$core_edge -min 0 $command_outputs

# AXI4-LITE AND INTERRUPT
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_input_delay {*}$axi_edge -max 1100 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 1100 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# SCAN PORTS
# The scan ports keep release 1.1's tester budgets of 400 ps on clk and 800 ps on axi_clk, which are
# 44% of the grade's cycles and so stay above the 40% that the shift mode gives the tester.
# Chain 15 holds the axi_clk flops and the other chains hold clk flops.
for {set chain 0} {$chain < 16} {incr chain} {
    set edge [expr {$chain == 15 ? $axi_edge : $core_edge}]
    set tester [expr {$chain == 15 ? 800 : 400}]
    set_input_delay {*}$edge -max $tester [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $tester [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# rst_n and axi_rst_n are asynchronous and enter only the two-flop reset synchronizers. A wire to the first
# stage within one period of its clock is all they need, and a hold check means nothing for them.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# CLOCK CROSSINGS
# clk and axi_clk are asynchronous. Every path between them enters a two-flop synchronizer or is data held
# stable behind a synchronized handshake, so it is bounded by one period of the capturing clock, without
# the trees' latencies, and has no hold check.
set_max_delay 1818 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
