import argparse
import fnmatch
import re
import sys
from pathlib import Path

# TARGETS OF THE REQUIREMENTS
SLVT_LIMIT_PCT = 35.0
UTILIZATION_PCT = 54.0
OUTLINE_GRID_UM = 0.54           # H is a whole number of double rows
TOP_SIGNAL_LAYER = 7             # signals on M1 to M7
SUPPLY_LAYERS = ("M8", "M9")
LOOPS = ("u_slew.command_q", "u_lms.accumulator_q")
NOTCH_SETBACK_UM = 0.2           # largest gap from a pin to its notch edge
CLOCK_PIN_REACH = 0.05           # clk and rst_n lie within this share of H from x = H

# Port groups: patterns, edge and the stretch of that edge, as a test on the pin's centre.
PIN_GROUPS = [
    (("iq_*",), "west", lambda x, y, h: y < h / 2, "west edge, lower half"),
    (("scan_*",), "west", lambda x, y, h: y > h / 2, "west edge, upper half"),
    (("cmd_*",), "notch_east", lambda x, y, h: y < h / 2, "notch edge facing east"),
    (("sense_*",), "notch_south", lambda x, y, h: x > h, "notch edge facing south"),
    (("s_axi_*", "irq", "axi_clk", "axi_rst_n"), "north", lambda x, y, h: x < h, "north edge, west half"),
    (("clk", "rst_n"), "north", lambda x, y, h: abs(x - h) <= CLOCK_PIN_REACH * h, "north edge, near x = H"),
]


class Unparsed(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS ([A-Z]+(?: [A-Z]+)?)", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not kind or not size:
                raise Unparsed(f"{path}: macro {name} without CLASS or SIZE")
            masters[name] = (kind.group(1).strip(), float(size.group(1)) * float(size.group(2)))
    return masters


def read_tech_vias(path):
    text = Path(path).read_text()
    vias = {}
    for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", text, re.M | re.S):
        vias[match.group(1)] = {layer for layer in re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M)
                                if layer.startswith("M")}
    return vias


# DEF
def def_sections(path):
    sections = {}
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if name is None:
                match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS) \d+ ;", line)
                if match:
                    name = match.group(1)
                    lines = []
                elif line.startswith(("DIEAREA", "UNITS DISTANCE")):
                    sections[line.split()[0]] = line
                continue
            if line.startswith(f"END {name}"):
                sections[name] = lines
                name = None
                continue
            lines.append(line)
    for required in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if required not in sections:
            raise Unparsed(f"{path}: no {required} section")
    return sections


def statements(lines):
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        raise Unparsed(f"unfinished statement {' '.join(current)[:80]}")


def die_outline(sections):
    units = int(sections["UNITS"].split()[3])
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", sections["DIEAREA"])]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise Unparsed(f"DIEAREA {sections['DIEAREA'].strip()} is not an L")
    height = ys[2]
    expected = {(0, 0), (height, 0), (height, height / 2), (2 * height, height / 2), (2 * height, height),
                (0, height)}
    if set(points) != expected:
        raise Unparsed(f"DIEAREA {sections['DIEAREA'].strip()} is not the L of H = {height} um")
    return units, height


# CHECKS
def vt_mix(sections, masters):
    counts = {}
    areas = {}
    left_out = {}
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise Unparsed(f"component {statement[:80]}")
        master = match.group(2)
        if master not in masters:
            raise Unparsed(f"component master {master} is in no LEF")
        kind, area = masters[master]
        if kind != "CORE" and not kind.startswith("CORE "):
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        if kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or kind.startswith("ENDCAP"):
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        vt = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        vt = vt.group(1) if vt else "other"
        counts[vt] = counts.get(vt, 0) + 1
        areas[vt] = areas.get(vt, 0.0) + area
    return counts, areas, left_out


def pin_places(sections, units):
    pins = {}
    for statement in statements(sections["PINS"]):
        name = re.match(r"- (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layers or not place:
            raise Unparsed(f"pin {name} has no shape or placement")
        if place.group(3) != "N":
            raise Unparsed(f"pin {name} is turned {place.group(3)}")
        x0, y0 = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (x0 + int(a)) / units, (y0 + int(b)) / units, (x0 + int(c)) / units, (y0 + int(d)) / units)
                 for layer, a, b, c, d in layers]
        pins[name] = (use.group(1) if use else "SIGNAL", boxes)
    return pins


