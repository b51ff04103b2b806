import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STANDARD_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
PHYSICAL_TYPES = {"CORE_WELLTAP": "taps and end caps", "CORE_SPACER": "fill and decaps",
                  "CORE_ANTENNACELL": "antenna diodes"}

# Kinds by the instance name that the step gives, first match
KINDS = [
    ("spare gates", r"spare_\d+_\d+"),
    ("spare ties", r"spare_\d+_tie"),
    ("input port buffers", r"input\d+"),
    ("output port buffers", r"output\d+"),
    ("clock tree buffers", r"clkbuf_.*"),
    ("clock tree inverters", r"clkinv_.*"),
    ("clock dummy loads", r"clkload\d+"),
    ("SRAM clock buffers", r"sram_clock_buffer_\d+"),
    ("hold buffers", r"hold\d+"),
    ("repair buffers", r"rebuffer\d+"),
    ("split buffers", r"split\d+"),
    ("wire buffers", r"wire\d+"),
    ("max-length buffers", r"max_length\d+"),
    ("cloned gates", r"clone\d+"),
    ("remapped logic", r"remap\d+"),
]

STEPS = {
    "1_synth": "synthesized netlist",
    "2_floorplan": "floorplan",
    "3_1_place_gp_skip_io": "placement without pins",
    "3_2_place_iop": "pin placement",
    "3_3_place_gp": "global placement",
    "3_4_place_resized": "placement repair",
    "3_5_place_dp": "detailed placement",
    "3_place": "placement",
    "4_cts": "clock tree and post-tree repair",
    "5_1_grt": "global route and its repair",
    "5_2_route": "detailed route",
    "5_3_fillcell": "fill",
    "5_route": "route",
    "5_4_eco": "ECO",
    "6_final": "final",
}


def fail(message):
    sys.exit(f"added cells: {message}")


def read_list(path):
    cells = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if ended:
            fail(f"{path}:{number}: a line after the count")
        if fields[0] == "end" and len(fields) == 2:
            if int(fields[1]) != len(cells):
                fail(f"{path}: {len(cells)} instances against a count of {fields[1]}")
            ended = True
            continue
        if len(fields) != 4:
            fail(f"{path}:{number}: not an instance line: {line!r}")
        name, master, kind, area = fields
        if name in cells:
            fail(f"{path}:{number}: {name} twice")
        if kind not in STANDARD_TYPES and kind not in PHYSICAL_TYPES and not kind.startswith("BLOCK"):
            fail(f"{path}:{number}: {name} has a master of type {kind}, which no class takes")
        cells[name] = (master, kind, float(area))
    if not ended:
        fail(f"{path}: no count line, so the list is cut short")
    return cells


def kind_of(name, master_type):
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, name):
            return kind
    if master_type in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie cells"
    prefix = re.match(r"[A-Za-z_]*", name).group(0).rstrip("_") or "_"
    return f"other ({prefix}*)"


def standard(cells):
    return {name: cell for name, cell in cells.items() if cell[1] in STANDARD_TYPES}


# VT is the last field of an ASAP7 master, the drive follows the function's x.
def change_of(before, after):
    base_before, base_after = before.rsplit("_", 1)[0], after.rsplit("_", 1)[0]
    if base_before == base_after:
        return "threshold"
    if base_before.split("x")[0] == base_after.split("x")[0]:
        return "drive"
    return "function"


def masters_of(masters):
    counts = Counter(re.sub(r"_ASAP7_75t_\w+$", "", master) for master in masters)
    return ", ".join(f"{master} {count}" for master, count in counts.most_common(3)) + \
        (", ..." if len(counts) > 3 else "")


