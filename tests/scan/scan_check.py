#!/usr/bin/env python3
# Scan shift check on gate-level netlists

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent

# kit cell models; scan_cells.v stands in for the sequential file
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeregfile_64x64.sv"]

BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\w+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)\w*_ASAP7_75t_(R|L|SL)$")
OWN_MODEL = re.compile(r"^(SDFH|ICG)x\w+_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")


class CheckFailure(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\]{},;.=:])
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckFailure(f"netlist syntax at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = "name"
        tokens.append((kind, value, match.start(), match.end()))
    if position != len(text):
        raise CheckFailure(f"netlist syntax at character {position}")
    return tokens


class Instance:
    def __init__(self, cell, name, type_span):
        self.cell = cell
        self.name = name
        self.type_span = type_span
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.loads = None


def vector_bits(module, name):
    if name not in module.vectors:
        return [name]
    msb, lsb = module.vectors[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckFailure("netlist ends early")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise CheckFailure(f"netlist syntax: expected {expected!r}, found {token[1]!r} at {token[2]}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = self.module(self.take()[1])
            found[module.name] = module
        return found

    def module(self, name):
        module = Module(name)
        while self.take()[1] != ";":
            pass
        while True:
            word = self.take()[1]
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word, self.tokens[self.index - 1])

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            if width is not None:
                module.vectors[name] = width
            if self.take()[1] == ";":
                return

    def expression(self, module):
        token = self.take()
        kind, value = token[0], token[1]
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            digits = value.split("'")[-1][1:].replace("_", "")
            return [f"'{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        return vector_bits(module, value)

    def instance(self, module, cell, type_token):
        name = self.take()[1]
        instance = Instance(cell, name, (type_token[2], type_token[3]))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.tokens[self.index][2]
            bits = self.expression(module) if self.peek() != ")" else []
            end = self.tokens[self.index][2]
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = instance


def read_netlist(path):
    text = Path(path).read_text()
    return text, Parser(text).modules()


# Chain tracing

class Chain:
    def __init__(self):
        self.elements = []
        self.length = 0
        self.inverting = False


def load_index(module):
    loads = {}
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                loads.setdefault(bits[0], []).append((instance, pin))
    for left, right in module.assigns:
        for target, source in zip(left, right):
            loads.setdefault(source, []).append((None, target))
    return loads


def shown(name):
    return name.lstrip("\\")


def next_link(loads, net, outputs, tile_chain):
    """Follow a net through buffers and inverters to the one scan input it feeds."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            found.append(("port", current, inverted))
        for instance, pin in loads.get(current, []):
            if instance is None:
                pending.append((pin, inverted))
            elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = instance.pins.get("Y", [])
                if len(output) == 1:
                    pending.append((output[0], inverted ^ bool(INVERTER.match(instance.cell))))
            elif pin == "SI" and SCAN_FLOP.match(instance.cell):
                found.append(("flop", instance, inverted))
            elif pin == "scan_in" and instance.cell == "dpd_tile" and tile_chain is not None:
                found.append(("tile", instance, inverted))
    return found


def trace(module, start_port, end_ports, tile_chain=None):
    outputs = set(vector_bits(module, "scan_out"))
    if module.loads is None:
        module.loads = load_index(module)
    chain = Chain()
    net = start_port
    visited = set()
    while True:
        links = next_link(module.loads, net, outputs, tile_chain)
        if not links:
            raise CheckFailure(f"chain from {start_port} stops after {chain.length} stages: "
                               f"net {shown(net)} reaches no scan input")
        if len(links) > 1:
            names = ", ".join(link[1] if link[0] == "port" else shown(link[1].name) for link in links)
            raise CheckFailure(f"chain from {start_port} forks after {chain.length} stages: "
                               f"net {shown(net)} feeds {names}")
        kind, target, inverted = links[0]
        chain.inverting ^= inverted
        if kind == "port":
            if target not in end_ports:
                raise CheckFailure(f"chain from {start_port} ends on {target}, expected {' or '.join(end_ports)}")
            return chain
        if target.name in visited:
            raise CheckFailure(f"chain from {start_port} loops at {shown(target.name)}")
        visited.add(target.name)
        chain.elements.append((kind, target.name, net))
        if kind == "flop":
            chain.length += 1
            chain.inverting ^= True
            output = target.pins.get("QN", [])
        else:
            chain.length += tile_chain.length
            chain.inverting ^= tile_chain.inverting
            output = target.pins.get("scan_out", [])
        if len(output) != 1:
            raise CheckFailure(f"chain from {start_port}: {shown(target.name)} has no connected output")
        net = output[0]


def check_coverage(module, chains):
    on_chain = {name for chain in chains for kind, name, net in chain.elements if kind == "flop"}
    scan_flops = [i.name for i in module.instances.values() if SCAN_FLOP.match(i.cell)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    others = [i.name for i in module.instances.values()
              if SEQUENTIAL.match(i.cell) and not SCAN_FLOP.match(i.cell) and not i.cell.startswith("ICG")]
    say(f"{module.name}: {len(scan_flops)} scan flops, {len(on_chain)} on chains, "
        f"{len(off_chain)} off every chain, {len(others)} other sequential cells")
    if off_chain:
        raise CheckFailure(f"{module.name}: scan flops off every chain, such as {shown(off_chain[0])}")
    if others:
        raise CheckFailure(f"{module.name}: sequential cells outside scan, such as {shown(others[0])}")


# Netlist copies for simulation

def verilog_name(bit):
    if bit.startswith("'"):
        return f"1'b{bit[1:]}"
    if bit.startswith("\\"):
        return bit + " "
    return bit


def sim_cell(cell):
    if OWN_MODEL.match(cell):
        return cell.split("x", 1)[0] + "x1_ASAP7_75t_R"
    match = FLAVOUR.match(cell)
    return f"{match.group(1)}_ASAP7_75t_R" if match else cell


def apply_edits(text, edits):
    pieces = []
    position = 0
    for (start, end), replacement in sorted(edits, key=lambda edit: edit[0][0]):
        pieces += [text[position:start], replacement]
        position = end
    return "".join(pieces) + text[position:]


def write_sim_copy(text, module, path):
    edits = []
    for instance in module.instances.values():
        mapped = sim_cell(instance.cell)
        if mapped != instance.cell:
            edits.append((instance.type_span, mapped))
    Path(path).write_text("`timescale 1ns/1ps\n" + apply_edits(text, edits))


def break_edit(module, chain, mode):
    flops = [index for index, element in enumerate(chain.elements) if element[0] == "flop"]
    if len(flops) < 3:
        raise CheckFailure("the chain is too short to break")
    stage = flops[len(flops) // 2]
    kind, name, net = chain.elements[stage]
    instance = module.instances[name]
    if mode == "si":
        earlier = chain.elements[stage - 1][2]
        say(f"breaking the chain: {shown(name)} SI moves from {shown(net)} to {shown(earlier)}, "
            f"the net one stage earlier")
        return instance.spans["SI"], verilog_name(earlier)
    say(f"breaking the chain: {shown(name)} SE tied low")
    return instance.spans["SE"], "1'b0"


# Simulation

def run_logged(command, log, timeout):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - started


def build(level, sources, work, args):
    harness = HERE / f"scan_{level}_harness.sv"
    chains = 1 if level == "tile" else 8
    binary = work / "obj" / "scan_shift_tb"
    if args.simulator == "verilator":
        if work.joinpath("obj").exists():
            shutil.rmtree(work / "obj")
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
                   "-Mdir", str(work / "obj"), "-o", "scan_shift_tb", f"-GCHAINS={chains}",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT",
                   "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", str(HERE / "scan_shift.vlt"),
                   str(HERE / "scan_shift_tb.sv"), str(harness), str(HERE / "scan_cells.v")] + sources
    else:
        binary = work / "scan_shift_tb.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", f"-Pscan_shift_tb.CHAINS={chains}",
                   "-o", str(binary), str(HERE / "scan_shift_tb.sv"), str(harness),
                   str(HERE / "scan_cells.v")] + sources
    say(f"building the {args.simulator} model")
    code, seconds = run_logged(command, work / "build.log", args.build_timeout)
    if code != 0 or not binary.exists():
        raise CheckFailure(f"{args.simulator} build failed ({code}), see {work / 'build.log'}")
    say(f"model built in {seconds:.0f} s")
    return binary


def simulate(binary, chains, work, args, run, initial):
    cycles = 2 * max(chain.length for chain in chains) + args.extra
    plusargs = [f"+cycles={cycles}", f"+seed={args.seed + run}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain.length}", f"+invert{index}={int(chain.inverting)}"]
    if args.simulator == "verilator":
        command = [str(binary)] + plusargs + [f"+verilator+seed+{args.seed + run}", f"+verilator+rand+reset+{initial}"]
        state = "random" if initial == 2 else "all ones"
    else:
        command = ["stdbuf", "-oL", "vvp", "-n", str(binary)] + plusargs
        state = "unknown"
    log = work / f"run{run}.log"
    say(f"run {run}: {cycles} shift cycles, initial state {state}")
    started = time.time()
    verdict = None
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=ROOT, text=True)
        watchdog = threading.Timer(args.run_timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan_shift_tb:"):
                print("  " + line.rstrip(), flush=True)
            if line.startswith("SHIFT "):
                verdict = line.strip()
        process.wait()
        watchdog.cancel()
    seconds = time.time() - started
    if process.returncode != 0 or verdict != "SHIFT PASS":
        raise CheckFailure(f"run {run} failed after {seconds:.0f} s, see {log}")
    say(f"run {run} passed in {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a gate-level netlist.")
    parser.add_argument("level", choices=["tile", "dpd"])
    parser.add_argument("--tile-netlist", default="build/tile/6_final.v")
    parser.add_argument("--dpd-netlist", default="build/dpd/6_final.v")
    parser.add_argument("--work", default="build/scancheck")
    parser.add_argument("--break-chain", choices=["si", "se"],
                        help="break chain 0 in a copy of the netlist: move one SI pin one stage back, or tie one SE low")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=1024, help="shift cycles beyond twice the longest chain")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()
    args.threads = min(args.threads, 4)

    started = time.time()
    label = args.level + (f", chain broken at {args.break_chain}" if args.break_chain else "")
    try:
        folder = args.level + ("_icarus" if args.simulator == "icarus" else "")
        work = ROOT / args.work / (folder + (f"_break_{args.break_chain}" if args.break_chain else ""))
        work.mkdir(parents=True, exist_ok=True)

        # find the tools, models and netlists
        tools = ["verilator"] if args.simulator == "verilator" else ["iverilog", "vvp", "stdbuf"]
        for tool in tools:
            if shutil.which(tool) is None:
                raise CheckFailure(f"{tool} is not installed")
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckFailure("FLOW_HOME is not set, so the ASAP7 cell models can't be found")
        cells = [Path(flow_home) / "platforms/asap7/verilog/stdcell" / name for name in CELL_FILES]
        netlists = [args.tile_netlist] + ([args.dpd_netlist] if args.level == "dpd" else [])
        needed = cells + [ROOT / path for path in netlists]
        if args.level == "dpd":
            needed += [ROOT / path for path in MACRO_MODELS]
        for path in needed:
            if not path.is_file():
                raise CheckFailure(f"missing {path}")

        # trace the tile's chain
        say(f"reading {args.tile_netlist}")
        tile_text, tile_modules = read_netlist(ROOT / args.tile_netlist)
        if "dpd_tile" not in tile_modules:
            raise CheckFailure(f"{args.tile_netlist} has no module dpd_tile")
        tile = tile_modules["dpd_tile"]
        tile_chain = trace(tile, "scan_in", ["scan_out"])
        say(f"tile chain: scan_in to scan_out, {tile_chain.length} stages, "
            f"{'inverting' if tile_chain.inverting else 'not inverting'}")
        check_coverage(tile, [tile_chain])

        # break the chain in a copy
        if args.break_chain and args.level == "tile":
            broken = work / "dpd_tile_broken.v"
            broken.write_text(apply_edits(tile_text, [break_edit(tile, tile_chain, args.break_chain)]))
            tile_text, tile_modules = read_netlist(broken)
            tile = tile_modules["dpd_tile"]
            tile_chain = trace(tile, "scan_in", ["scan_out"])
            say(f"broken tile chain: {tile_chain.length} stages, "
                f"{'inverting' if tile_chain.inverting else 'not inverting'}")
        write_sim_copy(tile_text, tile, work / "dpd_tile_sim.v")
        sources = [str(work / "dpd_tile_sim.v")] + [str(path) for path in cells]
        chains = [tile_chain]

        # trace the top's chains through the tiles
        if args.level == "dpd":
            say(f"reading {args.dpd_netlist}")
            top_text, top_modules = read_netlist(ROOT / args.dpd_netlist)
            if "dpd_top" not in top_modules:
                raise CheckFailure(f"{args.dpd_netlist} has no module dpd_top")
            top = top_modules["dpd_top"]
            chains = []
            for index in range(8):
                chain = trace(top, f"scan_in[{index}]", [f"scan_out[{index}]"], tile_chain)
                if args.break_chain and index == 0:
                    broken = work / "dpd_top_broken.v"
                    broken.write_text(apply_edits(top_text, [break_edit(top, chain, args.break_chain)]))
                    top_text, top_modules = read_netlist(broken)
                    top = top_modules["dpd_top"]
                    chain = trace(top, "scan_in[0]", ["scan_out[0]"], tile_chain)
                tiles = [shown(name) for kind, name, net in chain.elements if kind == "tile"]
                say(f"chain {index}: scan_in[{index}] to scan_out[{index}], {chain.length} stages "
                    f"({chain.length - len(tiles) * tile_chain.length} top flops, tiles {' '.join(tiles) or 'none'}), "
                    f"{'inverting' if chain.inverting else 'not inverting'}")
                if len(tiles) != 1:
                    raise CheckFailure(f"chain {index} passes through {len(tiles)} tiles, expected one")
                chains.append(chain)
            passed_tiles = sorted(name for chain in chains for kind, name, net in chain.elements if kind == "tile")
            tile_names = sorted(i.name for i in top.instances.values() if i.cell == "dpd_tile")
            if passed_tiles != tile_names:
                raise CheckFailure("the chains do not pass through every tile exactly once")
            check_coverage(top, chains)
            write_sim_copy(top_text, top, work / "dpd_top_sim.v")
            sources = [str(work / "dpd_top_sim.v")] + sources + [str(ROOT / path) for path in MACRO_MODELS]

        # shift from each initial state
        binary = build(args.level, sources, work, args)
        initial_states = [2, 1] if args.simulator == "verilator" else [None]
        for run, initial in enumerate(initial_states, start=1):
            simulate(binary, chains, work, args, run, initial)
    except CheckFailure as failure:
        say(str(failure))
        print(f"SCAN SHIFT FAIL: {label}, after {time.time() - started:.0f} s", flush=True)
        return 1
    except Exception as failure:
        say(f"the check stopped: {failure!r}")
        print(f"SCAN SHIFT FAIL: {label}, after {time.time() - started:.0f} s", flush=True)
        return 1
    print(f"SCAN SHIFT PASS: {label}, {len(chains)} chain{'s' if len(chains) > 1 else ''}, "
          f"{time.time() - started:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
