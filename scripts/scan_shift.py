#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "scan_shift_bench.sv"
PRIMITIVES = ROOT / "scripts" / "scan_shift_primitives.sv"
BALANCE = 1.10

started = time.monotonic()


def say(message):
    print(message, flush=True)


def fail(message):
    say(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def step(name):
    say(f"[{time.monotonic() - started:7.1f} s] {name}")


def run(command, log, timeout, cwd=None):
    log.parent.mkdir(parents=True, exist_ok=True)
    (log.with_suffix(".cmd")).write_text(" ".join(str(part) for part in command) + "\n")
    try:
        done = subprocess.run([str(part) for part in command], capture_output=True, text=True,
                              timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{Path(str(command[0])).name} ran past {timeout} s, see {log}")
    log.write_text(done.stdout + done.stderr)
    return done


# liberty functions

TOKEN = re.compile(r"\s*([()!'&*|+^]|[A-Za-z_][\w\[\]]*|[01])")


class Expression:
    def __init__(self, text):
        self.tokens = []
        position = 0
        while text[position:].strip():
            found = TOKEN.match(text, position)
            if not found:
                raise ValueError(f"cannot read '{text}'")
            self.tokens.append(found[1])
            position = found.end()
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read '{text}'")
        self.names = {t for t in self.tokens if re.match(r"[A-Za-z_]", t)}

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def either(self):
        tree = self.exclusive()
        while self.peek() in ("|", "+"):
            self.take()
            tree = ("|", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.both()
        while self.peek() == "^":
            self.take()
            tree = ("^", tree, self.both())
        return tree

    def both(self):
        tree = self.unary()
        while self.peek() not in (None, "|", "+", "^", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            tree = ("&", tree, self.unary())
        return tree

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("!", self.unary())
        tree = self.primary()
        while self.peek() == "'":
            self.take()
            tree = ("!", tree)
        return tree

    def primary(self):
        token = self.take()
        if token == "(":
            tree = self.either()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return tree
        return ("value", token)

    def evaluate(self, values, tree=None):
        operator, *operands = tree or self.tree
        if operator == "value":
            return int(operands[0]) if operands[0] in ("0", "1") else values[operands[0]]
        results = [self.evaluate(values, operand) for operand in operands]
        if operator == "!":
            return 1 - results[0]
        return {"&": results[0] & results[1], "|": results[0] | results[1], "^": results[0] ^ results[1]}[operator]

    def verilog(self, tree=None):
        operator, *operands = tree or self.tree
        if operator == "value":
            return f"1'b{operands[0]}" if operands[0] in ("0", "1") else operands[0]
        if operator == "!":
            return f"~{self.verilog(operands[0])}"
        return f"({self.verilog(operands[0])} {operator} {self.verilog(operands[1])})"


# liberty cells

def block_end(text, opening):
    depth = 0
    for brace in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if brace[0] == "{" else -1
        if depth == 0:
            return opening + brace.end()
    raise ValueError("unbalanced braces")


def groups(text, kind):
    for found in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        yield found[1].strip(), text[found.end() - 1:block_end(text, found.end() - 1)]


def attribute(text, name):
    found = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return found[1].strip() if found else None


def index_liberty(folder, corner, wanted):
    files = sorted(folder.glob(f"asap7sc7p5t_*_{corner}_*.lib*"), key=lambda p: ("FAKE" in p.name, p.name))
    if not files:
        fail(f"no Liberty files for corner {corner} in {folder}")
    blocks = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if found[1] in wanted and found[1] not in blocks:
                blocks[found[1]] = text[found.start():block_end(text, found.end() - 1)]
        if wanted <= blocks.keys():
            break
    return blocks


PRESET_BOTH = {"L": "1'b0", "H": "1'b1", "N": "{state}", "T": "~{state}", "X": "1'bx"}


def cell_model(name, block):
    pins = {pin: (attribute(body, "direction"), attribute(body, "function")) for pin, body in groups(block, "pin")}
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = {pin: function for pin, (direction, function) in pins.items() if direction == "output"}
    cell = {"kind": "logic"}
    header = [f"module {name} ({', '.join(inputs + list(outputs))});"]
    header += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    body = []

    # clock gates
    gating = attribute(block, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol" or sorted(inputs) != ["CLK", "ENA", "SE"] or list(outputs) != ["GCLK"]:
            fail(f"{name} is a {gating} clock gate with pins {inputs + list(outputs)}, which has no model here")
        cell.update(kind="clock gate", clock="CLK")
        body = ["  scan_shift_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"]
        return cell, "\n".join(header + body + ["endmodule", ""])
    if "statetable" in block:
        fail(f"{name} is a statetable, which has no model here")

    # flops
    flops = list(groups(block, "ff"))
    latches = list(groups(block, "latch"))
    if len(flops) + len(latches) > 1:
        fail(f"{name} holds more than one state")
    if flops:
        (states, ff), = flops
        state, inverse = [part.strip().strip('"') for part in states.split(",")]
        clocked_on = Expression(attribute(ff, "clocked_on"))
        next_state = Expression(attribute(ff, "next_state"))
        clear = attribute(ff, "clear")
        preset = attribute(ff, "preset")
        cell.update(kind="flop", clock=min(clocked_on.names))
        if clear or preset:
            both = PRESET_BOTH[attribute(ff, "clear_preset_var1") or "X"].format(state=state)
            clear = Expression(clear).verilog() if clear else "1'b0"
            preset = Expression(preset).verilog() if preset else "1'b0"
            body += [f"  reg {state};",
                     f"  wire clear = {clear};",
                     f"  wire preset = {preset};",
                     f"  wire clock = {clocked_on.verilog()};",
                     "  always @(posedge clock or posedge clear or posedge preset)",
                     f"    if (clear && preset) {state} <= {both};",
                     f"    else if (clear) {state} <= 1'b0;",
                     f"    else if (preset) {state} <= 1'b1;",
                     f"    else {state} <= {next_state.verilog()};"]
        else:
            # The state changes 1 ps after the edge, so every flop on a zero-delay clock tree takes the old data.
            body += [f"  wire {state};",
                     f"  scan_shift_rising #1 u_state ({state}, {clocked_on.verilog()}, {next_state.verilog()});"]
        body.append(f"  wire {inverse} = ~{state};")

        # The parity of each output is its value once the flop has taken a 0 from SI with SE high.
        if "SI" in inputs and "SE" in inputs:
            others = sorted(next_state.names - {"SI", "SE"})
            taken = set()
            for setting in range(1 << len(others)):
                values = {pin: (setting >> i) & 1 for i, pin in enumerate(others)}
                taken |= {next_state.evaluate(dict(values, SE=1, SI=bit)) ^ bit for bit in (0, 1)}
            if len(taken) != 1:
                fail(f"{name} does not take SI with SE high")
            stored = taken.pop()
            cell.update(kind="scan flop", scan_input="SI", scan_outputs={})
            for pin, function in outputs.items():
                read = Expression(function)
                if read.names <= {state, inverse}:
                    values = [read.evaluate({state: s, inverse: 1 - s}) for s in (stored, 1 - stored)]
                    if values[0] != values[1]:
                        cell["scan_outputs"][pin] = values[0]
    elif latches:
        (states, latch), = latches
        state, inverse = [part.strip().strip('"') for part in states.split(",")]
        cell["kind"] = "latch"
        body += [f"  reg {state};",
                 f"  wire {inverse} = ~{state};",
                 "  always @*",
                 f"    if ({Expression(attribute(latch, 'enable')).verilog()})",
                 f"      {state} = {Expression(attribute(latch, 'data_in')).verilog()};"]

    # outputs
    for pin, function in outputs.items():
        if not function:
            fail(f"{name}/{pin} has no function")
        read = Expression(function)
        body.append(f"  assign {pin} = {read.verilog()};")
        if len(inputs) == 1 and len(outputs) == 1 and read.names == set(inputs) and cell["kind"] == "logic":
            values = [read.evaluate({inputs[0]: bit}) for bit in (0, 1)]
            if values in ([0, 1], [1, 0]):
                cell.update(kind="buffer", invert=values[0], input=inputs[0], output=pin)
    return cell, "\n".join(header + body + ["endmodule", ""])


# netlist connectivity

class Netlist:
    def __init__(self, module, kinds):
        self.cells = module["cells"]
        self.kinds = kinds
        self.ports = module["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.port_loads[bit].append((name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def kind(self, cell):
        return self.kinds.get(self.cells[cell]["type"], {"kind": "other"})

    def net(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    # scan inputs and scan outputs that a net reaches through buffers and inverters
    def forward(self, bit, scan_out):
        reached = []
        waiting = [(bit, 0)]
        seen = set()
        while waiting:
            bit, invert = waiting.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            for cell, pin in self.loads.get(bit, []):
                kind = self.kind(cell)
                if kind["kind"] == "buffer" and pin == kind["input"]:
                    waiting.append((self.net(cell, kind["output"]), invert ^ kind["invert"]))
                elif kind["kind"] == "scan flop" and pin == kind["scan_input"]:
                    reached.append(("flop", cell, invert))
            for port, index in self.port_loads.get(bit, []):
                if port == scan_out:
                    reached.append(("port", index, invert))
        return reached

    def clock_root(self, cell):
        kind = self.kind(cell)
        bit = self.net(cell, kind["clock"])
        for _ in range(1000):
            source = self.driver.get(bit)
            if source is None:
                return None, f"undriven clock net at {cell}"
            if source[0] == "port":
                return f"{source[1]}" if len(self.ports[source[1]]["bits"]) == 1 else f"{source[1]}[{source[2]}]", None
            _, driver, _ = source
            kind = self.kind(driver)
            if kind["kind"] == "buffer":
                bit = self.net(driver, kind["input"])
            elif kind["kind"] == "clock gate":
                bit = self.net(driver, kind["clock"])
            else:
                return None, f"clock comes from {driver} ({self.cells[driver]['type']})"
        return None, f"clock of {cell} does not reach a port"


def trace_chains(netlist, scan_in, scan_out, count):
    chains = []
    for chain in range(count):
        members = []
        inverters = 0
        problem = None
        bit = netlist.ports[scan_in]["bits"][chain]
        on_chain = set()
        while True:
            reached = netlist.forward(bit, scan_out)
            where = f"flop {len(members)} ({members[-1]})" if members else f"{scan_in}[{chain}]"
            if not reached:
                problem = f"chain ends at {where}, which reaches no scan input and not {scan_out}[{chain}]"
                break
            if len(reached) > 1:
                problem = f"chain forks at {where} into {len(reached)} scan inputs or outputs"
                break
            (kind, place, invert), = reached
            inverters += invert
            if kind == "port":
                if place != chain:
                    problem = f"chain reaches {scan_out}[{place}] after {len(members)} flops"
                break
            if place in on_chain:
                problem = f"chain loops back to {place}"
                break
            on_chain.add(place)
            members.append(place)
            cell = netlist.kind(place)
            outputs = [(pin, polarity) for pin, polarity in cell["scan_outputs"].items()
                       if netlist.net(place, pin) is not None]
            if len(outputs) != 1:
                problem = f"{place} has {len(outputs)} connected outputs"
                break
            pin, polarity = outputs[0]
            inverters += polarity
            bit = netlist.net(place, pin)
        chains.append({"members": members, "parity": inverters % 2, "problem": problem})
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="a constant input during the shift; other inputs that are not clocks are held at 0")
    parser.add_argument("--model", type=Path, action="append",
                        help="a macro model, in place of the project's own in tb/macros")
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lib/NLDM")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--margin", type=int, default=100, help="clocks beyond the longest chain")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan/run")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    if arguments.margin < 16:
        fail("--margin must be at least 16 clocks")
    holds = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        if not re.fullmatch(r"[01]", value):
            fail(f"--hold {item} is not PORT=0 or PORT=1")
        holds[port] = value
    holds[arguments.scan_enable] = "1"

    netlists = [path.resolve() for path in arguments.netlist]
    models = [path.resolve() for path in arguments.model or sorted((ROOT / "tb" / "macros").glob("*.sv"))]
    missing = [str(p) for p in netlists + models + [BENCH, PRIMITIVES] if not p.is_file()]
    if missing:
        fail(f"missing inputs: {', '.join(missing)}")

    # cells that the netlists use
    step("reading the netlists")
    defined = set()
    used = set()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for path in netlists:
        text = path.read_text(errors="replace")
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        used |= {found[1] for found in instance.finditer(text)} - {"module", "input", "output", "inout", "wire"}
    for path in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
    if arguments.top not in defined:
        fail(f"no module {arguments.top} in {', '.join(map(str, netlists))}")
    kit_cells = used - defined

    # The cell models are written here from the kit's Liberty rather than by Yosys's read_liberty,
    # because Icarus runs its flops at half the speed of a primitive with a 1 ps output delay.
    step(f"reading {len(kit_cells)} cells from the {arguments.corner} Liberty")
    blocks = index_liberty(arguments.liberty, arguments.corner, kit_cells)
    unknown = sorted(kit_cells - blocks.keys())
    if unknown:
        fail(f"no Liberty cell and no model for {', '.join(unknown[:10])}")
    kinds = {}
    cells = [PRIMITIVES.read_text()]
    for name, block in sorted(blocks.items()):
        try:
            kinds[name], model = cell_model(name, block)
        except (ValueError, IndexError, KeyError) as error:
            fail(f"cannot read {name} from the Liberty: {error}")
        cells.append(model)
    (work / "cells.v").write_text("\n".join(cells))
    library = work / "cells.lib"
    library.write_text("library (scan_shift_cells) {\n" + "\n".join(blocks[name] for name in sorted(blocks)) + "\n}\n")

    # flat connectivity
    script = work / "netlist.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {library}",
        *[f"read_verilog -sv -lib {path}" for path in models],
        *[f"read_verilog {path}" for path in netlists],
        f"hierarchy -check -top {arguments.top}",
        "flatten",
        f"write_json {work / 'netlist.json'}",
    ]) + "\n")
    step("flattening with yosys")
    done = run(["yosys", "-q", "-s", script], work / "yosys.log", arguments.timeout)
    if done.returncode != 0:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if "ERROR" in line]
        fail(f"yosys failed: {errors[0] if errors else 'see ' + str(work / 'yosys.log')}")

    design = json.loads((work / "netlist.json").read_text())
    module = design["modules"][arguments.top]
    netlist = Netlist(module, kinds)
    del design

    # chains from the netlist
    for port in (arguments.scan_in, arguments.scan_out, arguments.scan_enable):
        if port not in netlist.ports:
            fail(f"{arguments.top} has no port {port}")
    count = len(netlist.ports[arguments.scan_in]["bits"])
    if len(netlist.ports[arguments.scan_out]["bits"]) != count:
        fail(f"{arguments.scan_in} and {arguments.scan_out} differ in width")
    step(f"tracing {count} chains")
    chains = trace_chains(netlist, arguments.scan_in, arguments.scan_out, count)

    flops = sorted(name for name in netlist.cells if netlist.kind(name)["kind"] == "scan flop")
    plain = sorted(name for name in netlist.cells if netlist.kind(name)["kind"] in ("flop", "latch"))
    placed = Counter(member for chain in chains for member in chain["members"])
    orphans = [name for name in flops if placed[name] == 0]
    repeated = [name for name, times in placed.items() if times > 1]
    say(f"{len(flops)} scan flops, {len(plain)} other flops and latches, {len(orphans)} scan flops on no chain")

    roots = {}
    for chain in chains:
        chain["domains"] = Counter()
        for member in chain["members"]:
            if member not in roots:
                root, problem = netlist.clock_root(member)
                roots[member] = root or f"unknown ({problem})"
            chain["domains"][roots[member]] += 1
    clocks = sorted({root for root in roots.values() if not root.startswith("unknown")})

    findings = []
    if orphans:
        findings.append(f"{len(orphans)} scan flops are on no chain, first {', '.join(orphans[:5])}")
    if repeated:
        findings.append(f"{len(repeated)} scan flops are on more than one chain, first {', '.join(repeated[:5])}")
    for domain in sorted({root for chain in chains for root in chain["domains"]}):
        lengths = [len(chain["members"]) for chain in chains
                   if not chain["problem"] and list(chain["domains"]) == [domain]]
        if lengths and max(lengths) > BALANCE * min(lengths):
            findings.append(f"chains on {domain} are unbalanced: {min(lengths)} to {max(lengths)} flops")
    for port in holds:
        if port not in netlist.ports or netlist.ports[port]["direction"] != "input":
            fail(f"--hold names {port}, which is not an input of {arguments.top}")
        if port in clocks:
            fail(f"--hold names {port}, which clocks scan flops")

    # bench hookup
    traced = [i for i, chain in enumerate(chains) if not chain["problem"] and chain["members"]]
    longest = max((len(chains[i]["members"]) for i in traced), default=0)
    cycles = longest + arguments.margin
    hookup = [f"  {arguments.top} dut ("]
    connections = []
    for name, port in netlist.ports.items():
        width = len(port["bits"])
        if name == arguments.scan_in:
            value = "{" + ", ".join(f"chain_in[{i}]" for i in reversed(range(width))) + "}"
        elif name == arguments.scan_out:
            value = "{" + ", ".join(f"chain_out[{i}]" for i in reversed(range(width))) + "}"
        elif port["direction"] != "input":
            value = ""
        elif name in clocks:
            value = "shift_clock"
        else:
            value = f"{{{width}{{1'b{holds.get(name, '0')}}}}}"
        connections.append(f"    .{name} ({value})")
    hookup.append(",\n".join(connections))
    hookup.append("  );")
    (work / "scan_shift_dut.svh").write_text("\n".join(hookup) + "\n")

    # Each chain gets its own pattern, so that a short between chains shows too. Only the bits that
    # reach scan_out by the last clock are random, and the rest repeat the last one, because the
    # simulation time grows with the number of flops that toggle.
    generator = random.Random(arguments.seed)
    patterns = []
    for i, chain in enumerate(chains):
        shown = cycles + 1 - len(chain["members"]) if i in traced else cycles
        bits = [0, 0, 1, 1] + [generator.randint(0, 1) for _ in range(max(shown, 4) - 4)]
        patterns.append((bits + [bits[-1]] * cycles)[:cycles])
    (work / "pattern.mem").write_text(
        "".join("".join(str(patterns[i][cycle]) for i in reversed(range(count))) + "\n" for cycle in range(cycles)))

    # simulate
    program = work / "scan_shift.vvp"
    sources = [work / "cells.v"] + models + netlists + [BENCH]
    step(f"compiling with iverilog, {cycles} shift clocks on {', '.join(clocks) or 'no clock'}")
    compiled = run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_bench", "-I", work,
                    f"-Pscan_shift_bench.CHAINS={count}", f"-Pscan_shift_bench.CYCLES={cycles}",
                    f"-Pscan_shift_bench.PERIOD_NS={arguments.period_ns}"] + sources,
                   work / "compile.log", arguments.timeout)
    if compiled.returncode != 0 or not program.is_file():
        errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
        fail(f"iverilog could not build the bench: {errors[0] if errors else 'see ' + str(work / 'compile.log')}")
    step("simulating with vvp")
    simulated = run(["vvp", "-n", program], work / "simulate.log", arguments.timeout, cwd=work)
    seen = {}
    for line in simulated.stdout.splitlines():
        found = re.fullmatch(r"out (\d+) ([01xzXZ]+)", line.strip())
        if found:
            seen[int(found[1])] = found[2].lower()[::-1]
    if simulated.returncode != 0 or len(seen) != cycles + 1:
        fail(f"vvp exited with {simulated.returncode} after {len(seen)} of {cycles + 1} samples, see {work / 'simulate.log'}")
    step("comparing")

    # verdicts
    failed = bool(findings)
    for finding in findings:
        say(f"SCAN CHECK FAIL: {finding}")
    for i, chain in enumerate(chains):
        length = len(chain["members"])
        label = f"chain {i} ({arguments.scan_in}[{i}] to {arguments.scan_out}[{i}])"
        domains = ", ".join(f"{root} ({n} flops)" for root, n in chain["domains"].items())
        if len(chain["domains"]) == 1:
            domains = next(iter(chain["domains"]))
        problem = chain["problem"]
        if not problem and length == 0:
            problem = "no scan flops"
        if not problem and len(chain["domains"]) != 1:
            problem = f"mixes clock domains: {domains}"
        if not problem and any(root.startswith("unknown") for root in chain["domains"]):
            problem = f"a flop's clock does not come from a port: {domains}"
        if problem:
            say(f"{label} FAIL: {problem}")
            failed = True
            continue
        parity = chain["parity"]
        mismatches = []
        unknown = []
        for sample in range(length, cycles + 1):
            bit = seen[sample][i]
            expected = str(patterns[i][sample - length] ^ parity)
            if bit in "xz":
                unknown.append(sample)
            elif bit != expected:
                mismatches.append(sample)
        compared = cycles + 1 - length

        # Every flop starts unknown, so the first known bit at scan_out gives the chain's length in clocks.
        arrival = next((sample for sample in range(cycles + 1) if seen[sample][i] in "01"), None)
        summary = f"{length} flops on {domains}, {'inverting' if parity else 'non-inverting'}"
        if unknown or mismatches or arrival != length:
            first = min(unknown + mismatches, default=arrival)
            say(f"{label} FAIL: {summary}, first known bit at clock {arrival}, {len(unknown)} unknown and "
                f"{len(mismatches)} wrong of {compared} bits, first at clock {first}")
            failed = True
        else:
            say(f"{label} PASS: {summary}, first known bit at clock {arrival}, {compared} bits right")
    step("done")
    say("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
