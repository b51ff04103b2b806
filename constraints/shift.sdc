# SHIFT CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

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
# Every flop loads its scan input, and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# TESTER BUDGET
# The tester drives inputs up to 40% of a cycle after a shift edge and strobes outputs 40% of a cycle ahead of
# the next one. That leaves 6 ns inside the block, ample for a pin buffer and a wire across the die, and the
# rest of the cycle to the tester's channel skew.
set tester_in 4000
set tester_out 4000

# CORE PORTS
# The functional ports stand still while shifting and are timed as plain inputs and outputs.
set core_inputs [get_ports {iq_valid iq_i[*] iq_q[*] sense_valid sense_data[*]}]
set core_outputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_edge -max $tester_in $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $tester_out $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI PORTS
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_input_delay {*}$axi_edge -max $tester_in $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max $tester_out $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# SCAN CHAINS
# Chain 15 holds the axi_clk flops and the other chains hold clk flops.
for {set chain 0} {$chain < 16} {incr chain} {
    set edge [expr {$chain == 15 ? $axi_edge : $core_edge}]
    set_input_delay {*}$edge -max $tester_in [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $tester_out [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# rst_n and axi_rst_n stay asynchronous inputs into the two-flop reset synchronizers while shifting too, so
# they keep a bound of one shift cycle and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# CLOCK CROSSINGS
# No chain mixes the clocks, and with scan_en high no flop loads its functional input, so the paths between
# the clocks carry nothing while shifting. They keep the functional bound of one cycle, without the trees'
# latencies, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
