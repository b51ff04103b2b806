import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

# TARGETS OF THE REQUIREMENTS
SLVT_LIMIT_PCT = 35.0
TOP_SIGNAL_LAYER = 7             # signals on M1 to M7
SUPPLY_LAYERS = ("M8", "M9")
LOOPS = ("u_slew.command_q", "u_lms.accumulator_q")
NOTCH_SETBACK_UM = 0.2           # largest gap from a pin to its notch edge
CLOCK_PIN_REACH = 0.05           # clk and rst_n lie within this share of H from the inner corner

# OUTLINE TARGET
# Each flow configuration names its outline, the smallest L on its grid that holds the floorplan's
# cells and macros at its utilization. The release sizes H in whole double rows with the west arm
# equal to H. A derivative keeps H and the notch and sizes the west arm in steps of whole sites and
# M4 and M5 tracks counted from H.
SIZED = {"height": "H", "west_arm": "the west arm"}
INCLUDE = re.compile(r"include \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)")
ASSIGNMENT = re.compile(r"(?:override\s+)?(?:export\s+)?([A-Za-z_]\w*)\s*(:?=|\?=|\+=|=)\s*(.*)")

# Port groups: patterns, edge and the stretch of that edge, as a test on the pin's centre with H and
# the inner corner's x (w).
PIN_GROUPS = [
    (("iq_*",), "west", lambda x, y, h, w: y < h / 2, "west edge, lower half"),
    (("scan_*",), "west", lambda x, y, h, w: y > h / 2, "west edge, upper half"),
    (("cmd_*",), "notch_east", lambda x, y, h, w: y < h / 2, "notch edge facing east"),
    (("sense_*",), "notch_south", lambda x, y, h, w: x > w, "notch edge facing south"),
    (("s_axi_*", "irq", "axi_clk", "axi_rst_n"), "north", lambda x, y, h, w: x < w,
     "north edge, west of the inner corner"),
    (("clk", "rst_n"), "north", lambda x, y, h, w: abs(x - w) <= CLOCK_PIN_REACH * h,
     "north edge, near the inner corner"),
]


class Unparsed(Exception):
    pass


# Assignments of a flow configuration and of the files it includes from its own folder, the later
# winning, as make reads them.
def read_config(path, values=None, depth=0):
    values = {} if values is None else values
    if depth > 8:
        raise Unparsed(f"{path}: includes nested more than 8 deep")
    logical = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if logical and logical[-1][1].endswith("\\"):
            logical[-1] = (logical[-1][0], logical[-1][1][:-1] + " " + line.strip())
        else:
            logical.append((number, line.strip()))
    for number, line in logical:
        if not line or line.startswith("#"):
            continue
        include = INCLUDE.fullmatch(line)
        assignment = ASSIGNMENT.fullmatch(line)
        if include:
            read_config(Path(path).parent / include.group(1), values, depth + 1)
        elif assignment:
            name, operator, value = assignment.groups()
            value = re.sub(r"\s*#.*$", "", value).strip()
            if operator == "+=":
                values[name] = f"{values.get(name, '')} {value}".strip()
            elif operator != "?=" or name not in values:
                values[name] = value
        else:
            raise Unparsed(f"{path}:{number}: {line}")
    return values


def outline_target(path):
    values = read_config(path)

    def setting(name, parse, kind):
        text = values.get(name, "")
        if not text:
            raise Unparsed(f"{path}: no {name}")
        value = parse(text)
        if value is None:
            raise Unparsed(f"{path}: {name} is '{text}', not {kind}")
        return value

    def length(text):
        try:
            value = float(text)
        except ValueError:
            return None
        return value if math.isfinite(value) and value > 0 else None

    return {
        "name": setting("CHECK_OUTLINE", lambda text: text if re.fullmatch(r"[a-z][a-z0-9_]*", text) else None,
                        "a name"),
        "height": setting("CHECK_OUTLINE_HEIGHT", length, "a length in um"),
        "arm": setting("CHECK_OUTLINE_WEST_ARM", length, "a length in um"),
        "utilization": setting("CHECK_OUTLINE_UTILIZATION", length, "a percentage"),
        "step": setting("CHECK_OUTLINE_STEP", length, "a length in um"),
        "sized": setting("CHECK_OUTLINE_SIZED", lambda text: text if text in SIZED else None, "height or west_arm"),
    }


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