def check_pins(pins, height):
    failures = []
    setback = 0.0
    for name, (use, boxes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        bit = re.sub(r"\[\d+\]$", "", name)
        groups = [group for group in PIN_GROUPS if any(fnmatch.fnmatchcase(bit, pattern) for pattern in group[0])]
        if len(groups) != 1:
            failures.append(f"{name} belongs to {len(groups)} port groups")
            continue
        _, edge, stretch, description = groups[0]
        for layer, x0, y0, x1, y1 in boxes:
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            gap = {"west": x0, "north": height - y1, "notch_east": height - x1, "notch_south": y0 - height / 2}[edge]
            inside = {"west": True, "north": True, "notch_east": y1 <= height / 2, "notch_south": x0 >= height}[edge]
            allowed = NOTCH_SETBACK_UM if edge.startswith("notch") else 0.0
            setback = max(setback, gap)
            if not (-1e-6 <= gap <= allowed + 1e-6 and inside and stretch(x, y, height)):
                failures.append(f"{name} at ({x:.3f}, {y:.3f}) is not on the {description}")
            number = re.fullmatch(r"M(\d+)", layer)
            if not number or int(number.group(1)) > TOP_SIGNAL_LAYER:
                failures.append(f"{name} is on {layer}")
    return failures, setback


ROUTE_KEYWORDS = re.compile(r"-?\d+|\*|[+()]|RECT|VIRTUAL|TAPER|MASK|STYLE|TAPERRULE|SHAPE|[FN]?[NSEW]")
SHAPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE",
          "FILLWIRE", "FILLWIREOPC", "DRCFILL"}


def routing_layers(sections, tech_vias):
    vias = dict(tech_vias)
    for statement in statements(sections.get("VIAS", [])):
        name = re.match(r"- (\S+)", statement).group(1)
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        rects = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
        if layers:
            vias[name] = {layers.group(1), layers.group(2)}
        elif rects:
            vias[name] = {layer for layer in rects if re.fullmatch(r"M\d+", layer)}
        else:
            raise Unparsed(f"via {statement[:80]}")

    # Layers of one net's wires and vias
    def layers_of(statement):
        used = set()
        start = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b", statement)
        if not start:
            return used
        for token in statement[start.end():].rstrip(" ;").split():
            if re.fullmatch(r"M\d+", token):
                used.add(token)
            elif token in vias:
                used |= vias[token]
            elif token in ("NEW", "ROUTED", "FIXED", "COVER") or token in SHAPES or ROUTE_KEYWORDS.fullmatch(token):
                continue
            elif token == "USE" or token == "PROPERTY" or token == "WEIGHT":
                break
            else:
                raise Unparsed(f"routing word {token} in {statement[:60]}")
        return used

    signal = {}
    for statement in statements(sections["NETS"]):
        for layer in layers_of(statement):
            signal[layer] = signal.get(layer, 0) + 1
    supply = {}
    for statement in statements(sections["SPECIALNETS"]):
        for layer in layers_of(statement):
            supply[layer] = supply.get(layer, 0) + 1
    return signal, supply


def span(layers):
    numbers = sorted(int(layer[1:]) for layer in layers if re.fullmatch(r"M\d+", layer))
    return f"M{numbers[0]} to M{numbers[-1]}" if numbers else "none"


