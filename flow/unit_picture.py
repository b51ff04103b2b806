#!/usr/bin/env python3
import re
import subprocess
import sys
from array import array
from pathlib import Path

USAGE = "usage: unit_picture.py LAYOUT_DUMP PICTURE"

# UNITS
UNITS = [
    ("u_cordic", "CORDIC", "#1f77b4"),
    ("u_interp", "half-band interpolator", "#17becf"),
    ("u_shaping", "shaping table", "#2ca02c"),
    ("u_basis", "basis", "#ff7f0e"),
    ("u_poly", "polynomial", "#9467bd"),
    ("u_slew", "slew limiter", "#d62728"),
    ("u_capture", "capture", "#e377c2"),
    ("u_lms", "LMS", "#6b8e23"),
    ("u_axi_bridge", "AXI bridge", "#8c564b"),
    ("u_regs", "registers", "#f5c400"),
]
TOP_LEVEL = ("top level: port registers, clock gates, reset synchronizers, logic between units", "#000000")
ADDED = ("added by the layout: clock tree, hold, repair and port buffers, spare gates", "#a0a0a0")
TOP_INDEX, ADDED_INDEX = len(UNITS), len(UNITS) + 1

# Cells that placement, clock tree synthesis, repair and the spare gates' script insert carry these names.
ADDED_NAME = re.compile(
    r"^(clkbuf|clkload|rebuffer|hold|input|output|split|clone|wire|max_length|load_slew|"
    r"sram_clock_buffer|spare|ANTENNA)[_0-9]")

# PIN GROUPS
CLOCK_GROUP = "clocks, resets"
PIN_GROUPS = [
    ("I/Q in", re.compile(r"^iq_"), "#0050d0"),
    ("command out", re.compile(r"^cmd_"), "#d00000"),
    ("sense in", re.compile(r"^sense_"), "#00a000"),
    ("AXI4-Lite, irq", re.compile(r"^(s_axi_|irq$)"), "#9000b0"),
    (CLOCK_GROUP, re.compile(r"^(axi_)?(clk|rst_n)$"), "#000000"),
    ("scan", re.compile(r"^scan_"), "#e07000"),
]

# DRAWING
SCALE = 4.25  # px per um
LEFT, RIGHT, TOP, BELOW, LEGEND = 44, 16, 62, 22, 196
COVERAGE = 0.3  # share of the area around a pixel that cells must cover to colour it
SMOOTH = 1  # pixels on each side over which coverage is averaged
PIN_LENGTH, CLOCK_PIN_LENGTH = 10, 24
CLOCK_CLUSTER = 10.0  # um between clock pins named under one label
FONT = "DejaVu-Sans"
FONT_BOLD = "DejaVu-Sans-Bold"
FONT_NARROW = "DejaVu-Sans-Condensed"
CHARACTER_WIDTH = 8.0  # px per character of a 13 px bold label, for keeping labels on the canvas
TEXT = "#202020"
NOTE = "#606060"
DIE_FILL = "#f4f4f4"
OUTLINE = "#404040"
HATCH = "#c8c8c8"


def fail(message):
    sys.exit(f"unit_picture.py: {message}")


def rgb(colour):
    return bytes(int(colour[i:i + 2], 16) for i in (1, 3, 5))


