import argparse
import concurrent.futures
import csv
import json
import pathlib
import re
import shutil
import subprocess
import sys

FIXED_STREAMS = [
    "first15_last1", "first15_from0_last1", "first15_spread_last1", "first14_last2", "first16_only",
    "first16_last1", "last16", "only_last", "none", "first16_then_300", "first15_dense_end", "growing_gaps",
]
EVERY = [1, 2, 3, 4, 5, 6, 8, 16, 64, 100, 128, 200, 255, 256, 300, 512, 1024]
RANDOM = [8, 50, 300, 1000]
RANDOM_SEEDS = [1, 2, 3, 4]
DELAYS = [0, 1, 60, 255]
BURSTS = [2048, 1000, 200, 40]
PROBE_LINE = re.compile(r"^PROBE stream=(\S+) delay=(\d+) slots=(\d+) sense=(\d+) busy=(\d+)$")


def cases():
    for burst in BURSTS:
        for delay in DELAYS:
            for stream in FIXED_STREAMS + [f"every_{gap}" for gap in EVERY]:
                yield stream, delay, burst, 1
            for gap in RANDOM:
                for seed in RANDOM_SEEDS:
                    yield f"random_{gap}", delay, burst, seed


def patch_once(text, old, new, path):
    if text.count(old) != 1:
        sys.exit(f"lms pass time: FAIL, {path} holds {text.count(old)} copies of {old!r}, expected one")
    return text.replace(old, new)


def prepare(project, out):
    bench = out / "tb"
    if bench.exists():
        shutil.rmtree(bench)
    shutil.copytree(project / "tb", bench)
    shutil.copy(pathlib.Path(__file__).with_name("probe.svh"), bench / "tb_probe.svh")

    top = bench / "tb_memmingen_et.sv"
    text = top.read_text()
    text = patch_once(text, '`include "tb_capture_clock.svh"\n',
                      '`include "tb_capture_clock.svh"\n  `include "tb_probe.svh"\n', top)
    text = patch_once(text, '      default: run_limit_cycles = 10_000.0;\n',
                      '      "probe": run_limit_cycles = 200_000.0;\n      default: run_limit_cycles = 10_000.0;\n', top)
    text = patch_once(text, '"watchdog", "datapath"}', '"watchdog", "datapath", "probe"}', top)
    top.write_text(text)

    design = json.loads((project / "design.json").read_text())
    lines = [f"+incdir+{bench}"]
    lines += [str(project / name) for name in design["files"]]
    lines += [str(path) for path in sorted((project / "tb" / "models").glob("*.v"))]
    lines.append(str(top))
    file_list = out / "probe.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def run_case(simulate, file_list, project, out, case):
    stream, delay, burst, seed = case
    log = out / "logs" / f"{stream}_d{delay}_b{burst}_s{seed}.log"
    command = (f"{simulate} -f {file_list} --top tb_memmingen_et +test=probe +stream={stream} +delay={delay} "
               f"+burst={burst} +stream_seed={seed} +cases={project / 'tests' / 'cases'}/")
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=600)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "probe: time-out after 600 s\n"
    log.write_text(text)
    probes = [PROBE_LINE.match(line) for line in text.splitlines()]
    probes = [match for match in probes if match]
    passed = "BENCH PASS" in text
    if len(probes) != 1 or not passed:
        return case, None, f"{log}: {'BENCH PASS' if passed else 'no BENCH PASS'}, {len(probes)} PROBE lines"
    return case, probes[0], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--project", required=True, type=pathlib.Path, help="patched project copy")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--simulate", required=True, help="simulator command up to its file list")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--constant", type=int, default=64, help="constant of the bound, in cycles")
    parser.add_argument("--table", type=pathlib.Path, help="summary table to write")
    args = parser.parse_args()

    project = args.project.resolve()
    out = args.out.resolve()
    (out / "logs").mkdir(parents=True, exist_ok=True)
    file_list = prepare(project, out)

    all_cases = list(cases())
    results = []
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, args.simulate, file_list, project, out, case) for case in all_cases]
        for future in concurrent.futures.as_completed(futures):
            case, match, error = future.result()
            if error:
                errors.append(error)
            else:
                results.append((case, match))

    rows = []
    misses = []
    for (stream, delay, burst, seed), match in sorted(results):
        slots = int(match.group(3))
        busy = int(match.group(5))
        bound = 12 * slots + slots // 2 + args.constant
        rows.append([stream, delay, burst, seed, slots, int(match.group(4)), busy, busy - 12 * slots, bound])
        if busy > bound:
            misses.append(f"{stream} delay {delay} seed {seed}: {busy} cycles over {slots} slots, bound {bound}")
        if stream == "every_4" and busy > 12 * slots + args.constant:
            misses.append(f"{stream} delay {delay}: {busy} cycles over {slots} slots, "
                          f"bound {12 * slots + args.constant} for a sample every 4 slots")

    with open(out / "results.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["stream", "delay", "burst", "seed", "slots", "sense", "busy", "over_12n", "bound"])
        writer.writerows(rows)

    summary = [f"cases: {len(all_cases)}, with a result: {len(rows)}, failed to run: {len(errors)}"]
    for slots in sorted({row[4] for row in rows}, reverse=True):
        worst = max((row for row in rows if row[4] == slots), key=lambda row: row[7])
        summary.append(f"N = {slots}: worst {worst[6]} cycles = 12 N + {worst[7]} ({worst[0]}, D = {worst[1]}), "
                       f"bound 12 N + {slots // 2 + args.constant}")
    every4 = [row for row in rows if row[0] == "every_4"]
    if every4:
        worst = max(every4, key=lambda row: row[7])
        summary.append(f"a sample every 4 slots: worst 12 N + {worst[7]} (N = {worst[4]}, D = {worst[1]})")
    summary.append(f"runs over their bound: {len(misses)}")
    verdict = "pass" if not errors and not misses and rows else "FAIL"
    summary.append(f"lms pass time: {verdict}")
    text = "\n".join(summary + errors[:20] + misses[:20]) + "\n"
    print(text, end="")
    if args.table:
        args.table.write_text(text)
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