def read_outline(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and re.fullmatch(r"-?[\d.]+", fields[1]):
            values[fields[0]] = float(fields[1])
        elif fields and fields[0] in ("die_area", "core_area"):
            continue
        else:
            raise Unparsed(f"{path}:{number}: {line}")
    for key in ("cell_area_um2", "scan_growth_um2", "macro_area_um2", "h_um"):
        if key not in values:
            raise Unparsed(f"{path}: no {key}")
    return values


def read_loops(path):
    slack = {}
    pattern = re.compile(r"loop (\S+) (setup_slow_ps|hold_fast_ps) (-?[\d.]+)$")
    for line in Path(path).read_text().splitlines():
        if line.startswith("loop "):
            match = pattern.match(line.strip())
            if not match:
                raise Unparsed(f"{path}: {line}")
            slack[(match.group(1), match.group(2))] = float(match.group(3))
    return slack


def main():
    parser = argparse.ArgumentParser(description="Targets of the requirements that the sign-off command does not "
                                                 "measure, read from a placed or routed DEF and the flow's reports.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="the flow's report of the same stage, with the loop slack")
    parser.add_argument("--outline", required=True, help="the floorplan's outline report")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    arguments = parser.parse_args()

    rows = []

    def record(item, measured, limit, passed):
        rows.append((item, measured, limit, "PASS" if passed else "FAIL"))

    try:
        masters = read_lef(arguments.lef)
        tech_vias = read_tech_vias(arguments.tech_lef)
        sections = def_sections(arguments.def_path)
        units, height = die_outline(sections)
        outline = read_outline(arguments.outline)
        loops = read_loops(arguments.report)

        # VT MIX
        counts, areas, left_out = vt_mix(sections, masters)
        total = sum(counts.values())
        total_area = sum(areas.values())
        if total == 0:
            raise Unparsed(f"{arguments.def_path}: no standard cell")
        print(f"Vt mix of {arguments.def_path}: {total} standard cells, by the suffix of the cell name")
        print(f"{'Vt':<6} {'cells':>7} {'share':>7} {'area um2':>9} {'share':>7}")
        for vt in sorted(counts):
            print(f"{vt:<6} {counts[vt]:>7} {100.0 * counts[vt] / total:>6.1f}% {areas[vt]:>9.1f} "
                  f"{100.0 * areas[vt] / total_area:>6.1f}%")
        print("left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
        print()
        slvt = 100.0 * counts.get("SL", 0) / total
        record("SLVT share of standard cells", f"{slvt:.1f}% ({counts.get('SL', 0)} of {total})",
               f"at most {SLVT_LIMIT_PCT:.0f}%", slvt <= SLVT_LIMIT_PCT)

        # UTILIZATION
        # The outline is the smallest L on the grid that holds the floorplan's cells and macros at 54%.
        if abs(outline["h_um"] - height) > 1e-3:
            raise Unparsed(f"{arguments.outline}: H = {outline['h_um']} um, the DEF's die has H = {height} um")
        area = outline["cell_area_um2"] + outline["scan_growth_um2"] + outline["macro_area_um2"]
        utilization = 100.0 * area / (1.5 * height * height)
        smaller = 100.0 * area / (1.5 * (height - OUTLINE_GRID_UM) ** 2)
        record("utilization over the L at the floorplan", f"{utilization:.2f}% (H = {height:.3f} um)",
               f"{UTILIZATION_PCT:.0f}%, on a {OUTLINE_GRID_UM} um grid of H",
               utilization <= UTILIZATION_PCT < smaller)
        placed_area = total_area + outline["macro_area_um2"]
        print(f"utilization over the L of this stage: {100.0 * placed_area / (1.5 * height * height):.2f}% "
              f"({total_area:.1f} um2 of standard cells, {outline['macro_area_um2']:.1f} um2 of macros)")

        # PINS
        pins = pin_places(sections, units)
        failures, setback = check_pins(pins, height)
        signal_pins = sum(1 for use, _ in pins.values() if use not in ("POWER", "GROUND"))
        record("pins on their edges", f"{signal_pins - len({failure.split()[0] for failure in failures})} of "
               f"{signal_pins} ports, largest setback {setback:.3f} um",
               f"edges of the plan, notch setback at most {NOTCH_SETBACK_UM} um", not failures)

        # ROUTING LAYERS
        signal, supply = routing_layers(sections, tech_vias)
        high = sorted(layer for layer in signal
                      if not re.fullmatch(r"M(\d+)", layer) or int(layer[1:]) > TOP_SIGNAL_LAYER)
        supply_missing = [layer for layer in SUPPLY_LAYERS if layer not in supply]
        supply_pins = {layer for use, boxes in pins.values() if use in ("POWER", "GROUND") for layer, *_ in boxes}
        layer_failures = [f"signal wires on {layer} in {signal[layer]} nets" for layer in high]
        layer_failures += [f"no supply wire on {layer}" for layer in supply_missing]
        if supply_pins != {SUPPLY_LAYERS[-1]}:
            layer_failures.append(f"supply pins on {sorted(supply_pins)}")
        if not signal:
            layer_failures.append("no signal net is routed")
        failures += layer_failures
        record("routing layers", f"signals {span(signal)}, supply {span(supply)}",
               f"signals M1 to M{TOP_SIGNAL_LAYER}, supply pins on {SUPPLY_LAYERS[-1]}", not layer_failures)

        # LOOPS
        for loop in LOOPS:
            for key, corner, label in (("setup_slow_ps", "SS", "setup"), ("hold_fast_ps", "FF", "hold")):
                value = loops.get((loop, key))
                if value is None:
                    raise Unparsed(f"{arguments.report}: no {key} of the loop {loop}")
                record(f"{label} slack of {loop} at {corner}", f"{value:.1f} ps", "at least 0 ps", value >= 0.0)
        setting = min(LOOPS, key=lambda loop: loops[(loop, "setup_slow_ps")])
        print(f"the loop with the least setup slack at SS is {setting}")
    except (Unparsed, OSError, ValueError) as problem:
        print(f"targets: FAIL, cannot read {problem}")
        return 1

    print()
    widths = [max(len(row[column]) for row in rows + [("target", "measured", "limit", "")]) for column in range(3)]
    print(f"{'target':<{widths[0]}}  {'measured':<{widths[1]}}  {'limit':<{widths[2]}}  result")
    for item, measured, limit, result in rows:
        print(f"{item:<{widths[0]}}  {measured:<{widths[1]}}  {limit:<{widths[2]}}  {result}")
    for failure in failures[:30]:
        print(f"  {failure}")
    failed = sum(1 for row in rows if row[3] == "FAIL")
    print(f"targets: {'PASS' if not failed else 'FAIL'}, {len(rows) - failed} of {len(rows)} met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
