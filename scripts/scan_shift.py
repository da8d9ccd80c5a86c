#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import os
import random
import re
import resource
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = Path(__file__).resolve().parent / "scan_shift_harness.cpp"
BAD_CASE = ROOT / "tests" / "cases" / "scan_bad"

PARTITION = "frl_lane"
TOP = "kankan_frl"
SRAM = "fakeregfile_128x64"
SRAM_MODEL = ROOT / "tb" / "macro" / f"{SRAM}.sv"
CHAINS = {PARTITION: 4, TOP: 8}
MAX_CHAINS = 8

# cell families and threshold flavours of the kit's Liberty
LIBERTY_FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
LIBERTY_FLAVOURS = ("RVT", "LVT", "SLVT")

# pattern margins, in shift clocks
PATTERN_MARGIN = 64
WINDOW_MARGIN = 256
SIMULATION_TIMEOUT = 3600

TOKEN = re.compile(r"\\(\S+)|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")


def say(message):
    print(f"scan_shift: {message}", flush=True)


class Failure(Exception):
    pass


# Netlist reading

def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def vector_bits(name, span):
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.spans = {}
        self.instances = []
        self.assigns = []


class Parser:
    """Structural Verilog as written by the router: ports, wires, assigns and instances."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        self.tokens = [match.group(1) or match.group(0) for match in TOKEN.finditer(text)]
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"{self.path}: expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def span(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token in (")", ","):
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                return vector_bits(token, (first, last))
            self.take("]")
            return [f"{token}[{first}]"]
        if token in module.spans and module.spans[token]:
            return vector_bits(token, module.spans[token])
        return [token]

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "reg", "logic"):
                if self.peek() in ("wire", "logic", "reg"):
                    self.take()
                span = self.span()
                while True:
                    name = self.take()
                    module.spans[name] = span
                    if token in ("input", "output", "inout"):
                        module.ports.append((name, token, span))
                    if self.take() == ";":
                        break
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((token, name, pins))

    def read(self, modules):
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module


def read_pin_directions(paths):
    """Pin directions of each model module, from its port declarations."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            body = re.sub(r"\[[^\]]*\]", " ", match.group(2))
            for declaration in re.finditer(r"\b(input|output|inout)\b(.*?)(?=[;)]|\b(?:input|output|inout)\b)", body, re.S):
                for name in re.split(r"[\s,]+", declaration.group(2)):
                    if name and name not in ("wire", "logic", "reg"):
                        pins[name] = declaration.group(1)
    return directions


# Connectivity

