include = "signoff/memmingen_et.limits.toml"
design = "design.json"

[files]
synth = "build/synth/memmingen_et.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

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
