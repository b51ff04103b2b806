import fnmatch
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import odb
from openroad import Design, Tech

# TARGETS
# The outline is sized for its utilization of cells and macros over the L, and placement may add
# buffers for up to the allowance (percent) before the outline must be derived again.
UTILIZATION_ALLOWANCE = (-2.0, 8.0)
CHAINS = 16
CHAIN_BALANCE = 1.05          # longest over shortest chain of one clock
PIN_LAYERS = ("M4", "M5", "M6", "M7")
CHANNEL_DEPTH = 10.0          # free core in front of an SRAM's pin edge, um
NORTH_FLUSH = 2.5             # largest gap from a capture SRAM to the north core edge, um
NOTCH_SETBACK = 0.2           # largest gap from a pin to its notch edge, um
PIN_REFERENCE = "flow/pin_reference.toml"
PIN_TOLERANCE = 0.005         # pin offset from the reference, um, against a track step of 0.048 um
FACING = ("cmd_*", "sense_*", "clk", "rst_n")

# Port groups: patterns, edge, and the stretch of that edge as a test on the pin's position, with H
# and the inner corner's x (w).
PIN_SIDES = [
    (("iq_*",), "west", lambda x, y, h, w: y < h / 2),
    (("scan_*",), "west", lambda x, y, h, w: y > h / 2),
    (("s_axi_*", "irq", "axi_clk", "axi_rst_n"), "north", lambda x, y, h, w: x < w),
    (("clk", "rst_n"), "north", lambda x, y, h, w: abs(x - w) <= 0.05 * h),
    (("cmd_*",), "notch_east", lambda x, y, h, w: y < h / 2),
    (("sense_*",), "notch_south", lambda x, y, h, w: x > w),
]

results = []


def record(name, failures, detail=""):
    results.append((name, failures))
    verdict = "pass" if not failures else "FAIL"
    print(f"check {name}: {verdict}{' (' + detail + ')' if detail else ''}")
    for failure in failures[:20]:
        print(f"    {failure}")
    if len(failures) > 20:
        print(f"    ... {len(failures) - 20} more")


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and value > 0 else None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


# Points of a routed net as (layer, x, y), decoded from its wire.
def wire_points(net):
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()
            yield layer, None, None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            yield layer, point[0], point[1]


# LOAD
arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 2:
    sys.exit("usage: check_floorplan.py PLACED.def config.mk")
def_path, config_path = arguments
project = Path(config_path).resolve().parent.parent
limits = tomllib.loads((project / "signoff" / "memmingen_et.limits.toml").read_text())

# OUTLINE TARGET
# Named by the flow's configuration. Its grid step and sized dimension serve the targets check only,
# and are read here so that an incomplete target fails in both checks.
unread = []


def target_setting(name, parse, kind):
    text = os.environ.get(name, "").strip()
    value = parse(text) if text else None
    if not text:
        unread.append(f"{name} is not set")
    elif value is None:
        unread.append(f"{name} is '{text}', not {kind}")
    return value


target = target_setting("CHECK_OUTLINE", lambda text: text if re.fullmatch(r"[a-z][a-z0-9_]*", text) else None,
                        "a name")
target_height = target_setting("CHECK_OUTLINE_HEIGHT", number, "a length in um")
target_arm = target_setting("CHECK_OUTLINE_WEST_ARM", number, "a length in um")
target_utilization = target_setting("CHECK_OUTLINE_UTILIZATION", number, "a percentage")
target_setting("CHECK_OUTLINE_STEP", number, "a length in um")
target_setting("CHECK_OUTLINE_SIZED", lambda text: text if text in ("height", "west_arm") else None,
               "height or west_arm")
if unread:
    print(f"check floorplan: FAIL (no outline target: {', '.join(unread)})")
    sys.exit(1)

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_path)
block = design.getBlock()
dbu = block.getDefUnits()
die = block.getDieArea()
H = die.yMax()
half = H // 2

# OUTLINE
# A box with its south-east part notched out, as a polygon die. The notch is H wide and H/2 tall,
# and the west arm ends at the inner corner.
points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
if points and points[0] == points[-1]:
    points = points[:-1]
xs = sorted({x for x, _ in points})
ys = sorted({y for _, y in points})
arm = xs[1] if len(points) == 6 and len(xs) == 3 and len(ys) == 3 else round(target_arm * dbu)
notch = (arm, die.yMin(), arm + H, half)
expected = {(0, 0), (arm, 0), (arm, half), (arm + H, half), (arm + H, H), (0, H)}
failures = []
if set(points) != expected or die.xMax() != arm + H:
    failures.append(f"die polygon {points} is not an L with a notch of H by H/2 = {H / dbu} by {half / dbu} um")
