include = "signoff/memmingen_et_dense.limits.toml"
design = "dense/memmingen_et_dense.json"

[files]
synth = "build/dense/synth/memmingen_et.v"
def = "build/dense/flow/results/final.def"
gds = "build/dense/flow/results/final.gds"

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
# The dense derivative is a new implementation in a smaller slot than release 3.0's: its outline and
# pin places change by design, and its ports and their order along each edge stay.
[frozen]
start = "build/compact/flow/results/final.def"
keep = ["ports", "pin_order"]
reason = "the chip's buses keep their order: the same ports, each on the same edge of the box in the same order as in release 3.0, while the west arm narrows and the pins move with the notch"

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

# OWN CHECKS ON A BAD INPUT
# Each fault damages one input of an own check in the copy and runs that check, which must fail. The
# paths report has none: a fault's copy keeps only report.json of a sign-off run's folder, and the
# report times that run's own database with its parasitics.
[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_L + /_ASAP7_75t_SL + /' build/dense/flow/results/final.def"
command = "make dense-targets"
says = "targets: FAIL"
needs = ["build/dense/flow/results/final.def", "build/eco1/flow/results/final.def"]

[[fault]]
name = "sense_pin_off_the_notch_offset"
build = '''perl -0pi -e 's/(- sense_data\[0\] .*?\+ FIXED \( )(\d+)/$1.($2 + 432)/se' build/dense/flow/results/final.def'''
command = "make dense-targets"
says = "targets: FAIL"
needs = ["build/dense/flow/results/final.def", "build/eco1/flow/results/final.def"]

[[fault]]
name = "cell_in_the_western_notch"
build = "sed -i '0,/+ PLACED ( [0-9]* [0-9]* ) N ;/s//+ PLACED ( 82080 20250 ) N ;/' build/dense/flow/results/placed.def"
command = "make dense-check-floorplan"
says = "check floorplan: FAIL"
needs = ["build/dense/flow/results/placed.def"]

[[fault]]
name = "command_pin_one_track_off"
build = '''perl -0pi -e 's/(- cmd_data\[0\] .*?\+ FIXED \( \d+ )(\d+)/$1.($2 + 48)/se' build/dense/flow/results/placed.def'''
command = "make dense-check-floorplan"
says = "check floorplan: FAIL"
needs = ["build/dense/flow/results/placed.def"]

[[fault]]
name = "bvalid_without_reset"
build = "sed -i '/s_axi_bvalid <= 1.b0;/d' build/eco1/project/rtl/et_axi_bridge.sv"
command = "make dense-four-state"
says = "FOUR-STATE FAIL"

[[fault]]
name = "broken_scan_chain"
build = "sed -i '0,/[.]SI([^)]*)/s//.SI(1'\"'\"'b0)/' build/dense/flow/results/6_final.v"
command = "make dense-scan-shift"
says = "scan shift: FAIL"
needs = ["build/dense/flow/results/6_final.v", "build/dense/flow/reports/scan_chains.txt"]

[[fault]]
name = "synthesized_irq_not_inverted"
build = '''perl -0pi -e 's/INVx1_ASAP7_75t_L (\S+) \(\n(\s*)\.Y\(irq\)/BUFx2_ASAP7_75t_L $1 (\n$2.Y(irq)/' build/dense/synth/memmingen_et.v'''
command = "make dense-equiv-synth"
says = "Verdict: NOT-EQUIVALENT"
needs = ["build/dense/synth/memmingen_et.v"]

[[fault]]
name = "final_command_bit_inverted"
build = '''perl -0pi -e '$count += s/BUF\w+_ASAP7_75t_(\w+) (\S+) \(\.A\(([^)]*)\),\n(\s*)\.Y\(cmd_data\[0\]\)\)/INVx2_ASAP7_75t_$1 $2 (.A($3),\n$4.Y(cmd_data[0]))/; END { die "no buffer drives cmd_data[0]\n" unless $count }' build/dense/flow/results/6_final.v'''
command = "make dense-equiv-final"
says = "Verdict: NOT-EQUIVALENT"
needs = ["build/dense/flow/results/6_final.v"]

[[fault]]
name = "abstract_without_irq"
build = "sed -i '/^  PIN irq$/,/^  END irq$/d' build/dense/flow/handoff/memmingen_et.lef"
command = "make dense-handoff-check"
says = "handoff-check: failed"
needs = ["build/dense/flow/results/6_final.odb", "build/dense/flow/handoff/memmingen_et.v",
    "build/dense/flow/handoff/memmingen_et.gds", "build/dense/flow/handoff/memmingen_et_slow.spef",
    "build/dense/flow/handoff/memmingen_et_fast.spef"]

# Every capacitance of the views' parasitics halved: they then time the block better than its sign-off.
[[fault]]
name = "views_with_half_the_capacitance"
build = '''perl -pi -e '$c = 1 if /^\*CAP/; $c = 0 if /^\*(RES|END|CONN)/; s/^(\*D_NET \S+ )(\S+)/$1.($2 \/ 2)/e; s/ (\S+)$/" ".($1 \/ 2)/e if $c && !/^\*CAP/' build/dense/flow/handoff/memmingen_et_slow.spef build/dense/flow/handoff/memmingen_et_fast.spef'''
command = "make dense-handoff-check"
says = "handoff-check: correlation: FAIL"
needs = ["build/dense/flow/results/6_final.odb", "build/dense/flow/results/final.def",
    "build/dense/flow/handoff/memmingen_et.v", "build/dense/flow/handoff/memmingen_et.gds",
    "build/dense/flow/handoff/memmingen_et_slow.spef", "build/dense/flow/handoff/memmingen_et_fast.spef"]
