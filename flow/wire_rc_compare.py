import argparse
import statistics
import sys
from pathlib import Path

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
LENGTH_BINS = [0, 5, 10, 20, 50, 100, 200, float("inf")]
FANOUT_BINS = [1, 2, 3, 5, 9, 17, float("inf")]


def fail(message):
    sys.exit(f"wire rc compare: {message}")


# Total capacitance in fF and the sum of the resistors in ohms of every net
def read_spef(path):
    scale = {}
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                if unit.upper() not in UNITS:
                    fail(f"{path}: unit {unit} is not known")
                scale[line[1]] = float(value) * UNITS[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                if "C" not in scale or "R" not in scale:
                    fail(f"{path}: a net before the units")
                _, key, total = line.split()[:3]
                current = [float(total) * scale["C"], 0.0]
                nets[names.get(key, key).replace("\\", "")] = current
                section = None
            elif current is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: not a resistor: {line.strip()}")
                current[1] += float(fields[3]) * scale["R"]
    if not nets:
        fail(f"{path}: no nets")
    return nets


def read_nets(path):
    nets = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}: not a net line: {line!r}")
        nets[fields[0].replace("\\", "")] = (fields[1] == "1", int(fields[2]))
    return nets


def read_timing(path):
    timing = {check: {"worst": None, "total": None, "paths": {}} for check in ("setup", "hold")}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        check, _, value = fields[0].partition("_")
        if check in timing and value in ("worst", "total") and len(fields) == 2:
            timing[check][value] = float(fields[1])
        elif fields[0] in timing and len(fields) == 5:
            timing[fields[0]]["paths"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        else:
            fail(f"{path}: not a timing line: {line!r}")
    for check, values in timing.items():
        if values["worst"] is None or values["total"] is None or not values["paths"]:
            fail(f"{path}: no worst {check} slack, total or paths")
    return timing


def ratio(numerator, denominator):
    return numerator / denominator if denominator else float("nan")


def median(values):
    return statistics.median(values) if values else float("nan")


def bin_label(bins, index, unit):
    low, high = bins[index], bins[index + 1]
    if high == float("inf"):
        return f">= {low:g}{unit}"
    if high == low + 1:
        return f"{low:g}{unit}"
    return f"{low:g} to {high:g}{unit}"


def compare(rows, label):
    if not rows:
        return f"{label:28} {0:6d}"
    estimated_c = sum(row["estimated_c"] for row in rows)
    extracted_c = sum(row["extracted_c"] for row in rows)
    estimated_r = sum(row["estimated_r"] for row in rows)
    extracted_r = sum(row["extracted_r"] for row in rows)
    c_ratios = [row["extracted_c"] / row["estimated_c"] for row in rows if row["estimated_c"] > 0]
    r_ratios = [row["extracted_r"] / row["estimated_r"] for row in rows if row["estimated_r"] > 0]
    return (f"{label:28} {len(rows):6d} {estimated_c / 1000:9.2f} {extracted_c / 1000:9.2f} "
            f"{ratio(extracted_c, estimated_c):7.3f} {median(c_ratios):7.3f} "
            f"{estimated_r / 1000:9.1f} {extracted_r / 1000:9.1f} {ratio(extracted_r, estimated_r):7.3f} "
            f"{median(r_ratios):7.3f}")


COMPARE_HEADER = (f"{'nets':28} {'count':>6} {'est. pF':>9} {'extr. pF':>9} {'C sum':>7} {'C med.':>7} "
                  f"{'est. kohm':>9} {'extr. kohm':>9} {'R sum':>7} {'R med.':>7}")


def fit(rows, key):
    # Least squares of the extracted value over the estimated length: per net and per micron
    lengths = [row["length"] for row in rows]
    values = [row[key] for row in rows]
    mean_length = statistics.fmean(lengths)
    mean_value = statistics.fmean(values)
    spread = sum((length - mean_length) ** 2 for length in lengths)
    slope = sum((length - mean_length) * (value - mean_value) for length, value in zip(lengths, values)) / spread
    return mean_value - slope * mean_length, slope


def per_micron(rows, label):
    if len(rows) < 2:
        return f"{label:28} {len(rows):6d} nets, too few to fit"
    total_length = sum(row["length"] for row in rows)
    pins = sum(row["pins_r"] for row in rows)
    estimated_c = sum(row["estimated_c"] for row in rows)
    extracted_c = sum(row["extracted_c"] for row in rows)
    estimated_r = sum(row["estimated_r"] for row in rows)
    extracted_r = sum(row["extracted_r"] for row in rows)
    c_net, c_um = fit(rows, "extracted_c")
    r_net, r_um = fit(rows, "extracted_r")
    return (f"{label:28} {total_length:9.0f} {estimated_c / total_length:8.4f} {extracted_c / total_length:8.4f} "
            f"{c_net:7.3f} {c_um:8.4f} {(estimated_r - pins) / total_length:8.2f} {pins / len(rows):7.1f} "
            f"{(extracted_r - pins) / total_length:8.2f} {r_net:7.1f} {r_um:8.2f}")


PER_MICRON_HEADER = (f"{'nets':28} {'length':>9} {'C est.':>8} {'C extr.':>8} {'C fit':>16} "
                     f"{'R est.':>8} {'pins':>7} {'R extr.':>8} {'R fit':>16}\n"
                     f"{'':28} {'um':>9} {'fF/um':>8} {'fF/um':>8} {'fF/net + fF/um':>16} "
                     f"{'ohm/um':>8} {'ohm/net':>7} {'ohm/um':>8} {'ohm/net + ohm/um':>16}")


def compare_timing(timings, check, worst_count, critical_count):
    names = list(timings)
    reference = names[0]
    reference_paths = timings[reference][check]["paths"]
    worst_endpoints = sorted(reference_paths, key=lambda endpoint: reference_paths[endpoint][1])[:worst_count]
    print(f"The {len(worst_endpoints)} worst {check} endpoints of the {reference} reading (ps), and the difference")
    print(f"{'endpoint':58} " + " ".join(f"{name:>16}" for name in names))
    for endpoint in worst_endpoints:
        cells = []
        for name in names:
            path = timings[name][check]["paths"].get(endpoint)
            if path is None:
                cells.append(f"{'-':>16}")
            elif name == reference:
                cells.append(f"{path[1]:16.2f}")
            else:
                cells.append(f"{path[1]:8.2f} {path[1] - reference_paths[endpoint][1]:+7.2f}")
        print(f"{endpoint[-58:]:58} " + " ".join(cells))
    print()
    print(f"Endpoints whose worst {check} path starts at the same point in both readings: the slack difference")
    print(f"to {reference}, and the differences in the arrival at the endpoint (launch clock and data) and in")
    print("the required time (capture clock and the check), median and mean in ps")
    for name in names[1:]:
        other_paths = timings[name][check]["paths"]
        common = [endpoint for endpoint in reference_paths
                  if endpoint in other_paths and other_paths[endpoint][0] == reference_paths[endpoint][0]]
        if not common:
            fail(f"the {name} and {reference} readings share no worst {check} path")
        differences = {"slack": [], "arrival": [], "required": []}
        for endpoint in common:
            _, slack, arrival = other_paths[endpoint]
            _, reference_slack, reference_arrival = reference_paths[endpoint]
            differences["slack"].append(slack - reference_slack)
            differences["arrival"].append(arrival - reference_arrival)
            required = slack + arrival if check == "setup" else arrival - slack
            reference_required = (reference_slack + reference_arrival if check == "setup"
                                  else reference_arrival - reference_slack)
            differences["required"].append(required - reference_required)
        print(f"{name:20} {len(common):5d} paths  " + "  ".join(
            f"{key} {median(values):+7.2f} {statistics.fmean(values):+7.2f}" for key, values in differences.items()))
    print()
    print(f"Slack difference to {reference} over the same endpoints: 5th, 50th and 95th percentile, and the median")
    print(f"and range over the {critical_count} worst endpoints of {reference} (ps)")
    critical = sorted(reference_paths, key=lambda endpoint: reference_paths[endpoint][1])[:critical_count]
    for name in names[1:]:
        other_paths = timings[name][check]["paths"]
        differences = sorted(other_paths[endpoint][1] - reference_paths[endpoint][1] for endpoint in reference_paths
                             if endpoint in other_paths and other_paths[endpoint][0] == reference_paths[endpoint][0])
        worst = [other_paths[endpoint][1] - reference_paths[endpoint][1] for endpoint in critical if endpoint in other_paths]
        if not worst:
            fail(f"the {name} reading has none of the worst {check} endpoints of {reference}")
        print(f"{name:20} {differences[len(differences) // 20]:+7.2f} {median(differences):+7.2f} "
              f"{differences[len(differences) * 19 // 20]:+7.2f}   worst {len(worst):3d}: {median(worst):+7.2f} "
              f"from {min(worst):+7.2f} to {max(worst):+7.2f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--length", required=True, help="placement estimate at one unit a micron")
    parser.add_argument("--clock-length", required=True, help="the same with two units on clock wires")
    parser.add_argument("--reading", action="append", default=[], help="NAME=SPEF of an estimate")
    parser.add_argument("--timing", action="append", default=[], help="NAME=FILE, the extraction's first")
    parser.add_argument("--worst", type=int, default=20, help="endpoints listed")
    parser.add_argument("--critical", type=int, default=100, help="endpoints in the critical set")
    arguments = parser.parse_args()

    extracted = read_spef(arguments.extracted)
    nets = read_nets(arguments.nets)
    length = read_spef(arguments.length)
    clock_length = read_spef(arguments.clock_length)
    readings = {}
    for item in arguments.reading:
        name, path = item.split("=", 1)
        readings[name] = read_spef(path)
    unknown = set(extracted) - set(nets)
    if unknown:
        fail(f"{len(unknown)} extracted nets are not in the net list, such as {sorted(unknown)[0]}")

    # An estimate may leave out nets that are constant in the mode, such as the scan enable's tree.
    common = set(extracted)
    for name, spef in list(readings.items()) + [("length", length), ("clock length", clock_length)]:
        extra = set(spef) - set(extracted)
        if extra:
            fail(f"the {name} estimate has {len(extra)} nets that the extraction lacks, such as {sorted(extra)[0]}")
        missing = set(extracted) - set(spef)
        if len(missing) > len(extracted) / 10:
            fail(f"the {name} estimate lacks {len(missing)} of {len(extracted)} nets")
        if missing:
            print(f"wire rc compare: the {name} estimate leaves out {len(missing)} nets, such as {sorted(missing)[0]}")
        common &= set(spef)

    # NETS
    # Length from the unit estimate. The clock tree's nets are split by the wire values that the
    # estimate gives them.
    groups = {"data nets": [], "clock nets on signal values": [], "clock nets on clock values": []}
    skipped = 0
    for net in sorted(common):
        clock, loads = nets[net]
        unit_length, unit_r = length[net]
        if unit_length <= 0 or loads == 0:
            skipped += 1
            continue
        clock_values = clock_length[net][0] > 1.5 * unit_length
        if clock_values and not clock:
            fail(f"{net} is no clock net, but the estimate gives it the clock values")
        group = "data nets" if not clock else f"clock nets on {'clock' if clock_values else 'signal'} values"
        groups[group].append((net, unit_length, loads, unit_r - unit_length * 1000.0))
    print(f"wire rc compare: {len(common)} nets in every reading, {skipped} of them without length or load left out, "
          + ", ".join(f"{len(members)} {group}" for group, members in groups.items()))

    for name, spef in readings.items():
        rows = {}
        for group, members in groups.items():
            rows[group] = [{"length": unit_length, "loads": loads, "pins_r": pins_r,
                            "estimated_c": spef[net][0], "extracted_c": extracted[net][0],
                            "estimated_r": spef[net][1], "extracted_r": extracted[net][1]}
                           for net, unit_length, loads, pins_r in members]
        rows["nets on signal values"] = rows["data nets"] + rows["clock nets on signal values"]
        print()
        print(f"wire rc compare: the {name} estimate against the extraction")
        print()
        print("Sums of the estimate and the extraction, with the extraction over the estimate in sum and for the")
        print("median net")
        print(COMPARE_HEADER)
        for group, group_rows in rows.items():
            print(compare(group_rows, group))
        print()
        print("Per micron of the placement-estimated length: the estimate's capacitance, the extraction's, and a")
        print("least-squares fit of the extraction in a part per net and a part per micron. Resistance is shown")
        print("without the part that the placement estimate puts at the pins.")
        print(PER_MICRON_HEADER)
        for group, group_rows in rows.items():
            print(per_micron(group_rows, group))
        print()
        for group in ("data nets", "clock nets on signal values", "clock nets on clock values"):
            for title, key, bins, unit in (("estimated length", "length", LENGTH_BINS, " um"),
                                            ("loads", "loads", FANOUT_BINS, "")):
                print(f"{group} by {title}")
                print(COMPARE_HEADER)
                for index in range(len(bins) - 1):
                    part = [row for row in rows[group] if bins[index] <= row[key] < bins[index + 1]]
                    if part:
                        print(compare(part, bin_label(bins, index, unit)))
                print()

    # TIMING
    timings = {}
    for item in arguments.timing:
        name, path = item.split("=", 1)
        timings[name] = read_timing(path)
    if timings:
        print("Functional mode, propagated clocks: setup at the slow corner, hold at the fast one (ps)")
        for name, timing in timings.items():
            print(f"{name:20} setup worst {timing['setup']['worst']:8.2f} total {timing['setup']['total']:9.2f}   "
                  f"hold worst {timing['hold']['worst']:8.2f} total {timing['hold']['total']:9.2f}")
        print()
        for check in ("setup", "hold"):
            compare_timing(timings, check, arguments.worst, arguments.critical)
    print("wire rc compare: done")


main()
