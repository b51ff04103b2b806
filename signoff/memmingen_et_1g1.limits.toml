kind = "block"
kit = "asap7"
cells = 46000                      # ceiling: twice the specified size of about 23,000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals and clocks on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the power mesh

[power]
macro_mw.fakeram_256x64 = 2.0      # each capture SRAM
macro_mw.fakeram7_256x32 = 3.0     # shaping table, read every cycle

# CLOCKS
[[timing.clock]]
name = "clk"                       # core, 1.1 GHz grade
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"                   # AXI4-Lite, asynchronous to clk
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"                         # scan shift, both clocks
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "iq_*"                      # front-end I/Q stream
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmd_*"                     # supply command to the converter
modes = ["func"]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sense_*"                   # supply sense from the converter
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"                   # AXI4-Lite channels
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"                       # interrupt, on axi_clk
modes = ["func"]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                         # clocks, resets, scan, and every port in shift
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_command_msps"      # sustained command rate of the workload run
min = 983.0

[[goal]]
figure = "bench_latency_cycles"    # I/Q input register to command output register
max = 32

[[goal]]
figure = "die_area_um2"            # L outline at RTL freeze, H = 109.62 um: 219.24 x 109.62 um box
max = 24033.1

[[goal]]
figure = "power_mw"                # workload power, capture SRAM clocks gated while idle, as in release 1.1
max = 31.0