# The die is an L whose notch, H wide and H/2 tall, lies east of the inner corner at x = arm.
def die_outline(sections):
    units = int(sections["UNITS"].split()[3])
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", sections["DIEAREA"])]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise Unparsed(f"DIEAREA {sections['DIEAREA'].strip()} is not an L")
    height = ys[2]
    arm = xs[1]
    expected = {(0, 0), (arm, 0), (arm, ys[1]), (arm + height, ys[1]), (arm + height, height), (0, height)}
    if set(points) != expected or 2 * ys[1] != height:
        raise Unparsed(f"DIEAREA {sections['DIEAREA'].strip()} is not an L with a notch of H by H/2 "
                       f"(H = {height / units} um)")
    return units, height / units, arm / units


def l_area(height, arm):
    return arm * height + height * height / 2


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


def port_groups(name):
    bit = re.sub(r"\[\d+\]$", "", name)
    return [group for group in PIN_GROUPS if any(fnmatch.fnmatchcase(bit, pattern) for pattern in group[0])]


def check_pins(pins, height, arm):
    failures = []
    setback = 0.0
    for name, (use, boxes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        groups = port_groups(name)
        if len(groups) != 1:
            failures.append(f"{name} belongs to {len(groups)} port groups")
            continue
        _, edge, stretch, description = groups[0]
        for layer, x0, y0, x1, y1 in boxes:
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            gap = {"west": x0, "north": height - y1, "notch_east": arm - x1, "notch_south": y0 - height / 2}[edge]
            inside = {"west": True, "north": True, "notch_east": y1 <= height / 2, "notch_south": x0 >= arm}[edge]
            allowed = NOTCH_SETBACK_UM if edge.startswith("notch") else 0.0
            setback = max(setback, gap)
            if not (-1e-6 <= gap <= allowed + 1e-6 and inside and stretch(x, y, height, arm)):
                failures.append(f"{name} at ({x:.3f}, {y:.3f}) is not on the {description}")
            number = re.fullmatch(r"M(\d+)", layer)
            if not number or int(number.group(1)) > TOP_SIGNAL_LAYER:
                failures.append(f"{name} is on {layer}")
    return failures, setback


# PINS AGAINST A REFERENCE
# Notch pins keep their offset from the inner corner, layer and shape, west pins their y, and every
# edge its order of ports. The differences are in um, largest per group.
NOTCH_GROUPS = ("cmd_*", "sense_*")
WEST_GROUPS = ("iq_*", "scan_*")
EDGE_AXES = {"west": 2, "north": 1, "notch_east": 2, "notch_south": 1}


def compare_pins(pins, arm, reference, reference_arm, units):
    failures = []
    differences = {group: 0.0 for group in NOTCH_GROUPS + WEST_GROUPS}
    tolerance = 0.5 / units
    ports = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    reference_ports = {name for name, (use, _) in reference.items() if use not in ("POWER", "GROUND")}
    for name in sorted(ports ^ reference_ports):
        failures.append(f"{name} is in {'this DEF' if name in ports else 'the reference'} alone")

    for name in sorted(ports & reference_ports):
        groups = port_groups(name)
        if len(groups) != 1:
            continue
        group = groups[0][0][0]
        boxes = sorted(pins[name][1])
        reference_boxes = sorted(reference[name][1])
        if group in NOTCH_GROUPS:
            boxes = [(layer, x0 - arm, y0, x1 - arm, y1) for layer, x0, y0, x1, y1 in boxes]
            reference_boxes = [(layer, x0 - reference_arm, y0, x1 - reference_arm, y1)
                               for layer, x0, y0, x1, y1 in reference_boxes]
            coordinates = slice(1, 5)
        elif group in WEST_GROUPS:
            coordinates = slice(2, 5, 2)
        else:
            continue
        if [box[0] for box in boxes] != [box[0] for box in reference_boxes]:
            failures.append(f"{name} has shapes on {[box[0] for box in boxes]}, "
                            f"the reference on {[box[0] for box in reference_boxes]}")
            continue
        difference = max(abs(value - reference_value) for box, reference_box in zip(boxes, reference_boxes)
                         for value, reference_value in zip(box[coordinates], reference_box[coordinates]))
        differences[group] = max(differences[group], difference)
        if difference > tolerance:
            failures.append(f"{name} is {difference:.3f} um off its place in the reference")

    # Order along each edge
    def order(table, names, edge):
        on_edge = [name for name in names if len(port_groups(name)) == 1 and port_groups(name)[0][1] == edge]
        axis = EDGE_AXES[edge]
        return sorted(on_edge, key=lambda name: ((table[name][1][0][axis] + table[name][1][0][axis + 2]) / 2, name))

    common = ports & reference_ports
    for edge in EDGE_AXES:
        placed = order(pins, common, edge)
        wanted = order(reference, common, edge)
        if placed != wanted:
            first = next(index for index, (one, other) in enumerate(zip(placed, wanted)) if one != other)
            failures.append(f"the {edge} edge has {placed[first]} where the reference has {wanted[first]}")
    return failures, differences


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
    for key in ("cell_area_um2", "scan_growth_um2", "macro_area_um2", "h_um", "west_arm_um"):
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
    parser.add_argument("--config", required=True, help="the flow configuration that names the outline target")
    parser.add_argument("--pins-like", help="a DEF whose notch and west pins this DEF must keep")
    arguments = parser.parse_args()

    rows = []

    def record(item, measured, limit, passed):
        rows.append((item, measured, limit, "PASS" if passed else "FAIL"))

    try:
        target = outline_target(arguments.config)
        masters = read_lef(arguments.lef)
        tech_vias = read_tech_vias(arguments.tech_lef)
        sections = def_sections(arguments.def_path)
        units, height, arm = die_outline(sections)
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

        # OUTLINE
        record("outline of the die", f"H = {height:.3f} um, west arm {arm:.3f} um",
               f"{target['name']}: H = {target['height']} um, west arm {target['arm']} um",
               abs(height - target["height"]) < 0.5 / units and abs(arm - target["arm"]) < 0.5 / units)

        # UTILIZATION
        # The outline report must be the die's own, and one step less on the grid would exceed the target.
        area = outline["cell_area_um2"] + outline["scan_growth_um2"] + outline["macro_area_um2"]
        utilization = 100.0 * area / l_area(height, arm)
        step = target["step"]
        if target["sized"] == "height":
            smaller = 100.0 * area / l_area(height - step, arm - step)
        else:
            smaller = 100.0 * area / l_area(height, arm - step)
        reported = abs(outline["h_um"] - height) <= 1e-3 and abs(outline["west_arm_um"] - arm) <= 1e-3
        measured = f"{utilization:.2f}% (H = {height:.3f} um, west arm {arm:.3f} um)"
        if not reported:
            measured = f"outline report for H = {outline['h_um']:.3f} um, west arm {outline['west_arm_um']:.3f} um"
        record("utilization over the L at the floorplan", measured,
               f"{target['utilization']:g}%, on a {step} um grid of {SIZED[target['sized']]}",
               reported and utilization <= target["utilization"] < smaller)
        placed_area = total_area + outline["macro_area_um2"]
        print(f"utilization over the L of this stage: {100.0 * placed_area / l_area(height, arm):.2f}% "
              f"({total_area:.1f} um2 of standard cells, {outline['macro_area_um2']:.1f} um2 of macros)")

        # PINS
        pins = pin_places(sections, units)
        failures, setback = check_pins(pins, height, arm)
        signal_pins = sum(1 for use, _ in pins.values() if use not in ("POWER", "GROUND"))
        record("pins on their edges", f"{signal_pins - len({failure.split()[0] for failure in failures})} of "
               f"{signal_pins} ports, largest setback {setback:.3f} um",
               f"edges of the plan, notch setback at most {NOTCH_SETBACK_UM} um", not failures)

        if arguments.pins_like:
            reference_sections = def_sections(arguments.pins_like)
            reference_units, _, reference_arm = die_outline(reference_sections)
            reference = pin_places(reference_sections, reference_units)
            reference_failures, differences = compare_pins(pins, arm, reference, reference_arm, units)
            print(f"pins against {arguments.pins_like}, largest difference: " +
                  ", ".join(f"{group} {difference:.3f} um" for group, difference in differences.items()) +
                  " (notch pins from the inner corner, west pins in y)")
            count = len(reference_failures)
            record("pins as in the reference", f"{count} difference{'' if count == 1 else 's'}, largest offset "
                   f"{max(differences.values()):.3f} um",
                   "notch offsets and shapes, west y, edge order", not reference_failures)
            failures += reference_failures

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