def cell_role(cell):
    if re.match(r"SDF[HL]x", cell):
        return "flop"
    if re.match(r"D[HL]Lx", cell):
        return "latch"
    if re.match(r"(BUF|HB|CKBUF)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "logic"


class Connectivity:
    """Nets of one module with their drivers and loads, assigns merged."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for one, other in zip(left, right):
                self.join(one, other)
        self.port_of = {}
        for name, direction, span in module.ports:
            for bit in (vector_bits(name, span) if span else [name]):
                self.port_of.setdefault(self.net(bit), []).append((bit, direction))
        self.drivers = {}
        self.loads = {}
        self.pins = []
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell in modules:
                spans = {port: span for port, _, span in modules[cell].ports}
                cell_directions = {port: direction for port, direction, _ in modules[cell].ports}
            else:
                spans = {}
                cell_directions = directions.get(cell)
                if cell_directions is None:
                    raise Failure(f"{module.name}: no model of cell {cell} (instance {name})")
            nets = {}
            for pin, bits in pins.items():
                direction = cell_directions.get(pin)
                if direction is None:
                    raise Failure(f"{module.name}: cell {cell} has no pin {pin} (instance {name})")
                span = spans.get(pin)
                for offset, bit in enumerate(bits):
                    index_in_pin = (span[0] - offset if span[0] >= span[1] else span[0] + offset) if span else None
                    net = self.net(bit)
                    nets[(pin, index_in_pin)] = net
                    if direction == "output":
                        self.drivers[net] = (index, pin, index_in_pin)
                    else:
                        self.loads.setdefault(net, []).append((index, pin, index_in_pin))
            self.pins.append(nets)

    def net(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, one, other):
        one, other = self.net(one), self.net(other)
        if one != other:
            if other.startswith("1'b"):
                one, other = other, one
            self.parent[other] = one

    def pin_net(self, index, pin, bit=None):
        return self.pins[index].get((pin, bit))

    def source(self, net):
        """Port that drives a net through buffers and inverters, and the inversions on the way."""
        inversions = 0
        for _ in range(64):
            for bit, direction in self.port_of.get(net, []):
                if direction == "input":
                    return bit, inversions
            if net.startswith("1'b"):
                return net, inversions
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            cell = self.module.instances[driver[0]][0]
            role = cell_role(cell)
            if role not in ("buffer", "inverter"):
                return None, inversions
            inversions += role == "inverter"
            net = self.pin_net(driver[0], "A")
            if net is None:
                return None, inversions
        return None, inversions


# Chain tracing

def instance_prefix(name):
    return name[:name.rfind(".") + 1]


def next_links(connectivity, modules, net):
    """Every chain element that a net reaches through buffers and inverters."""
    module = connectivity.module
    found = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, inverters = frontier.pop()
        for bit, direction in connectivity.port_of.get(current, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("out", int(bit[9:-1]), None, inverters))
        for index, pin, bit in connectivity.loads.get(current, []):
            cell = module.instances[index][0]
            role = cell_role(cell)
            if role == "flop" and pin == "SI":
                found.append(("flop", index, None, inverters))
            elif role == "latch" and pin == "D":
                found.append(("lockup", index, None, inverters))
            elif cell in modules and pin == "scan_in":
                found.append(("block", index, bit, inverters))
            elif role in ("buffer", "inverter") and pin == "A":
                output = connectivity.pin_net(index, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    frontier.append((output, inverters + (role == "inverter")))
    return found


def trace_chain(connectivity, modules, chain, block_chains, first_stages):
    """Follow scan_in[chain] to a scan output, counting flops, lockups and inversions."""
    module = connectivity.module
    result = {"chain": chain, "flops": 0, "lockups": 0, "inverters": 0, "inversions": 0,
              "elements": [], "blocks": [], "errors": [], "complete": False}
    net = connectivity.net(f"scan_in[{chain}]")
    visited = set()
    previous = None
    while True:
        links = next_links(connectivity, modules, net)
        if not links:
            result["errors"].append(f"chain stops at net {net} after {result['flops']} flops")
            return result
        if len(links) > 1:
            names = ", ".join(describe_link(module, link) for link in links[:4])
            result["errors"].append(f"chain branches after {result['flops']} flops, at net {net} to {names}")
            return result
        kind, index, bit, inverters = links[0]
        result["inverters"] += inverters
        result["inversions"] += inverters
        if kind == "out":
            if index != chain:
                result["errors"].append(f"chain ends at scan_out[{index}], not scan_out[{chain}]")
                return result
            if previous and any(fnmatch.fnmatchcase(previous, pattern) for pattern in first_stages):
                result["errors"].append(f"synchronizer first stage {previous} ends the chain")
            result["complete"] = True
            return result
        key = (kind, index, bit)
        if key in visited:
            result["errors"].append(f"chain returns to {describe_link(module, links[0])}")
            return result
        visited.add(key)
        cell, name, _ = module.instances[index]
        if previous and any(fnmatch.fnmatchcase(previous, pattern) for pattern in first_stages):
            if kind != "flop" or instance_prefix(name) != instance_prefix(previous):
                result["errors"].append(f"synchronizer first stage {previous} is followed by {name}, not its second stage")
        if kind == "flop":
            result["flops"] += 1
            result["inversions"] += 1
            result["elements"].append(name)
            enable, inversions = connectivity.source(connectivity.pin_net(index, "SE"))
            if enable != "scan_en" or inversions % 2:
                result["errors"].append(f"scan enable of {name} comes from {enable}, not scan_en")
            net = connectivity.pin_net(index, "QN")
            previous = name
        elif kind == "lockup":
            result["lockups"] += 1
            result["elements"].append(name)
            net = connectivity.pin_net(index, "Q")
            previous = None
        else:
            inner = block_chains[cell][bit]
            result["blocks"].append((name, bit))
            result["flops"] += inner["flops"]
            result["lockups"] += inner["lockups"]
            result["inverters"] += inner["inverters"]
            result["inversions"] += inner["inversions"]
            if not inner["complete"] or inner["errors"]:
                result["errors"].append(f"chain {bit} of {name} ({cell}) is broken")
            net = connectivity.pin_net(index, "scan_out", bit)
            previous = None
        if net is None:
            result["errors"].append(f"{name} drives nothing from its chain output")
            return result


def describe_link(module, link):
    kind, index, bit, _ = link
    if kind == "out":
        return f"scan_out[{index}]"
    name = module.instances[index][1]
    return f"{name}/scan_in[{bit}]" if kind == "block" else name


def trace_level(modules, top, chains, directions, first_stages):
    """Trace every chain of a level, its partitions first, and check that they hold every scan flop."""
    module = modules[top]
    block_chains = {}
    level_errors = []
    for cell in sorted({cell for cell, _, _ in module.instances if cell in modules}):
        say(f"tracing the chains of {cell}")
        inner_chains = len(vector_bits("scan_in", dict((n, s) for n, _, s in modules[cell].ports)["scan_in"]))
        inner, inner_errors = trace_level(modules, cell, inner_chains, directions, [])
        block_chains[cell] = {result["chain"]: result for result in inner}
        level_errors += [f"{cell}: {error}" for error in inner_errors]
        for result in inner:
            say(f"  {cell} chain {result['chain']}: {result['flops']} flops, {result['inversions']} inversions"
                + ("" if result["complete"] and not result["errors"] else f", {'; '.join(result['errors'])}"))

    connectivity = Connectivity(module, modules, directions)
    ports = {name: span for name, _, span in module.ports}
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in ports:
            raise Failure(f"{top} has no port {port}")
    width = len(vector_bits("scan_in", ports["scan_in"])) if ports["scan_in"] else 1
    if width != chains:
        level_errors.append(f"{top} has {width} scan inputs, the plan has {chains} chains")

    results = []
    for chain in range(chains):
        result = trace_chain(connectivity, modules, chain, block_chains, first_stages)
        results.append(result)

    # each top chain runs through the four chains of its own lane's partition in turn
    for result in results:
        if result["blocks"]:
            names = {name for name, _ in result["blocks"]}
            lane = re.search(r"(\d+)$", sorted(names)[0])
            order = [bit for _, bit in result["blocks"]]
            inner = [sorted(chains) for chains in block_chains.values()]
            if len(names) != 1 or order not in inner or (lane and int(lane.group(1)) != result["chain"]):
                result["errors"].append(f"chain runs through {', '.join(f'{name}/{bit}' for name, bit in result['blocks'])}, "
                                        f"not the chains of lane {result['chain']}'s partition in turn")

    # every scan flop on exactly one chain, every partition chain used once
    on_chain = {}
    for result in results:
        for name in result["elements"]:
            on_chain[name] = on_chain.get(name, 0) + 1
    # Spare flops stay off the chains, with their pins tied (specification, Spare cells)
    flops = [name for cell, name, _ in module.instances if cell_role(cell) == "flop"]
    spares = [name for name in flops if name.startswith("spare_")]
    if spares:
        say(f"  {len(spares)} spare flops of {top} left off the chains, as planned")
    flops = [name for name in flops if not name.startswith("spare_")]
    missing = [name for name in flops if name not in on_chain]
    twice = [name for name, count in on_chain.items() if count > 1]
    if missing:
        level_errors.append(f"{len(missing)} of {len(flops)} scan flops of {top} are on no chain, such as {missing[0]}")
    if twice:
        level_errors.append(f"{len(twice)} elements of {top} are on more than one chain, such as {twice[0]}")
    used = {}
    for result in results:
        for name, bit in result["blocks"]:
            used[(name, bit)] = used.get((name, bit), 0) + 1
    for cell, name, _ in module.instances:
        if cell in modules:
            for bit in block_chains[cell]:
                if used.get((name, bit), 0) != 1:
                    level_errors.append(f"chain {bit} of {name} is used {used.get((name, bit), 0)} times")
    return results, level_errors


# Simulation model

def liberty_files(platform_dir):
    files = []
    for flavour in LIBERTY_FLAVOURS:
        for family in LIBERTY_FAMILIES:
            found = sorted(glob.glob(str(platform_dir / "lib" / "NLDM" / f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*")))
            if not found:
                raise Failure(f"no {family} {flavour} slow-corner Liberty in {platform_dir}/lib/NLDM")
            files.append(found[0])
    return files


def clock_gates(liberty):
    """Names of the integrated clock gates, which read_liberty leaves without a function."""
    names = []
    for path in liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and "clock_gating_integrated_cell" in line:
                    names.append(cell)
    return names


def write_cell_models(build, liberty):
    """Cell models from the kit's Liberty, and the clock gates written by hand."""
    cells = build / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    say(f"writing cell models from {len(liberty)} Liberty files")
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], build / "cells.log")

    # the latch is open while the clock is low, and scan_en opens it in shift
    gates = clock_gates(liberty)
    lines = ["// Clock gate models, written by scan_shift.py", ""]
    for name in gates:
        lines += [f"module {name} (GCLK, ENA, SE, CLK);",
                  "  output GCLK;",
                  "  input ENA, SE, CLK;",
                  "  reg enable;",
                  "  always @*",
                  "    if (!CLK) enable = ENA | SE;",
                  "  assign GCLK = CLK & enable;",
                  "endmodule", ""]
    gate_file = build / "clock_gates.v"
    gate_file.write_text("\n".join(lines))
    text = cells.read_text()
    for name in gates:
        text = re.sub(rf"\nmodule {name}\(.*?\nendmodule\n", "\n", text, flags=re.S)
    cells.write_text(text)
    return [cells, gate_file]


