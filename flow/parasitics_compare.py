import re
import sys
from pathlib import Path


def read_spef(path, wanted):
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip() and not line.startswith("*"):
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                current = None
                if wanted is None or name in wanted:
                    current = nets[name] = {"total": float(total), "ground": 0.0, "coupling": 0.0, "ohms": 0.0}
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                current = None
            else:
                fields = line.split()
                if section == "cap" and len(fields) == 3:
                    current["ground"] += float(fields[2])
                elif section == "cap" and len(fields) == 4:
                    current["coupling"] += float(fields[3])
                elif section == "res" and len(fields) == 4:
                    current["ohms"] += float(fields[3])
    return nets


# A path report's pin lines: cap, slew, delay, time, edge, pin and cell. A driver's line is followed
# by the line of the net that it drives.
PIN_LINE = re.compile(r"^\s*([\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def read_path(path):
    drivers = []
    slack = None
    waiting = None
    for line in Path(path).read_text().splitlines():
        if line.strip().endswith("(net)"):
            if waiting is not None:
                waiting["net"] = line.split()[0]
            continue
        if line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            slack = float(line.split()[0])
            continue
        match = PIN_LINE.match(line)
        if not match:
            continue
        load, _, delay, _, pin, _ = match.groups()
        if load:
            waiting = {"pin": pin, "cell": float(delay), "wire": 0.0, "net": None}
            drivers.append(waiting)
        elif waiting is not None:
            waiting["wire"] = max(waiting["wire"], float(delay))
            waiting = None
    return drivers, slack


def sums(signoff_spef, flow_spef):
    signoff = read_spef(signoff_spef, None)
    flow = read_spef(flow_spef, None)
    common = sorted(set(signoff) & set(flow))
    if not common:
        sys.exit("parasitics compare: the two files share no net")
    for key, label in (("total", "capacitance"), ("ohms", "resistance")):
        total = sum(flow[net][key] for net in common) / sum(signoff[net][key] for net in common)
        ratios = sorted(flow[net][key] / signoff[net][key] for net in common if signoff[net][key] > 0)
        print(f"sums: {label} of the second file over the first's, {len(common)} nets: {total:.4f} in sum, "
              f"{ratios[len(ratios) // 2]:.4f} for the median net")


def main():
    if sys.argv[1] == "--sums":
        sums(*sys.argv[2:4])
        return
    prefix, signoff_spef, flow_spef = sys.argv[1:4]
    reports = sorted(Path(prefix).parent.glob(Path(prefix).name + "_*_under_signoff.rpt"))
    if not reports:
        sys.exit(f"parasitics compare: no reports {prefix}_*")
    paths = {}
    wanted = set()
    for report in reports:
        name = report.name[len(Path(prefix).name) + 1:-len("_under_signoff.rpt")]
        other = report.with_name(report.name.replace("_under_signoff", "_under_flow"))
        if not other.exists():
            sys.exit(f"parasitics compare: no {other}")
        paths[name] = (read_path(report), read_path(other))
        for stages, _ in paths[name]:
            wanted.update(driver["net"] for driver in stages if driver["net"])
    signoff = read_spef(signoff_spef, wanted)
    flow = read_spef(flow_spef, wanted)
    for name, ((drivers, slack), (other_drivers, other_slack)) in paths.items():
        if slack is None or other_slack is None or len(drivers) != len(other_drivers):
            sys.exit(f"parasitics compare: the two reports of {name} differ in form")
        print(f"path {name}: slack {slack:+.2f} ps with the sign-off's parasitics, {other_slack:+.2f} ps with the flow's")
        print(f"  {'driver':52} {'net':30} {'cell ps':>15} {'wire ps':>13} {'net C fF':>13} {'coupled fF':>13} {'R ohm':>15}")
        for driver, other in zip(drivers, other_drivers):
            a = signoff.get(driver["net"], {})
            b = flow.get(driver["net"], {})
            pair = lambda x, y, width: f"{x:{width}.2f}/{y:<{width}.2f}"
            print(f"  {driver['pin'][:52]:52} {str(driver['net'])[:30]:30} {pair(driver['cell'], other['cell'], 7)}"
                  f" {pair(driver['wire'], other['wire'], 6)} {pair(a.get('total', 0) * 1000, b.get('total', 0) * 1000, 6)}"
                  f" {pair(a.get('coupling', 0) * 1000, b.get('coupling', 0) * 1000, 6)} {pair(a.get('ohms', 0), b.get('ohms', 0), 7)}")
    print("parasitics compare: done")


main()
