import argparse
import re
import shutil
from pathlib import Path

# Findings of the reference that make an x of the RTL a free choice for the netlist
FREE_X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def without_ports(text, top, ports):
    """The netlist with the named outputs of the top turned into plain wires."""
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header[1].split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", text)
        if count != 1:
            raise SystemExit(f"{port}: expected one output declaration in the netlist, found {count}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Lays out an equivalence job: the reference and a netlist copy one folder below, and job.yaml.")
    parser.add_argument("--folder", required=True, help="the job's folder, no symbolic link on the way")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="the RTL as written by the reference writer")
    parser.add_argument("--findings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="the synthesis stages, as hints")
    parser.add_argument("--remove-port", action="append", default=[], help="an output left out of the comparison")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held in the job")
    parser.add_argument("--ignore-cell", action="append", default=[], help="a cell without function, such as a tap")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    folder = Path(args.folder)
    if folder.resolve() != folder.absolute():
        raise SystemExit(f"{folder} passes a symbolic link, which the checker refuses")
    inputs = folder / "in"
    shutil.rmtree(folder, ignore_errors=True)
    inputs.mkdir(parents=True)

    # INPUTS
    shutil.copy(args.reference, inputs / "ref.v")
    shutil.copy(args.reference + ".boxes", inputs / "ref.v.boxes")
    netlist = Path(args.netlist).read_text()
    if args.remove_port:
        netlist = without_ports(netlist, args.top, args.remove_port)
    (inputs / "net.v").write_text(netlist)
    hints = []
    if args.stages:
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["in/stages"]

    # UNKNOWN VALUES
    kinds = {line.split()[0] for line in Path(args.findings).read_text().splitlines() if line.strip()}
    free_x = sorted(kinds & FREE_X_FINDINGS)
    if free_x:
        print(f"the reference has findings of kind {', '.join(free_x)}, so an x of the RTL may take any value")

    # JOB
    def listed(values):
        return "[" + ", ".join(f"'{value}'" for value in values) + "]"

    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listed(args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if free_x else 'free'}",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
        "control_rule: off",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {listed(args.ignore_cell)}")
    if hints:
        lines.append(f"hints: {listed(hints)}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