def write_physical_models(build, modules, directions):
    """Empty modules for the filler, tap and decap cells, which have no pins."""
    lines = ["// Physical cell stand-ins, written by scan_shift.py", ""]
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in directions and cell not in modules:
                if pins:
                    raise Failure(f"{module.name}: no model of cell {cell} (instance {name})")
                directions[cell] = {}
                lines += [f"module {cell};", "endmodule", ""]
    path = build / "physical_cells.v"
    path.write_text("\n".join(lines))
    return path


def write_bench(build, module):
    """Wrapper that drives the shift clock, scan_en and scan_in, and holds every other input."""
    connections = []
    for name, direction, span in module.ports:
        if direction == "output":
            connections.append(f".{name}(scan_out[{len(vector_bits(name, span)) - 1}:0])" if name == "scan_out"
                               else f".{name}()")
            continue
        width = len(vector_bits(name, span)) if span else 1
        if name.startswith("clk"):
            value = "clk"
        elif name == "scan_en":
            value = "scan_en"
        elif name == "scan_in":
            value = f"scan_in[{width - 1}:0]"
        elif name == "test_mode":
            value = "1'b1"
        elif name.startswith("rst") and name.endswith("_n"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f".{name}({value})")
    lines = ["// Scan shift bench, written by scan_shift.py", "",
             "module scan_bench (clk, scan_en, scan_in, scan_out);",
             "  input clk;",
             "  input scan_en;",
             f"  input [{MAX_CHAINS - 1}:0] scan_in;",
             f"  output [{MAX_CHAINS - 1}:0] scan_out;",
             "",
             f"  {module.name} u_dut (",
             ",\n".join(f"    {connection}" for connection in connections),
             "  );",
             "endmodule", ""]
    path = build / "scan_bench.v"
    path.write_text("\n".join(lines))
    return path