def main():
    paths = sys.argv[1:]
    if len(paths) < 2:
        fail("give the instance lists of two stages or more, the synthesized netlist first")
    stages = [Path(path).stem for path in paths]
    lists = [read_list(path) for path in paths]
    cells = [standard(stage_cells) for stage_cells in lists]
    first, final = cells[0], cells[-1]

    # FIRST APPEARANCE AND REMOVAL
    born = {}
    died = {}
    for index, stage_cells in enumerate(cells):
        for name, cell in stage_cells.items():
            born.setdefault(name, index)
        if index:
            for name in cells[index - 1]:
                if name not in stage_cells:
                    died.setdefault(name, index)
    for name, index in died.items():
        if name in final:
            fail(f"{name} leaves at {stages[index]} and is back in {stages[-1]}")

    # ADDED AND KEPT
    print(f"added cells: {stages[0]} {len(first)} standard cells {sum(c[2] for c in first.values()):.1f} um2, "
          f"{stages[-1]} {len(final)} standard cells {sum(c[2] for c in final.values()):.1f} um2, "
          f"difference {len(final) - len(first):+d}")
    print()
    print("Standard cells in the last stage that were not in the first, by the stage that added them and their kind.")
    print("Area is that of the cell's master in the last stage.")
    print()
    header = f"{'stage':22} {'step':32} {'kind':22} {'cells':>6} {'area um2':>9}  masters"
    print(header)
    print("-" * len(header))
    added_count = 0
    added_area = 0.0
    for index in range(1, len(stages)):
        groups = defaultdict(list)
        for name, cell in final.items():
            if born[name] == index:
                groups[kind_of(name, cell[1])].append(cell)
        if not groups:
            continue
        for kind in sorted(groups, key=lambda kind: -len(groups[kind])):
            group = groups[kind]
            area = sum(cell[2] for cell in group)
            print(f"{stages[index]:22} {STEPS.get(stages[index], ''):32} {kind:22} {len(group):6d} {area:9.1f}  "
                  f"{masters_of(cell[0] for cell in group)}")
            added_count += len(group)
            added_area += area
    print(f"{'added and kept':78} {added_count:6d} {added_area:9.1f}")
    print()

    # REMOVED SYNTHESIZED CELLS
    print(f"Standard cells of {stages[0]} that later stages removed, area at {stages[0]}.")
    print()
    removed_count = 0
    removed_area = 0.0
    for index in range(1, len(stages)):
        group = [first[name] for name in first if died.get(name) == index]
        if group:
            area = sum(cell[2] for cell in group)
            print(f"{stages[index]:22} {STEPS.get(stages[index], ''):32} {'removed':22} {len(group):6d} {area:9.1f}  "
                  f"{masters_of(cell[0] for cell in group)}")
            removed_count += len(group)
            removed_area += area
    print(f"{'removed':78} {removed_count:6d} {removed_area:9.1f}")
    print()

    # ADDED AND REMOVED AGAIN
    print("Cells that one stage added and a later one removed, which the totals leave out.")
    print()
    transient = Counter()
    for name, index in died.items():
        if born[name] > 0:
            transient[(born[name], index, kind_of(name, lists[born[name]][name][1]))] += 1
    for (start, end, kind), count in sorted(transient.items()):
        print(f"{stages[start] + ' to ' + stages[end]:55} {kind:22} {count:6d}")
    if not transient:
        print("none")
    print()

    # RESIZING
    print("Standard cells whose master a stage changed, against the stage before: threshold only, drive, or")
    print("function (scan flops, hold buffers of another family), and the change in area.")
    print()
    print(f"{'stage':22} {'step':32} {'threshold':>9} {'drive':>6} {'function':>8} {'area um2':>9}")
    for index in range(1, len(stages)):
        changes = Counter()
        delta = 0.0
        for name, cell in cells[index].items():
            before = cells[index - 1].get(name)
            if before and before[0] != cell[0]:
                changes[change_of(before[0], cell[0])] += 1
                delta += cell[2] - before[2]
        if changes:
            print(f"{stages[index]:22} {STEPS.get(stages[index], ''):32} {changes['threshold']:9d} "
                  f"{changes['drive']:6d} {changes['function']:8d} {delta:+9.1f}")
    kept = [name for name in first if name in final]
    resize_area = sum(final[name][2] - first[name][2] for name in kept)
    changed = sum(1 for name in kept if final[name][0] != first[name][0])
    print(f"{stages[0]} cells kept to {stages[-1]}: {len(kept)}, {changed} of them on another master, "
          f"{resize_area:+.1f} um2")
    print()

    # PHYSICAL-ONLY CELLS AND MACROS
    print("Cells that are not counted above, by stage.")
    print()
    columns = list(PHYSICAL_TYPES.values()) + ["macros"]
    print(f"{'stage':22} " + " ".join(f"{column:>17}" for column in columns))
    for stage, stage_cells in zip(stages, lists):
        counts = Counter(PHYSICAL_TYPES.get(cell[1], "macros") for cell in stage_cells.values()
                         if cell[1] not in STANDARD_TYPES)
        print(f"{stage:22} " + " ".join(f"{counts[column]:17d}" for column in columns))
    print()

    # BALANCE
    final_area = sum(cell[2] for cell in final.values())
    first_area = sum(cell[2] for cell in first.values())
    count_gap = (len(final) - len(first)) - (added_count - removed_count)
    area_gap = (final_area - first_area) - (added_area - removed_area + resize_area)
    print(f"balance: {added_count} added and kept - {removed_count} removed = {added_count - removed_count:+d} cells, "
          f"{stages[-1]} - {stages[0]} = {len(final) - len(first):+d}")
    print(f"balance: {added_area:.1f} - {removed_area:.1f} + {resize_area:.1f} resized = "
          f"{added_area - removed_area + resize_area:+.1f} um2, {stages[-1]} - {stages[0]} = {final_area - first_area:+.1f} um2")
    for index in range(1, len(stages)):
        step = len(cells[index]) - len(cells[index - 1])
        arrived = sum(1 for name in cells[index] if born[name] == index)
        left = sum(1 for name in cells[index - 1] if died.get(name) == index)
        if step != arrived - left:
            fail(f"{stages[index]} changes the count by {step}, not by {arrived} - {left}")
    if count_gap or abs(area_gap) > 0.01:
        fail(f"the totals miss the difference by {count_gap} cells and {area_gap:.3f} um2")
    print("added cells: balanced")


main()
