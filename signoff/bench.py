import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# A run passes when the simulator exits 0 and the bench's last line is its BENCH PASS.
def judge(log, status):
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    if status != 0:
        return f"exit status {status}"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def run(command, plusargs, period_ns, folder):
    log_path = folder / f"{run_name(plusargs)}.log"
    started = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.call(f"{command} {plusargs} +period_ns={period_ns}", shell=True, stdout=log,
                                 stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    text = log_path.read_text(errors="replace")
    figures = re.findall(r"^FIGURE (\S+) (\S+)", text, re.M)
    return plusargs, judge(text, status), seconds, figures, log_path


def main():
    parser = argparse.ArgumentParser(description="Runs every entry of the testbench's plusargs in design.json.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--command", required=True, help="simulator command that compiles and runs the bench")
    parser.add_argument("--logs", required=True, help="folder for one log a run")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    runs = design["bench"]["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
    folder = Path(arguments.logs)
    folder.mkdir(parents=True, exist_ok=True)
    if not runs:
        print("bench: FAIL, design.json lists no run")
        return 1

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(arguments.command, plusargs, period_ns, folder), runs))

    failed = 0
    for plusargs, problem, seconds, figures, log_path in results:
        shown = " ".join(f"{name}={value}" for name, value in figures)
        print(f"{run_name(plusargs):<24} {'PASS' if problem is None else 'FAIL':<5} {seconds:5.1f} s  "
              f"{problem or shown}")
        if problem is not None:
            failed += 1
            print(f"    see {log_path}")
    print(f"bench: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