def run(command, log, timeout=None, echo=False):
    """Run a tool with its output in a log; fail on a non-zero status or on running past the timeout."""
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise Failure(f"cannot run {command[0]}: {error}")
        stopped = []
        watchdog = threading.Timer(timeout, lambda: stopped.append(process.kill())) if timeout else None
        if watchdog:
            watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if echo:
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
        if watchdog:
            watchdog.cancel()
    if stopped:
        raise Failure(f"{Path(command[0]).name} ran past {timeout} s and was stopped, see {log}")
    if status != 0:
        for line in Path(log).read_text().splitlines()[-15:]:
            print(f"  {line}")
        raise Failure(f"{Path(command[0]).name} failed with status {status}, see {log}")


def build_model(build, sources, jobs):
    """Compile the netlists once, unless the same sources were compiled the same way before."""
    # Without optimization the C++ compiles about four times faster, and the shift runs only twice as slowly.
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "--top-module", "scan_bench",
               "--Mdir", str(build / "model"), "-o", "Vscan_bench",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
               "-Wno-COMBDLY", "-Wno-MULTITOP", "-Wno-DECLFILENAME",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *[str(path) for path in sources]]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    stamp = build / "model.stamp"
    binary = build / "model" / "Vscan_bench"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say(f"model of the same sources already built in {binary.parent}")
        return binary

    # compile
    shutil.rmtree(build / "model", ignore_errors=True)
    stamp.unlink(missing_ok=True)
    say(f"compiling the model with {jobs} jobs, log in {build / 'verilator.log'}")
    start = time.time()
    run(command, build / "verilator.log")
    seconds = time.time() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    say(f"model compiled in {seconds:.0f} s, largest process {peak:.1f} GB")
    stamp.write_text(digest.hexdigest())
    return binary


