"""Worst path of each clock and of each one-cycle loop, from the sign-off run's parasitics."""
import argparse
import re
import sys
from pathlib import Path

RUNS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold")]
CLOCKS = ["clk", "axi_clk"]
LOOPS = ["u_slew.command_q", "u_lms.accumulator_q"]

WORST = re.compile(r"(\w+) (\w+) (setup|hold) worst_ps (-?[\d.]+)$")
PATH = re.compile(r"(\w+) (\w+) (setup|hold) (clock|loop) (\S+) slack_ps (-?[\d.]+) from (\S+) to (\S+)$")
MACRO = re.compile(r"(\w+) (\w+) (setup|hold) macro (\S+) slack_ps (-?[\d.]+) from (\S+) to (\S+)$")

# The report's worst slack must equal the sign-off run's figure to this many ps, or the paths are
# not from the same timing.
TOLERANCE_PS = 0.01

# Every SRAM input keeps the hold margin of the layout's last repair at each corner, on top of the
# 50 ps that the SRAM's view asks.
MACRO_HOLD_MARGIN_PS = 10.0


# The sign-off run's worst slack of each mode and corner, and the core period, from the tables that
# its timing check leaves under timing/MODE/CORNER. They are there before the run ends, so this report
# can also be made from a run that is still at work.
def signoff_timing(folder):
    figures = {}
    period_ps = None
    for mode, corner, check in RUNS:
        table = folder / "timing" / mode / corner / "sta.tsv"
        if not table.exists():
            sys.exit(f"{table}: missing")
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                figures[f"{'setup' if fields[1] == 'max' else 'hold'}_slack_{mode}_{corner}_ns"] = float(fields[2])
            elif fields[0] == "clock" and len(fields) >= 3 and fields[1] == "clk" and mode == "func":
                period_ps = float(fields[2]) * 1000.0
    if period_ps is None:
        sys.exit(f"{folder}: no period of clk in the functional mode's timing tables")
    return figures, period_ps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--reports", required=True, help="the folder of MODE_CORNER.txt reports")
    args = parser.parse_args()

    figures, period_ps = signoff_timing(Path(args.signoff))
    errors = []
    rows = []
    every_sram = None
    for mode, corner, check in RUNS:
        report = Path(args.reports) / f"{mode}_{corner}.txt"
        if not report.exists():
            errors.append(f"{report}: missing")
            continue
        worst = None
        seen = {}
        macros = {}
        for line in report.read_text().splitlines():
            if match := WORST.match(line):
                worst = float(match[4])
            elif match := PATH.match(line):
                seen[(match[4], match[5])] = (float(match[6]), match[7], match[8])
            elif match := MACRO.match(line):
                macros[(match[4], match[3])] = (float(match[5]), match[6], match[7])
                if (match[1], match[2]) != (mode, corner):
                    errors.append(f"{report}: line for another run: {line}")
                continue
            else:
                errors.append(f"{report}: unread line: {line}")
            if match and (match[1], match[2], match[3]) != (mode, corner, check):
                errors.append(f"{report}: line for another run: {line}")

        figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
        if worst is None or figure is None:
            errors.append(f"{mode} {corner}: no worst {check} slack in the report or in the sign-off figures")
        elif abs(worst - figure * 1000) > TOLERANCE_PS:
            errors.append(f"{mode} {corner}: worst {check} slack {worst:.2f} ps, the sign-off run has {figure * 1000:.2f} ps")

        for kind, names in (("clock", CLOCKS), ("loop", LOOPS)):
            for name in names:
                if (kind, name) not in seen:
                    errors.append(f"{mode} {corner}: no {check} path for the {kind} {name}")
                    continue
                slack, start, end = seen[(kind, name)]
                rows.append(f"{mode:5} {corner} {check:5} {kind:5} {name:20} {slack:9.1f} ps  {start} -> {end}")
                # A loop's own path does not change with the period, so its setup slack gives the fastest
                # clock at which it still closes.
                if kind == "loop" and check == "setup" and mode == "func":
                    least_ps = period_ps - slack
                    rows.append(f"{mode:5} {corner} {check:5} loop  {name:20} allows {least_ps:7.1f} ps, "
                                f"{1000.0 / least_ps:.3f} GHz, at a period of {period_ps:.0f} ps")
        names = {name for name, _ in macros}
        if not names:
            errors.append(f"{mode} {corner}: no SRAM in the report")
        if every_sram is None:
            every_sram = names
        elif names != every_sram:
            errors.append(f"{mode} {corner}: SRAMs {sorted(names ^ every_sram)} are in some runs only")
        for name in sorted(names):
            for macro_check in ("setup", "hold"):
                if (name, macro_check) not in macros:
                    errors.append(f"{mode} {corner}: no {macro_check} path into {name}")
                    continue
                slack, start, end = macros[(name, macro_check)]
                rows.append(f"{mode:5} {corner} {macro_check:5} sram  {name:36} {slack:9.1f} ps  {start} -> {end}")
                least = MACRO_HOLD_MARGIN_PS if macro_check == "hold" else 0.0
                if slack < least:
                    errors.append(f"{mode} {corner}: {macro_check} slack {slack:.1f} ps into {name}, below {least:.1f} ps")
        if worst is not None and figure is not None:
            rows.append(f"{mode:5} {corner} {check:5} worst {'':20} {worst:9.1f} ps  (sign-off run: {figure * 1000:.1f} ps)")

    print("\n".join(rows))
    if errors:
        print("\n".join(errors))
        print("sign-off paths: FAIL")
        sys.exit(1)
    print("sign-off paths: PASS, worst slack of every run equal to the sign-off run's")


if __name__ == "__main__":
    main()
