include = "signoff/memmingen_et_eco1.limits.toml"
design = "eco/memmingen_et_eco1.json"

[files]
synth = "build/eco1/project/build/synth/memmingen_et.v"
def = "build/eco1/flow/results/final.def"
gds = "build/eco1/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/project/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/project/tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# FROZEN LAYOUT
# The ECO starts from the routed database of release 1.0.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
    # clock gates that take the place of the capture SRAMs' clock buffers
    "u_capture.u_env_ram*.u_ram.u_clock_gate.u_icg",
    "u_capture.u_sense_ram*.u_ram.u_clock_gate.u_icg",
    "sram_clock_buffer_0", "sram_clock_buffer_1", "sram_clock_buffer_2", "sram_clock_buffer_3",
    "sram_clock_buffer_4", "sram_clock_buffer_5", "sram_clock_buffer_6", "sram_clock_buffer_7",
    # tie cells that held scan_out low before the chains were stitched and drove nothing since
    "_3627__3", "_3628__4", "_3629__5", "_3630__6", "_3631__7", "_3632__8", "_3633__9", "_3634__10",
    "_3635__11", "_3636__12", "_3637__13", "_3638__14", "_3639__15", "_3640__16", "_3641__17", "_3642__18",
    # capture SRAMs, whose clock pins move from the buffers' outputs to the gates' outputs
    "u_capture.u_env_ram*.u_ram.u_macro",
    "u_capture.u_sense_ram*.u_ram.u_macro",
]
reason = "ECO 1 replaces the capture SRAMs' clock buffers by clock gates on the routed database of release 1.0. Each SRAM's clock pin moves from its buffer to its gate. Each gate is placed over its buffer's sites where the row has room and otherwise in the nearest gap of fill or decap, and no other cell moves. The 16 tie cells that drove nothing are removed in the same edit."

# PORT BUDGETS BEYOND THE LIMITS
# The scan ports are timed against the tester in both modes, and in shift mode every other port is
# held still by the tester, so each gets the same share of the 10 ns shift period.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY and SLVERR, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the block grants every access the same way, whatever its protection type"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously at the port and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.meta_q"]
modes = ["func"]
reason = "the AXI reset is asserted asynchronously at the port and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset"]
modes = ["func"]
reason = "the bridge sees the core reset through a two-flop synchronizer, so it refuses accesses while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_bridge.bridge_request", "u_regs.core_acknowledge", "u_regs.irq_level"]
reason = "the four-phase request and acknowledge and the interrupt level each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi_bridge.bridge_write", "u_axi_bridge.bridge_address", "u_axi_bridge.bridge_write_data"]
reason = "direction, address and write data are held from flops while the request is high and taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data", "u_regs.core_error"]
reason = "read data and status are held from flops while the acknowledge is high and taken only once the synchronized acknowledge is seen"