# Shift run

def stream(seed, chain, phase, length):
    generator = random.Random(f"{seed}:{chain}:{phase}")
    return generator.getrandbits(length)


def measure(responses, patterns, chain, start, length, pattern_length):
    """Shift length and polarity at which scan_out[chain] repeats a scan_in stream, its own first."""
    observed = 0
    for cycle in range(length):
        observed |= ((responses[start + cycle] >> chain) & 1) << cycle
    for source in [chain] + [other for other in patterns if other != chain]:
        pattern = patterns[source]
        for delay in range(length - pattern_length + 1):
            mask = (1 << (length - delay)) - 1
            window = (observed >> delay) & mask
            if window == pattern & mask:
                return source, delay, 0
            if window == ~pattern & mask:
                return source, delay, 1
    return None


def simulate(binary, build, chains, expected_length, seed):
    """Shift a stream through every chain, capture once, shift a second stream, and measure both."""
    pattern_length = expected_length + PATTERN_MARGIN
    length = pattern_length + expected_length + WINDOW_MARGIN
    vectors = []
    patterns = []
    for phase in (0, 1):
        streams = {chain: stream(seed, chain, phase, length) for chain in range(chains)}
        patterns.append(streams)
        for cycle in range(length):
            bits = sum(((streams[chain] >> cycle) & 1) << chain for chain in range(chains))
            vectors.append(f"1 {bits:x}")
        if phase == 0:
            vectors.append("0 0")
    vector_file = build / "vectors.txt"
    response_file = build / "responses.txt"
    vector_file.write_text("\n".join(vectors) + "\n")
    say(f"simulating {len(vectors)} shift clocks: {length} in shift, 1 in capture, {length} in shift")
    start = time.time()
    run([str(binary), str(vector_file), str(response_file), str(seed)], build / "simulation.log",
        timeout=SIMULATION_TIMEOUT, echo=True)
    seconds = time.time() - start
    responses = [int(line, 16) for line in response_file.read_text().split()]
    if len(responses) != len(vectors):
        raise Failure(f"the simulation stopped after {len(responses)} of {len(vectors)} clocks")
    say(f"simulation took {seconds:.0f} s")
    measured = {}
    for chain in range(chains):
        measured[chain] = [measure(responses, patterns[0], chain, 0, length, pattern_length),
                           measure(responses, patterns[1], chain, length + 1, length, pattern_length)]
    return measured


