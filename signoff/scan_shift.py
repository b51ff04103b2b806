import argparse
import gzip
import json
import re
import sys
from pathlib import Path

# Cells that only pass a signal along, and the pins that do it
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")
INVERTING_CELLS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDFH")
MIN_COMPARED = 64            # shifted bits compared after a chain is full


class Unparsed(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[[^\]]*\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = Path(path).read_text()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token in ("endmodule",) and not current:
            statements.append([token])
        else:
            current.append(token)
    if current:
        raise Unparsed(f"{path}: text after the last statement: {' '.join(current[:8])}")

    modules = [statement for statement in statements if statement and statement[0] == "module"]
    if len(modules) != 1:
        raise Unparsed(f"{path}: {len(modules)} modules, expected one flat module")

    ports = {}
    instances = {}
    aliases = []
    for statement in statements:
        if not statement or statement[0] in ("module", "endmodule"):
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            names = []
            for token in statement[1:]:
                if token.startswith("["):
                    width = token
                elif token != ",":
                    names.append(identifier(token))
            if keyword != "wire":
                for name in names:
                    bits = [name]
                    if width:
                        high, low = (int(part) for part in width[1:-1].split(":"))
                        bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    for bit in bits:
                        ports[bit] = keyword
            continue
        if keyword == "assign":
            if len(statement) not in (4, 5, 6) or "=" not in statement:
                raise Unparsed(f"assign {' '.join(statement[1:])}")
            split = statement.index("=")
            aliases.append((net_name(statement[1:split]), net_name(statement[split + 1:])))
            continue
        instances.update([parse_instance(statement)])
    return ports, instances, aliases


def net_name(tokens):
    if len(tokens) == 1:
        return identifier(tokens[0])
    if len(tokens) == 2 and tokens[1].startswith("[") and ":" not in tokens[1]:
        return identifier(tokens[0]) + tokens[1]
    raise Unparsed(f"net {' '.join(tokens)}")


def parse_instance(statement):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise Unparsed(f"statement {' '.join(statement[:8])}")
    cell = statement[0]
    name = identifier(statement[1])
    pins = {}
    body = statement[3:-1]
    at = 0
    while at < len(body):
        if body[at] == ",":
            at += 1
            continue
        if body[at] != "." or at + 2 >= len(body) or body[at + 2] != "(":
            raise Unparsed(f"{name}: connection {' '.join(body[at:at + 6])}")
        pin = body[at + 1]
        close = body.index(")", at + 3)
        net = body[at + 3:close]
        if net and net[0] == "{" and net[-1] == "}":
            parts = " ".join(net[1:-1]).split(" , ")
            pins[pin] = tuple(net_name(part.split()) for part in parts)
        else:
            pins[pin] = net_name(net) if net else None
        at = close + 1
    return name, (cell, pins)


# LIBERTY
def liberty_files(directory, corner, thresholds):
    files = []
    for threshold in thresholds:
        found = sorted(Path(directory).glob(f"asap7sc7p5t_*_{threshold}_{corner}_nldm_*.lib*"))
        files += [path for path in found if "FAKE" not in path.name]
    return files


def read_liberty_cells(files, wanted):
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            cell = None
            groups = []
            for line in stream:
                stripped = line.strip()
                if cell is None:
                    match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                    if match and match.group(1) in wanted and match.group(1) not in cells:
                        cell = {"name": match.group(1), "pins": {}, "ff": None, "latch": None, "gating": None}
                        groups = [("cell", cell["name"])]
                    continue
                header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if header:
                    groups.append((header.group(1), header.group(2).strip().strip('"')))
                elif attribute:
                    key, value = attribute.groups()
                    kind, argument = groups[-1]
                    if len(groups) == 1 and key == "clock_gating_integrated_cell":
                        cell["gating"] = value
                    elif len(groups) == 2 and kind == "pin":
                        pin = cell["pins"].setdefault(argument, {})
                        if key in ("direction", "function", "state_function", "internal_node"):
                            pin[key] = value
                        if key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                            pin["role"] = key
                    elif len(groups) == 2 and kind in ("ff", "latch"):
                        entry = cell[kind] or {"states": argument}
                        entry[key] = value
                        cell[kind] = entry
                for _ in range(stripped.count("}")):
                    groups.pop()
                if not groups:
                    cells[cell["name"]] = cell
                    cell = None
    return cells


# Liberty expression to Verilog: ! and ' negate, ^ before * & and space, then + and |.
def verilog_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise Unparsed(f"function \"{text}\"")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                raise Unparsed(f"function \"{text}\"")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise Unparsed(f"function \"{text}\"")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"{value} ^ {primary()}"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {exclusive()}"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {both()}"
        return value

    result = either()
    if position != len(tokens):
        raise Unparsed(f"function \"{text}\"")
    return result


def cell_model(cell):
    pins = {name: pin for name, pin in cell["pins"].items() if pin.get("direction") in ("input", "output")}
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
    outputs = sorted(name for name, pin in pins.items() if pin["direction"] == "output")
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  input {name};" for name in inputs]

    if cell["ff"]:
        state, inverse = (part.strip() for part in cell["ff"]["states"].split(","))
        clock = cell["ff"].get("clocked_on", "")
        edge = "posedge"
        if clock.startswith("!"):
            edge = "negedge"
            clock = clock[1:]
        if not re.fullmatch(r"\w+", clock) or "next_state" not in cell["ff"] or set(cell["ff"]) - {
                "states", "clocked_on", "next_state", "power_down_function"}:
            raise Unparsed(f"{cell['name']}: flop {cell['ff']}")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock})")
        lines.append(f"    {state} <= {verilog_expression(cell['ff']['next_state'])};")
    elif cell["latch"]:
        raise Unparsed(f"{cell['name']}: latch {cell['latch']}")
    elif cell["gating"]:
        # Clock gate: the enable is held in a latch that is open while the clock is low.
        if cell["gating"] != "latch_posedge_precontrol":
            raise Unparsed(f"{cell['name']}: clock gate {cell['gating']}")
        roles = {pin.get("role"): name for name, pin in cell["pins"].items()}
        clock = roles.get("clock_gate_clock_pin")
        enable = roles.get("clock_gate_enable_pin")
        test = roles.get("clock_gate_test_pin")
        nodes = [pin["internal_node"] for pin in cell["pins"].values() if "internal_node" in pin]
        if not (clock and enable and test and len(nodes) == 1):
            raise Unparsed(f"{cell['name']}: clock gate pins {roles}")
        lines.append(f"  reg {nodes[0]};")
        lines.append("  always @*")
        lines.append(f"    if (!{clock})")
        lines.append(f"      {nodes[0]} = {enable} | {test};")

    for name in outputs:
        function = pins[name].get("function") or pins[name].get("state_function")
        if function is None:
            raise Unparsed(f"{cell['name']}: output {name} has no function")
        lines.append(f"  assign {name} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", {"inputs": inputs, "outputs": outputs}


def write_models(arguments):
    ports, instances, aliases = read_netlist(arguments.netlist)
    known = set(arguments.keep or [])
    used = {}
    for name, (cell, pins) in instances.items():
        used.setdefault(cell, set()).update(pins)
    wanted = set(used) - known
    thresholds = sorted({match.group(1) for cell in wanted
                         for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match})
    threshold_names = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    files = liberty_files(arguments.liberty, arguments.corner,
                          [threshold_names[threshold] for threshold in thresholds if threshold in threshold_names])
    cells = read_liberty_cells(files, wanted)

    texts = []
    directions = {}
    for cell in sorted(wanted):
        if cell in cells:
            text, pins = cell_model(cells[cell])
        elif not used[cell]:
            # Physical cells such as taps have no function and no pins.
            text, pins = f"module {cell} ();\nendmodule\n", {"inputs": [], "outputs": []}
        else:
            raise Unparsed(f"{cell} is in no Liberty file of {arguments.liberty}")
        missing = used[cell] - set(pins["inputs"]) - set(pins["outputs"])
        if missing:
            raise Unparsed(f"{cell}: pins {sorted(missing)} are not in its Liberty view")
        texts.append(text)
        directions[cell] = pins
    Path(arguments.models).write_text("".join(texts))
    Path(arguments.models).with_suffix(".json").write_text(json.dumps(directions, indent=1))
    print(f"scan shift: {len(texts)} cell models from {len(files)} Liberty files for {len(instances)} instances")


# CHAINS IN THE NETLIST
def trace_chains(ports, instances, aliases, directions, chain_count):
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        outputs = set(directions.get(cell, {}).get("outputs", []))
        for pin, connection in pins.items():
            for net in connection if isinstance(connection, tuple) else [connection]:
                if net is None:
                    continue
                if pin in outputs:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    for left, right in aliases:
        loads.setdefault(right, []).append(("=", left))

    def reached(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if ports.get(net) == "output":
                found.append(("port", net, inversions))
            for name, pin in loads.get(net, []):
                if name == "=":
                    stack.append((pin, inversions))
                    continue
                cell = instances[name][0]
                if SCAN_FLOPS.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif PASS_CELLS.match(cell) and pin == "A":
                    output = instances[name][1].get("Y")
                    if output:
                        stack.append((output, inversions + bool(INVERTING_CELLS.match(cell))))
        return [item for item in found if item[0] == "flop" or item[1].startswith("scan_out[")]

    def clock_port(name):
        net = instances[name][1].get("CLK")
        for hop in range(64):
            if ports.get(net) == "input":
                return net
            driver = drivers.get(net)
            if driver is None:
                return None
            cell, pins = instances[driver[0]]
            net = pins.get("A") if PASS_CELLS.match(cell) else pins.get("CLK")
        return None

    chains = {}
    problems = []
    for index in range(chain_count):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            ends = reached(net)
            if len(ends) != 1:
                problems.append(f"chain {index}: after {len(flops)} flops the scan path reaches "
                                f"{len(ends)} scan inputs or scan outputs: {[end[1] for end in ends][:4]}")
                break
            kind, name, extra = ends[0]
            inversions += extra
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {name}")
                break
            if name in flops or len(flops) > len(instances):
                problems.append(f"chain {index} runs in a loop at {name}")
                break
            flops.append(name)
            inversions += 1
            net = instances[name][1].get("QN")
        clocks = sorted({str(clock_port(name)) for name in flops})
        chains[index] = {"flops": flops, "inversions": inversions, "clocks": clocks}
    return chains, problems


def read_chain_report(path):
    chains = {}
    pattern = re.compile(r"chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = pattern.match(line.strip())
        if not match:
            raise Unparsed(f"{path}:{number}: {line.strip()}")
        index, clock, length, first, last = match.groups()
        unescape = lambda name: name.replace("\\[", "[").replace("\\]", "]")
        chains[int(index)] = {"clock": clock, "length": int(length), "first": unescape(first),
                              "last": unescape(last)}
    return chains


# SIMULATION LOG
def read_shift_log(path, chain_count):
    shifted = []
    ended = False
    for line in Path(path).read_text().splitlines():
        if not line.startswith("SHIFT"):
            continue
        if line.strip() == "SHIFT END":
            ended = True
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([01]{%d}) ([01xXzZ]{%d})" % (chain_count, chain_count), line.strip())
        if not match or int(match.group(1)) != len(shifted):
            raise Unparsed(f"{path}: {line.strip()}")
        shifted.append((match.group(2)[::-1], match.group(3)[::-1].lower()))
    if not ended:
        raise Unparsed(f"{path}: the shift did not reach its end")
    return shifted


def arrivals(shifted, index):
    sent = "".join(values[index] for values, _ in shifted)
    seen = "".join(values[index] for _, values in shifted)
    inverted = sent.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, len(shifted) - MIN_COMPARED + 1):
        for polarity, pattern in ((0, sent), (1, inverted)):
            if seen[delay:] == pattern[:len(shifted) - delay]:
                found.append((delay, polarity))
    return found


def judge(arguments):
    failures = []
    ports, instances, aliases = read_netlist(arguments.netlist)
    directions = json.loads(Path(arguments.models).with_suffix(".json").read_text())
    chain_count = len([port for port in ports if port.startswith("scan_in[")])
    if chain_count != arguments.chains or len([port for port in ports if port.startswith("scan_out[")]) != chain_count:
        failures.append(f"the netlist has {chain_count} scan inputs, expected {arguments.chains} and as many outputs")
    report = read_chain_report(arguments.report)
    traced, problems = trace_chains(ports, instances, aliases, directions, arguments.chains)
    failures += problems
    shifted = read_shift_log(arguments.log, arguments.chains)

    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOPS.match(cell)}
    in_chains = [name for chain in traced.values() for name in chain["flops"]]
    if len(in_chains) != len(set(in_chains)) or set(in_chains) != scan_flops:
        failures.append(f"{len(scan_flops)} scan flops in the netlist, {len(set(in_chains))} of them in chains, "
                        f"{len(in_chains) - len(set(in_chains))} in two chains")
    if sorted(report) != list(range(arguments.chains)):
        failures.append(f"the chain report lists chains {sorted(report)}")

    print(f"{'chain':>5} {'clock':>8} {'report':>7} {'netlist':>7} {'arrival':>8} {'polarity':>9}  result")
    for index in range(arguments.chains):
        chain = traced.get(index, {"flops": [], "inversions": 0, "clocks": []})
        listed = report.get(index, {})
        length = len(chain["flops"])
        expected_clock = arguments.axi_clock if index in arguments.axi_chains else arguments.core_clock
        expected_polarity = chain["inversions"] % 2
        found = arrivals(shifted, index)
        problems = []
        if chain["clocks"] != [expected_clock]:
            problems.append(f"clocked by {chain['clocks']}, expected {expected_clock}")
        if listed.get("clock") != expected_clock:
            problems.append(f"reported on {listed.get('clock')}, expected {expected_clock}")
        if listed.get("length") != length:
            problems.append(f"{length} flops in the netlist, {listed.get('length')} in the report")
        if chain["flops"] and (listed.get("first"), listed.get("last")) != (chain["flops"][0], chain["flops"][-1]):
            problems.append(f"runs from {chain['flops'][0]} to {chain['flops'][-1]}, the report says "
                            f"{listed.get('first')} to {listed.get('last')}")
        if len(shifted) < length + MIN_COMPARED:
            problems.append(f"{len(shifted)} shift cycles are too few for {length} flops")
        elif found != [(length, expected_polarity)]:
            problems.append(f"pattern arrives as {found or 'nothing'}, expected after {length} cycles "
                            f"{'inverted' if expected_polarity else 'true'}")
        arrival = str(found[0][0]) if len(found) == 1 else "-"
        polarity = ("inverted" if found[0][1] else "true") if len(found) == 1 else "-"
        print(f"{index:>5} {expected_clock:>8} {listed.get('length', '-'):>7} {length:>7} {arrival:>8} {polarity:>9}  "
              f"{'PASS' if not problems else 'FAIL'}")
        failures += [f"chain {index}: {problem}" for problem in problems]

    for failure in failures[:40]:
        print(f"  {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"scan shift: {verdict}, {len(in_chains)} flops in {len(traced)} chains, {len(shifted)} cycles at "
          f"scan_en = 1")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a netlist with stitched chains.")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="write models of the netlist's cells from their Liberty functions")
    models.add_argument("--netlist", required=True)
    models.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    models.add_argument("--corner", default="SS")
    models.add_argument("--keep", nargs="*", help="cells with models of their own, such as the SRAMs")
    models.add_argument("--models", required=True, help="Verilog file to write")
    check = commands.add_parser("judge", help="trace the chains and judge the shift simulation's log")
    check.add_argument("--netlist", required=True)
    check.add_argument("--models", required=True, help="the models file, whose pin directions are read")
    check.add_argument("--report", required=True, help="the flow's chain report")
    check.add_argument("--log", required=True)
    check.add_argument("--chains", type=int, default=16)
    check.add_argument("--axi-chains", type=int, nargs="*", default=[15])
    check.add_argument("--core-clock", default="clk")
    check.add_argument("--axi-clock", default="axi_clk")
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            write_models(arguments)
            return 0
        return judge(arguments)
    except (Unparsed, OSError, ValueError, KeyError) as problem:
        print(f"scan shift: FAIL, cannot read {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