def quoted(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def read_dump(path):
    outline, cells, srams, pins = None, [], [], []
    lists = {"cell": cells, "sram": srams, "pin": pins}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "outline":
                values = [float(value) for value in fields[1:]]
                outline = list(zip(values[0::2], values[1::2]))
            elif fields[0] in lists and len(fields) == 6:
                box = tuple(float(value) for value in fields[2:])
                lists[fields[0]].append((fields[1].replace("\\", ""), box))
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
    if not outline or not cells or not srams or not pins:
        fail(f"{path} lacks the outline, cells, SRAMs or pins")
    return outline, cells, srams, pins


def classify(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix + "."):
            return index
    return ADDED_INDEX if ADDED_NAME.match(name) else TOP_INDEX


def pin_group(name):
    for index, (_, pattern, _) in enumerate(PIN_GROUPS):
        if pattern.match(name):
            return index
    fail(f"pin {name} belongs to no interface group")


# The notch is the corner of the bounding box that the L leaves out, up to the inner corner of the L.
def find_notch(outline):
    corners = list(dict.fromkeys(outline))
    if len(corners) != 6:
        fail(f"the outline has {len(corners)} corners, not the 6 of an L")
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    box = (min(xs), min(ys), max(xs), max(ys))
    missing = [(x, y) for x in (box[0], box[2]) for y in (box[1], box[3]) if (x, y) not in corners]
    inner = [(x, y) for x, y in corners if box[0] < x < box[2] and box[1] < y < box[3]]
    if len(missing) != 1 or len(inner) != 1:
        fail("the outline is not an L")
    (corner_x, corner_y), (inner_x, inner_y) = missing[0], inner[0]
    notch = (min(corner_x, inner_x), min(corner_y, inner_y), max(corner_x, inner_x), max(corner_y, inner_y))
    return box, notch


class Canvas:
    def __init__(self, box):
        self.box = box
        self.die_width = round((box[2] - box[0]) * SCALE)
        self.die_height = round((box[3] - box[1]) * SCALE)
        self.width = LEFT + self.die_width + RIGHT
        self.legend_top = TOP + self.die_height + BELOW
        self.height = self.legend_top + LEGEND
        self.draw = [f"viewbox 0 0 {self.width} {self.height}"]

    def x(self, microns):
        return LEFT + (microns - self.box[0]) * SCALE

    def y(self, microns):
        return TOP + (self.box[3] - microns) * SCALE

    def add(self, command):
        self.draw.append(command)


# CELLS
# Every die pixel takes the colour of the class that covers most of the area around it, so the
# picture keeps a small palette and the rows of cells do not alias into stripes.
def raster_cells(canvas, cells, notch):
    box, die_width, die_height = canvas.box, canvas.die_width, canvas.die_height
    coverage = [array("f", bytes(4 * die_width * die_height)) for _ in range(ADDED_INDEX + 1)]
    counts = [0] * (ADDED_INDEX + 1)
    for name, (x0, y0, x1, y1) in cells:
        index = classify(name)
        counts[index] += 1
        left, right = (x0 - box[0]) * SCALE, (x1 - box[0]) * SCALE
        upper, lower = (box[3] - y1) * SCALE, (box[3] - y0) * SCALE
        layer = coverage[index]
        for row in range(max(0, int(upper)), min(die_height, int(lower) + 1)):
            share_y = min(lower, row + 1) - max(upper, row)
            if share_y <= 0:
                continue
            for column in range(max(0, int(left)), min(die_width, int(right) + 1)):
                share_x = min(right, column + 1) - max(left, column)
                if share_x > 0:
                    layer[row * die_width + column] += share_x * share_y
    for index, (prefix, _, _) in enumerate(UNITS):
        if counts[index] == 0:
            fail(f"no cell has the prefix {prefix}")

    colours = [rgb(colour) for _, _, colour in UNITS] + [rgb(TOP_LEVEL[1]), rgb(ADDED[1])]
    occupied = [index for index in range(ADDED_INDEX + 1) if counts[index]]
    threshold = COVERAGE * (2 * SMOOTH + 1) ** 2
    notch_columns = range(round((notch[0] - box[0]) * SCALE), round((notch[2] - box[0]) * SCALE))
    notch_rows = range(round((box[3] - notch[3]) * SCALE), round((box[3] - notch[1]) * SCALE))
    raster = bytearray(rgb("#ffffff") * (canvas.width * canvas.height))
    for row in range(die_height):
        for column in range(die_width):
            if row in notch_rows and column in notch_columns:
                continue
            shares = [0.0] * len(colours)
            for near_row in range(max(0, row - SMOOTH), min(die_height, row + SMOOTH + 1)):
                first = near_row * die_width + max(0, column - SMOOTH)
                last = near_row * die_width + min(die_width, column + SMOOTH + 1)
                for index in occupied:
                    shares[index] += sum(coverage[index][first:last])
            colour = rgb(DIE_FILL)
            if sum(shares) >= threshold:
                colour = colours[max(occupied, key=shares.__getitem__)]
            start = 3 * ((TOP + row) * canvas.width + LEFT + column)
            raster[start:start + 3] = colour
    return raster, counts


# NOTCH
def draw_notch(canvas, notch):
    x0, y0, x1, y1 = canvas.x(notch[0]), canvas.y(notch[3]), canvas.x(notch[2]), canvas.y(notch[1])
    canvas.add(f"stroke {HATCH} stroke-width 1 fill none")
    step = 10
    offset = -(y1 - y0)
    while offset < x1 - x0:
        start = max(0, -offset)
        end = min(y1 - y0, x1 - x0 - offset)
        if end > start:
            canvas.add(f"line {x0 + offset + start:.1f},{y1 - start:.1f} {x0 + offset + end:.1f},{y1 - end:.1f}")
        offset += step

    # The die edges of the notch are drawn with the outline, the others dashed.
    canvas.add(f"push graphic-context stroke {OUTLINE} stroke-width 1 stroke-dasharray 5 4 fill none")
    canvas.add(f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
    canvas.add("pop graphic-context")

    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    canvas.add(f"stroke none fill #ffffff rectangle {centre_x - 80:.1f},{centre_y - 15:.1f} "
               f"{centre_x + 80:.1f},{centre_y + 9:.1f}")
    canvas.add(f"fill {TEXT} font '{FONT}' font-size 16 text-anchor middle "
               f"text {centre_x:.1f},{centre_y + 3:.1f} 'notch (converter)'")


# SRAMS
# The name goes along the long side, wrapper instance first and the macro below it.
def draw_srams(canvas, srams):
    for name, (x0, y0, x1, y1) in srams:
        canvas.add(f"stroke {OUTLINE} stroke-width 1.5 fill #ffffff "
                   f"rectangle {canvas.x(x0):.1f},{canvas.y(y1):.1f} {canvas.x(x1):.1f},{canvas.y(y0):.1f}")
        wrapper = re.sub(r"(\.u_ram)?\.u_macro$", "", name)
        macro = name[len(wrapper):]
        centre_x, centre_y = (canvas.x(x0) + canvas.x(x1)) / 2, (canvas.y(y0) + canvas.y(y1)) / 2
        canvas.add("push graphic-context")
        canvas.add(f"translate {centre_x:.1f},{centre_y:.1f}")
        if y1 - y0 > x1 - x0:
            canvas.add("rotate -90")
        first_line = 5 if not macro else -2
        canvas.add(f"stroke none fill {TEXT} font '{FONT_NARROW}' font-size 14 text-anchor middle")
        canvas.add(f"text 0,{first_line} {quoted(wrapper)}")
        if macro:
            canvas.add(f"fill {NOTE} font-size 12 text 0,{first_line + 14} {quoted(macro)}")
        canvas.add("pop graphic-context")


# PINS
# Each pin is a tick out of the die edge nearest to it. Clock and reset ticks are longer and drawn
# last, so that they stay visible among the AXI4-Lite pins.
def die_edges(outline):
    closed = list(zip(outline, outline[1:] + outline[:1]))
    clockwise = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in closed) < 0
    edges = []
    for (x0, y0), (x1, y1) in closed:
        if (x0, y0) == (x1, y1):
            continue
        length = abs(x1 - x0) + abs(y1 - y0)
        dx, dy = (x1 - x0) / length, (y1 - y0) / length
        normal = (-dy, dx) if clockwise else (dy, -dx)
        edges.append(((x0, y0), (x1, y1), normal))
    return edges


def place_pins(outline, pins):
    edges = die_edges(outline)

    def distance(edge, x, y):
        (x0, y0), (x1, y1), _ = edge
        nearest_x = min(max(x, min(x0, x1)), max(x0, x1))
        nearest_y = min(max(y, min(y0, y1)), max(y0, y1))
        return abs(x - nearest_x) + abs(y - nearest_y)

    placed = []
    for name, (x0, y0, x1, y1) in pins:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge = min(edges, key=lambda edge: distance(edge, x, y))
        along = x if edge[2][0] == 0 else y
        placed.append((pin_group(name), name, edge, along))
    placed.sort(key=lambda pin: PIN_GROUPS[pin[0]][0] == CLOCK_GROUP)
    return placed


def draw_pins(canvas, placed):
    for group, name, edge, along in placed:
        (edge_x, edge_y), _, normal = edge
        is_clock = PIN_GROUPS[group][0] == CLOCK_GROUP
        length = CLOCK_PIN_LENGTH if is_clock else PIN_LENGTH
        half = 1.5 if is_clock else 1.0
        if normal[0] == 0:
            x, y = canvas.x(along), canvas.y(edge_y)
            tip = y - normal[1] * length
            corners = (x - half, min(y, tip), x + half, max(y, tip))
        else:
            x, y = canvas.x(edge_x), canvas.y(along)
            tip = x + normal[0] * length
            corners = (min(x, tip), y - half, max(x, tip), y + half)
        canvas.add(f"stroke none fill {PIN_GROUPS[group][2]} "
                   f"rectangle {corners[0]:.1f},{corners[1]:.1f} {corners[2]:.1f},{corners[3]:.1f}")


# Every group gets one label beside its ticks on each edge; clock and reset pins are named, one
# label for each cluster.
def draw_pin_labels(canvas, placed):
    spans = []
    for group, name, edge, along in sorted(placed, key=lambda pin: (pin[0], pin[2][:2], pin[3])):
        is_clock = PIN_GROUPS[group][0] == CLOCK_GROUP
        last = spans[-1] if spans else None
        same = last and last["group"] == group and last["edge"] == edge
        if same and (not is_clock or along - last["high"] < CLOCK_CLUSTER):
            last["high"] = along
            last["names"].append(name)
        else:
            spans.append({"group": group, "edge": edge, "low": along, "high": along, "names": [name]})

    for span in spans:
        title, _, colour = PIN_GROUPS[span["group"]]
        (edge_x, edge_y), _, normal = span["edge"]
        is_clock = title == CLOCK_GROUP
        label = ", ".join(span["names"]) if is_clock else title
        gap = (CLOCK_PIN_LENGTH if is_clock else PIN_LENGTH) + 4
        middle = (span["low"] + span["high"]) / 2
        reach = len(label) * CHARACTER_WIDTH / 2
        canvas.add("push graphic-context")
        if normal[0] == 0:
            x = min(max(canvas.x(middle), reach + 2), canvas.width - reach - 2)
            y = canvas.y(edge_y) - normal[1] * gap + (-3 if normal[1] > 0 else 12)
            canvas.add(f"translate {x:.1f},{y:.1f}")
        else:
            x = canvas.x(edge_x) + normal[0] * gap + (-3 if normal[0] < 0 else 12)
            y = min(max(canvas.y(middle), TOP + reach), TOP + canvas.die_height - reach)
            canvas.add(f"translate {x:.1f},{y:.1f} rotate -90")
        canvas.add(f"stroke none fill {colour} font '{FONT_BOLD}' font-size 13 text-anchor middle "
                   f"text 0,0 {quoted(label)}")
        canvas.add("pop graphic-context")


# LEGEND
def draw_legend(canvas, box):
    def swatch(x, y, colour):
        canvas.add(f"stroke {OUTLINE} stroke-width 0.5 fill {colour} rectangle {x},{y} {x + 14},{y + 14}")

    def text(x, y, words, size=14, colour=TEXT):
        canvas.add(f"stroke none fill {colour} font '{FONT}' font-size {size} text {x},{y} {quoted(words)}")

    top = canvas.legend_top
    canvas.add("text-anchor start")
    column = (canvas.width - LEFT) / 5
    for index, (prefix, title, colour) in enumerate(UNITS):
        x = LEFT + (index % 5) * column
        y = top + (index // 5) * 38
        swatch(x, y, colour)
        text(x + 20, y + 12, title, 13)
        text(x + 20, y + 27, prefix, 12, NOTE)

    y = top + 80
    for index, (title, colour) in enumerate((TOP_LEVEL, ADDED)):
        swatch(LEFT, y + index * 21, colour)
        text(LEFT + 20, y + index * 21 + 12, title)

    y = top + 130
    text(LEFT, y + 12, "pins")
    column = (canvas.width - LEFT - 44) / len(PIN_GROUPS)
    for index, (title, _, colour) in enumerate(PIN_GROUPS):
        x = LEFT + 44 + index * column
        canvas.add(f"stroke none fill {colour} rectangle {x + 5},{y} {x + 9},{y + 14}")
        text(x + 20, y + 12, title)

    y = top + 168
    bar = 20 * SCALE
    canvas.add(f"stroke {TEXT} stroke-width 2 line {LEFT},{y + 6} {LEFT + bar},{y + 6}")
    canvas.add(f"line {LEFT},{y} {LEFT},{y + 12} line {LEFT + bar},{y} {LEFT + bar},{y + 12}")
    text(LEFT + bar + 8, y + 11, "20 um")
    size = f"block {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, fill, decaps, taps and routing not drawn"
    text(LEFT + bar + 70, y + 11, size)


def main(argv):
    if len(argv) != 3:
        sys.exit(USAGE)
    dump, picture = Path(argv[1]), Path(argv[2])
    outline, cells, srams, pins = read_dump(dump)
    box, notch = find_notch(outline)
    canvas = Canvas(box)

    raster, counts = raster_cells(canvas, cells, notch)
    cells_image = dump.with_name("cells.ppm")
    cells_image.write_bytes(b"P6 %d %d 255\n" % (canvas.width, canvas.height) + bytes(raster))

    draw_notch(canvas, notch)
    points = " ".join(f"{canvas.x(x):.1f},{canvas.y(y):.1f}" for x, y in outline)
    canvas.add(f"stroke {OUTLINE} stroke-width 1.5 fill none polygon {points}")
    draw_srams(canvas, srams)
    placed = place_pins(outline, pins)
    draw_pins(canvas, placed)
    draw_pin_labels(canvas, placed)
    draw_legend(canvas, box)
    overlay = dump.with_name("overlay.mvg")
    overlay.write_text("\n".join(canvas.draw) + "\n")

    # The flat colour areas compress well, so the picture stays lossless and the unit colours exact.
    subprocess.run(["convert", str(cells_image), "(", "-background", "none", f"mvg:{overlay}", ")",
                    "-composite", "-strip", "-define", "png:compression-level=9", f"PNG24:{picture}"],
                   check=True)

    units = ", ".join(f"{prefix} {counts[index]}" for index, (prefix, _, _) in enumerate(UNITS))
    print(f"Cells drawn: {units}, top level {counts[TOP_INDEX]}, added by the layout {counts[ADDED_INDEX]}")


if __name__ == "__main__":
    main(sys.argv)