if H != round(target_height * dbu) or arm != round(target_arm * dbu):
    failures.append(f"H = {H / dbu:.3f} um and west arm {arm / dbu:.3f} um, the {target} target "
                    f"{target_height:.3f} and {target_arm:.3f} um")

# The flow makes the west arm equal to H when OUTLINE_WEST_ARM is not set.
height_setting = os.environ.get("OUTLINE_HEIGHT", "").strip()
arm_setting = os.environ.get("OUTLINE_WEST_ARM", "").strip()
if number(height_setting) != target_height:
    failures.append(f"OUTLINE_HEIGHT is {height_setting or 'not set'}, the {target} target {target_height}")
if arm_setting and number(arm_setting) != target_arm:
    failures.append(f"OUTLINE_WEST_ARM is {arm_setting}, the {target} target {target_arm}")
if not arm_setting and target_arm != target_height:
    failures.append(f"OUTLINE_WEST_ARM is not set, so the west arm is H, the {target} target {target_arm}")
record("outline", failures, f"H = {H / dbu:.3f} um, west arm {arm / dbu:.3f} um, {target} target")

# UTILIZATION
cell_area = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE"):
        cell_area += area
l_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
utilization = 100.0 * (cell_area + macro_area) / l_area
low, high = (target_utilization + allowance for allowance in UTILIZATION_ALLOWANCE)
failures = []
setting = os.environ.get("OUTLINE_UTILIZATION", "").strip()
if number(setting) != target_utilization:
    failures.append(f"OUTLINE_UTILIZATION is {setting or 'not set'}, the {target} target {target_utilization}")
if not low <= utilization <= high:
    failures.append(f"{utilization:.2f}% of the L lies outside {low}% to {high}%")
record("utilization", failures, f"{utilization:.2f}% of the L")

# KEEP-OUTS
# Nothing in the notch from the inner corner eastwards: no row, cell, pin or wire, and a placement
# blockage and routing obstructions on every routing layer over it.
failures = []
for row in block.getRows():
    if overlaps(row.getBBox(), *notch):
        failures.append(f"row {row.getName()} reaches into the notch")
for inst in block.getInsts():
    if inst.isPlaced() and overlaps(inst.getBBox(), *notch):
        failures.append(f"{inst.getName()} lies in the notch")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if overlaps(box, *notch):
                failures.append(f"pin {bterm.getName()} lies in the notch")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(box, *notch):
                layer = box.getTechLayer()
                failures.append(f"supply {'wire' if layer else 'via'} of {net.getName()}"
                                f"{' on ' + layer.getName() if layer else ''} in the notch")
    for layer, x, y in wire_points(net):
        if x is not None and notch[0] < x < notch[2] and notch[1] < y < notch[3]:
            failures.append(f"wire of {net.getName()} on {layer} in the notch")
            break
def covers_notch(box):
    return box.xMin() <= notch[0] and box.yMin() <= notch[1] and box.xMax() >= notch[2] and box.yMax() >= notch[3]


if not any(covers_notch(blockage.getBBox()) and not blockage.isSoft() for blockage in block.getBlockages()):
    failures.append("no hard placement blockage covers the notch")
routing_layers = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if covers_notch(obstruction.getBBox())}
for layer in routing_layers:
    if layer not in obstructed:
        failures.append(f"no obstruction covers the notch on {layer}")
record("keep-outs", failures)

# PIN SIDES
failures = []
placed_ports = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    groups = [group for group in PIN_SIDES if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[0])]
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(groups) != 1 or not boxes:
        failures.append(f"{name} belongs to {len(groups)} pin groups and has {len(boxes)} shapes")
        continue
    patterns, edge, stretch = groups[0]
    setback = int(NOTCH_SETBACK * dbu)
    for box in boxes:
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        on_edge = {
            "west": box.xMin() == 0,
            "north": box.yMax() == H,
            "notch_east": arm - setback <= box.xMax() <= arm and box.yMax() <= half,
            "notch_south": half <= box.yMin() <= half + setback and box.xMin() >= arm,
        }[edge]
        if layer not in PIN_LAYERS:
            failures.append(f"{name} is on {layer}")
        if not on_edge or not stretch(x, y, H, arm):
            failures.append(f"{name} at ({x / dbu:.2f}, {y / dbu:.2f}) is not on its stretch of the {edge} edge")
    placed_ports += 1
record("pin sides", failures, f"{placed_ports} ports")