# Levels

def flattened_flops(modules, name):
    count = 0
    for cell, _, _ in modules[name].instances:
        if cell in modules:
            count += flattened_flops(modules, cell)
        elif cell_role(cell) == "flop":
            count += 1
    return count


def logic_cells(modules, name):
    return sum(1 for _, _, pins in modules[name].instances if pins)


def default_netlist(level):
    exported = ROOT / "build" / "signoff" / level / "layout" / "final.v"
    return exported if exported.exists() else ROOT / "build" / level / ("eco.v" if level == "kankan_frl" else "finish.v")


def first_stage_patterns(level):
    settings = ROOT / "flow" / level / "setup.tcl"
    if not settings.exists():
        return []
    match = re.search(r"^\s*set\s+first_stages\s+\{(.*?)\}", settings.read_text(), re.M)
    return match.group(1).split() if match else []


def check_level(top, chains, netlists, build, platform_dir, jobs, seed, first_stages):
    """Trace and simulate one level; return the per-chain results and the level's own errors."""
    if chains > MAX_CHAINS:
        raise Failure(f"the bench drives at most {MAX_CHAINS} chains, {top} has {chains}")
    build.mkdir(parents=True, exist_ok=True)
    for path in netlists:
        if not Path(path).exists():
            raise Failure(f"missing netlist {path}")
    if not SRAM_MODEL.exists():
        raise Failure(f"missing SRAM model {SRAM_MODEL}")

    liberty = liberty_files(platform_dir)
    models = write_cell_models(build, liberty)
    directions = read_pin_directions(models + [SRAM_MODEL])
    modules = {}
    for path in netlists:
        say(f"reading {path}")
        Parser(path).read(modules)
    if top not in modules:
        raise Failure(f"no module {top} in {', '.join(str(path) for path in netlists)}")
    physical = write_physical_models(build, modules, directions)
    cells = sum(logic_cells(modules, cell) for cell, _, _ in modules[top].instances if cell in modules)
    say(f"{top}: {logic_cells(modules, top)} cells, {cells} more in its partitions")

    results, level_errors = trace_level(modules, top, chains, directions, first_stages)
    for result in results:
        state = "traced" if result["complete"] else "NOT traced"
        say(f"chain {result['chain']} {state}: {result['flops']} flops, {result['lockups']} lockups, "
            f"{result['inversions']} inversions")
        for error in result["errors"]:
            say(f"  chain {result['chain']}: {error}")
    for error in level_errors:
        say(f"  {error}")

    sources = [build / "scan_bench.v", *models, physical, SRAM_MODEL, *netlists, HARNESS]
    write_bench(build, modules[top])
    binary = build_model(build, sources, jobs)
    longest = max(result["flops"] for result in results)
    if not all(result["complete"] for result in results):
        longest = max(longest, flattened_flops(modules, top))
    measured = simulate(binary, build, chains, longest, seed)

    for result in results:
        result["measured"] = measured[result["chain"]]
        passed = result["complete"] and not result["errors"]
        for phase, match in enumerate(result["measured"]):
            name = "before capture" if phase == 0 else "after capture"
            if match is None:
                result["errors"].append(f"scan_out[{result['chain']}] never repeated a scan input {name}")
                passed = False
            elif match[0] != result["chain"]:
                result["errors"].append(f"scan_out[{result['chain']}] repeated scan_in[{match[0]}] {name}")
                passed = False
            elif result["complete"] and (match[1] != result["flops"] or match[2] != result["inversions"] % 2):
                result["errors"].append(f"measured {match[1]} clocks{' inverted' if match[2] else ''} {name}, "
                                        f"traced {result['flops']}{' inverted' if result['inversions'] % 2 else ''}")
                passed = False
        result["passed"] = passed
    return results, level_errors


def print_table(top, results, level_errors):
    print(f"\n{top}: scan chains")
    print(f"{'chain':>5} {'flops':>7} {'lockups':>7} {'inversions':>10} {'measured':>9} {'after capture':>13}  result")
    for result in results:
        cells = []
        for match in result["measured"]:
            cells.append("none" if match is None else f"{match[1]}{'~' if match[2] else ''}"
                         + ("" if match[0] == result["chain"] else f"@{match[0]}"))
        print(f"{result['chain']:>5} {result['flops']:>7} {result['lockups']:>7} {result['inversions']:>10} "
              f"{cells[0]:>9} {cells[1]:>13}  {'PASS' if result['passed'] else 'FAIL'}")
    print("(~ inverted at scan_out, @k repeats scan_in[k])")
    for result in results:
        for error in result["errors"]:
            print(f"  FAIL chain {result['chain']}: {error}")
    for error in level_errors:
        print(f"  FAIL {top}: {error}")
    failed = sum(not result["passed"] for result in results) + (1 if level_errors else 0)
    print(f"scan_shift: {top}: {'PASS' if not failed else 'FAIL'}\n", flush=True)
    return not failed


# Self-test

def instance_text_name(name):
    return name if PLAIN_NAME.fullmatch(name) else "\\" + name + " "


def net_text(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if bit.startswith("1'b") or PLAIN_NAME.fullmatch(bit):
        return bit
    if match and PLAIN_NAME.fullmatch(match.group(1)):
        return bit
    return "\\" + bit + " "


def rewire(text, instance, pin, net):
    """Reconnect one pin of one instance in netlist text."""
    start = text.find(" " + instance_text_name(instance) + " (")
    if start < 0:
        start = text.find(" " + instance_text_name(instance) + "(")
    if start < 0:
        raise Failure(f"self-test: instance {instance} not found in the netlist text")
    end = text.find(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]|\\\S+ )*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise Failure(f"self-test: pin {pin} of {instance} not found")
    return text[:start] + changed + text[end:]