# PIN REFERENCE
# The pins facing the converter, and the core clock and reset, keep release 1.1's offsets from the
# inner corner, and the west and north edges its order of ports, in every outline.
corner = die.xMax() - H
centres = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND") or not bterm.getBPins():
        continue
    box = bterm.getBBox()
    centres[bterm.getName()] = (box, (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
facing = {name for name in centres if any(fnmatch.fnmatchcase(name, pattern) for pattern in FACING)}
edges = {
    "west": sorted((name for name, (box, _, _) in centres.items() if box.xMin() == 0),
                   key=lambda name: (centres[name][2], name)),
    "north": sorted((name for name, (box, _, _) in centres.items() if box.yMax() == H),
                    key=lambda name: (centres[name][1], name)),
}

failures = []
try:
    reference = tomllib.loads((project / PIN_REFERENCE).read_text())
except (OSError, tomllib.TOMLDecodeError) as error:
    reference = None
    failures.append(f"the pin reference cannot be read: {error}")
if reference is not None:
    wanted = reference.get("offset", {})
    for name in sorted(facing - set(wanted)):
        failures.append(f"{name} is not in the reference")
    for name in sorted(set(wanted) - facing):
        failures.append(f"{name} is in the reference but has no pin")
    for name in sorted(facing & set(wanted)):
        _, x, y = centres[name]
        offset = ((x - corner) / dbu, (y - H / 2) / dbu)
        if max(abs(value - listed) for value, listed in zip(offset, wanted[name])) >= PIN_TOLERANCE:
            failures.append(f"{name} is at ({offset[0]:.3f}, {offset[1]:.3f}) um from the inner corner, "
                            f"the reference at ({wanted[name][0]:.3f}, {wanted[name][1]:.3f})")

    for edge, placed in edges.items():
        listed = reference.get("order", {}).get(edge, [])
        if placed != listed:
            place = next((index for index, pair in enumerate(zip(placed, listed)) if pair[0] != pair[1]),
                         min(len(placed), len(listed)))
            failures.append(f"the {edge} edge has {placed[place] if place < len(placed) else 'no port'} at "
                            f"place {place + 1}, the reference {listed[place] if place < len(listed) else 'none'}")
record("pin reference", failures, f"{len(facing)} offsets from the inner corner, order of "
       f"{len(edges['west'])} west and {len(edges['north'])} north ports")

# MACROS
# Every SRAM stands upright (its M4 supply bars run across the M5 straps) with its pin edge facing
# free core. Capture SRAMs sit flush with the north edge, each back to back with another or with its
# back on the west or east core edge.
failures = []
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
core = block.getCoreArea()
site = block.getRows()[0].getSite().getWidth() if block.getRows() else 0
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if inst.getOrient() not in ("R0", "MY"):
        failures.append(f"{name} is turned {inst.getOrient()}")
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    middle = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
    west = middle < (box.xMin() + box.xMax()) / 2
    depth = int(CHANNEL_DEPTH * dbu)
    front = (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax()) if west else \
        (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax())
    blocked_by = [other.getName() for other in macros if other is not inst and overlaps(other.getBBox(), *front)]
    if front[0] < core.xMin() or front[2] > core.xMax() or overlaps(box, *notch) or blocked_by:
        failures.append(f"{name} faces {'west' if west else 'east'} into "
                        f"{', '.join(blocked_by) if blocked_by else 'the die edge'}")
    if inst.getMaster().getName() == "fakeram_256x64":
        if core.yMax() - box.yMax() > NORTH_FLUSH * dbu:
            failures.append(f"{name} stands {(core.yMax() - box.yMax()) / dbu:.2f} um below the north core edge")
        back = box.xMax() if west else box.xMin()
        partners = [other for other in macros if other is not inst
                    and abs((other.getBBox().xMin() if west else other.getBBox().xMax()) - back) <= 0.1 * dbu
                    and other.getBBox().yMin() == box.yMin()]
        core_edge = core.xMax() if west else core.xMin()
        if not partners and abs(back - core_edge) > site:
            failures.append(f"{name} has no SRAM back to back with it, and its back is not on the core edge")
record("macros", failures, f"{len(macros)} SRAMs")

# SCAN CHAINS
# Traced through the netlist: scan_in[i], then each flop's QN to the next flop's SI, to scan_out[i].
def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = driver_of(net)
        if driver is None:
            return None
        cell = driver.getInst()
        clock_input = cell.findITerm("CLK") or cell.findITerm("A")
        net = clock_input.getNet() if clock_input else None
    return None


def data_source(inst):
    net = inst.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return None
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return "port"
        driver = driver_of(net)
        if driver is None:
            return None
        cell = driver.getInst()
        if cell.getMaster().getName().startswith("SDF"):
            return cell
        if not is_buffer(cell):
            return None
        net = cell.findITerm("A").getNet()
    return None


def next_scan_flops(net):
    found = []
    for iterm in net.getITerms():
        cell = iterm.getInst()
        if iterm.getMTerm().getName() == "SI" and cell.getMaster().getName().startswith("SDF"):
            found.append(cell)
        elif is_buffer(cell) and iterm.isInputSignal():
            output = [term for term in cell.getITerms() if term.isOutputSignal()][0]
            if output.getNet() is not None:
                found.extend(next_scan_flops(output.getNet()))
    return found


def reaches_port(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        cell = iterm.getInst()
        if is_buffer(cell) and iterm.isInputSignal():
            output = [term for term in cell.getITerms() if term.isOutputSignal()][0]
            if output.getNet() is not None and reaches_port(output.getNet(), port):
                return True
    return False


failures = []
flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if plain:
    failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
axi_chains = [int(index) for index in os.environ.get("SCAN_AXI_CHAINS", "").split()]
chained = set()
lengths = {}
for index in range(CHAINS):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        failures.append(f"scan_in[{index}] is missing or unconnected")
        continue
    net = scan_in.getNet()
    order = []
    while True:
        following = next_scan_flops(net)
        if len(following) > 1:
            failures.append(f"chain {index} forks after {order[-1].getName() if order else 'scan_in'}")
            break
        if not following:
            break
        flop = following[0]
        if flop.getName() in chained:
            failures.append(f"chain {index} meets {flop.getName()} a second time")
            break
        chained.add(flop.getName())
        order.append(flop)
        net = flop.findITerm("QN").getNet()
        if net is None:
            break
    if not order:
        failures.append(f"chain {index} holds no flop")
        continue
    if net is None or not reaches_port(net, f"scan_out[{index}]"):
        failures.append(f"chain {index} does not end on scan_out[{index}]")
    roots = {clock_root(flop) for flop in order}
    wanted = "axi_clk" if index in axi_chains else "clk"
    if roots != {wanted}:
        failures.append(f"chain {index} is clocked by {sorted(str(root) for root in roots)}, not {wanted} alone")
    source = data_source(order[-1])
    if source == "port" or (source is not None and clock_root(source) != clock_root(order[-1])):
        failures.append(f"chain {index} ends on {order[-1].getName()}, whose D comes from "
                        f"{'a port' if source == 'port' else 'the other clock'}")
    lengths[index] = len(order)
missing = sorted(set(flops) - chained)
if missing:
    failures.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
if not axi_chains:
    failures.append("no chain is set aside for axi_clk")
core_lengths = [length for index, length in lengths.items() if index not in axi_chains]
axi_lengths = [length for index, length in lengths.items() if index in axi_chains]
for group in (core_lengths, axi_lengths):
    if group and max(group) > CHAIN_BALANCE * min(group) + 1:
        failures.append(f"chain lengths {min(group)} to {max(group)} are out of balance")
if core_lengths and axi_lengths and max(axi_lengths) > CHAIN_BALANCE * max(core_lengths) + 1:
    failures.append(f"the axi_clk chains ({max(axi_lengths)}) are longer than the clk chains ({max(core_lengths)})")
summary = ", ".join(f"{index}:{lengths[index]}" for index in sorted(lengths))
record("scan chains", failures, f"{len(chained)} flops; {summary}")

# ROUTING LAYERS
# Signals and clocks up to the limits' top layer, in the flow's settings and in any routed wire.
failures = []
top = limits["routing"]["top_layer"]
order = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
for setting in ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
    value = os.environ.get(setting)
    if value is None and setting == "MAX_CLK_ROUTING_LAYER":
        continue
    if value not in order or order.index(value) > order.index(top):
        failures.append(f"{setting} is {value}, above {top}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    layers = {layer for layer, x, y in wire_points(net) if layer is not None}
    for layer in sorted(layers):
        if order.index(layer) > order.index(top):
            failures.append(f"{net.getName()} is routed on {layer}")
record("routing layers", failures, f"signals up to {top}")

broken = [name for name, failures in results if failures]
print(f"check floorplan: {'FAIL (' + ', '.join(broken) + ')' if broken else 'pass'}")

# The database's Python bindings leave rectangles that the interpreter would list as leaks on its
# way out, so the script leaves without that cleanup.
sys.stdout.flush()
os._exit(1 if broken else 0)