def self_test(args, platform_dir):
    """Run the check on inputs with known faults, which must fail as stated, then on the good partition."""
    build = Path(args.build or ROOT / "build" / "scan" / "self_test")
    good_build = build / PARTITION if args.build else ROOT / "build" / "scan" / PARTITION
    passed = True

    # hand-written case
    case = BAD_CASE / "netlist.v"
    say(f"self-test: {case}")
    results, level_errors = check_level("scan_bad", 3, [case], build / "scan_bad", platform_dir,
                                        args.jobs, args.seed, ["*sync.stage*"])
    print_table("scan_bad", results, level_errors)
    passed &= expect("scan_bad", results, level_errors,
                     {0: "synchronizer first stage", 1: "scan enable of", 2: None}, "on no chain")

    # copy of the partition with a fault on each chain
    good = Path(args.netlist or default_netlist(PARTITION))
    bad = build / "faults" / "faults.v"
    say(f"self-test: faults in a copy of {good}")
    for line in write_bad_partition(good, bad, build / "faults", platform_dir):
        say(f"self-test: {line}")
    results, level_errors = check_level(PARTITION, CHAINS[PARTITION], [bad], build / "faults", platform_dir,
                                        args.jobs, args.seed, [])
    print_table(f"{PARTITION} with faults", results, level_errors)
    passed &= expect(f"{PARTITION} with faults", results, level_errors,
                     {0: "chain stops", 1: "ends at scan_out[2]", 2: "ends at scan_out[1]", 3: "never repeated"},
                     "on no chain")

    # the good partition
    say(f"self-test: {good}")
    results, level_errors = check_level(PARTITION, CHAINS[PARTITION], [good], good_build, platform_dir,
                                        args.jobs, args.seed, first_stage_patterns(PARTITION))
    good_passed = print_table(PARTITION, results, level_errors)
    say(f"self-test: {PARTITION}: {'passed' if good_passed else 'FAILED'} as it stands")
    passed &= good_passed
    say(f"self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def expect(name, results, level_errors, expected, level_error):
    """Check that each chain failed for the stated reason, or passed, and that the level check failed."""
    good = True
    for result in results:
        reason = expected.get(result["chain"])
        if reason is None:
            matched = result["passed"]
        else:
            matched = not result["passed"] and any(reason in error for error in result["errors"])
        say(f"self-test: {name}: chain {result['chain']} {'PASS' if result['passed'] else 'FAIL'}, "
            f"expected {'PASS' if reason is None else 'FAIL (' + reason + ')'}: {'ok' if matched else 'WRONG'}")
        good &= matched
    matched = any(level_error in error for error in level_errors)
    say(f"self-test: {name}: level check expected to fail ({level_error}): {'ok' if matched else 'WRONG'}")
    return good and matched


def write_bad_partition(good, bad, build, platform_dir):
    """Tie off a scan input on chain 0, swap a link of chains 1 and 2, and stop the clock of a flop on chain 3."""
    build.mkdir(parents=True, exist_ok=True)
    models = write_cell_models(build, liberty_files(platform_dir))
    directions = read_pin_directions(models + [SRAM_MODEL])
    modules = {}
    Parser(good).read(modules)
    write_physical_models(build, modules, directions)
    module = modules[PARTITION]
    connectivity = Connectivity(module, modules, directions)
    orders = []
    for chain in range(CHAINS[PARTITION]):
        result = trace_chain(connectivity, modules, chain, {}, [])
        if not result["complete"] or result["flops"] < 40:
            raise Failure(f"self-test: chain {chain} of {good} is not a complete chain to make faults in")
        orders.append(result["elements"])
    text = Path(good).read_text()
    pins = {name: pins for _, name, pins in module.instances}
    faults = []

    text = rewire(text, orders[0][10], "SI", "1'b0")
    faults.append(f"chain 0: scan input of {orders[0][10]} tied low")

    first, second = orders[1][20], orders[2][20]
    text = rewire(text, first, "SI", net_text(pins[second]["SI"][0]))
    text = rewire(text, second, "SI", net_text(pins[first]["SI"][0]))
    faults.append(f"chains 1 and 2: scan inputs of {first} and {second} swapped")

    text = rewire(text, orders[3][30], "CLK", "1'b0")
    faults.append(f"chain 3: clock of {orders[3][30]} tied low")

    bad.write_text(f"// Partition netlist with scan faults, written by scan_shift.py from {good}\n" + text)
    return faults


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", choices=[PARTITION, TOP])
    parser.add_argument("--netlist", help="routed netlist of the level (default build/signoff/LEVEL/layout/final.v, "
                                          "else the level's last stage: build/LEVEL/finish.v, or eco.v at the top)")
    parser.add_argument("--partition-netlist", help="routed partition netlist for the top (default as for the partition)")
    parser.add_argument("--build", help="build folder (default build/scan/LEVEL)")
    parser.add_argument("--jobs", type=int, default=min(4, os.cpu_count() or 1), help="compile jobs, at most 4")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shift patterns and the start state")
    parser.add_argument("--self-test", action="store_true", help="fail known faults, then pass the partition")
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, 4))
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform_dir = Path(os.environ.get("PLATFORM_DIR", flow_home / "platforms" / "asap7"))

    try:
        if args.self_test:
            return 0 if self_test(args, platform_dir) else 1
        if not args.level:
            parser.error("name a level, or give --self-test")
        netlists = [Path(args.netlist or default_netlist(args.level))]
        if args.level == TOP:
            netlists.append(Path(args.partition_netlist or default_netlist(PARTITION)))
        build = Path(args.build or ROOT / "build" / "scan" / args.level)
        results, level_errors = check_level(
            args.level, CHAINS[args.level], netlists, build, platform_dir, args.jobs, args.seed,
            first_stage_patterns(args.level))
    except Failure as error:
        say(f"FAIL: {error}")
        return 1
    return 0 if print_table(args.level, results, level_errors) else 1


if __name__ == "__main__":
    sys.exit(main())
