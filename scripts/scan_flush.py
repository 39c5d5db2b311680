#!/usr/bin/env python3
"""Scan shift simulation of the partition and top netlists"""

import argparse
import collections
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = ["sim/fakeregfile_128x64.sv", "sim/fakeram_256x128.sv"]
PARTITION = "vtie_channel"
TOP = "vtie_top"
MARGIN = 64
RUN_LIMIT = 8
SEED = 11
COMPILE_SECONDS = 900
SECONDS_PER_CYCLE = 1.0
KIT_NOTE = "sorry: ifnone with an edge-sensitive path is not supported"

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\s*(?:(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([A-Za-z_][\w$]*)|([()\[\]{}:;,.=#]))")
TOKEN_KINDS = ("escaped", "constant", "integer", "name", "symbol")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class NetlistError(Exception):
    pass


# Netlist reading

def tokenize(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40].strip()!r}")
        kind = match.lastindex
        tokens.append((TOKEN_KINDS[kind - 1], match.group(kind)))
        position = match.end()
    return tokens


class Cursor:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        self.index += 1
        return self.tokens[self.index - 1][1]

    def expect(self, text):
        found = self.take()
        if found != text:
            raise NetlistError(f"{self.path}: expected {text!r}, found {found!r} (token {self.index})")

    def until(self, stops):
        """Tokens up to one of stops at bracket depth 0, which is left unread."""
        depth = 0
        taken = []
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.path}: unexpected end of file")
            if depth == 0 and token in stops:
                return taken
            depth += token in ("(", "{", "[")
            depth -= token in (")", "}", "]")
            taken.append(self.take())


class Instance:
    __slots__ = ("cell", "name", "pins", "connections")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.connections = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = None

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def parse_range(cursor):
    if cursor.peek() != "[":
        return None
    cursor.take()
    msb = int(cursor.take())
    cursor.expect(":")
    lsb = int(cursor.take())
    cursor.expect("]")
    return msb, lsb


def parse_netlist(path):
    cursor = Cursor(tokenize(path.read_text(), path), path)
    modules = {}
    while cursor.peek() is not None:
        cursor.expect("module")
        module = Module(cursor.take())
        if cursor.peek() == "(":
            cursor.take()
            cursor.until({")"})
            cursor.expect(")")
        cursor.expect(";")
        while (word := cursor.take()) != "endmodule":
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                span = parse_range(cursor)
                for name in cursor.until({";"}):
                    if name == ",":
                        continue
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                cursor.expect(";")
            elif word == "assign":
                left = cursor.until({"="})
                cursor.expect("=")
                right = cursor.until({";"})
                cursor.expect(";")
                module.assigns.append((left, right))
            else:
                if cursor.peek() == "#":
                    cursor.take()
                    cursor.expect("(")
                    cursor.until({")"})
                    cursor.expect(")")
                instance = Instance(word, cursor.take())
                cursor.expect("(")
                while cursor.peek() != ")":
                    if cursor.peek() == ",":
                        cursor.take()
                        continue
                    if cursor.take() != ".":
                        raise NetlistError(f"{path}: {instance.name} uses positional connections")
                    pin = cursor.take()
                    cursor.expect("(")
                    instance.pins[pin] = cursor.until({")"})
                    cursor.expect(")")
                cursor.expect(")")
                cursor.expect(";")
                module.instances.append(instance)
        modules[module.name] = module
    return modules


def expand(module, tokens):
    """Bits of a connection expression, most significant first."""
    bits = []
    index = 0

    def primary():
        nonlocal index
        token = tokens[index]
        index += 1
        if token == "{":
            parts = []
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                parts += primary()
            index += 1
            return parts
        if "'" in token:
            width, _, value = token.partition("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            width = int(width) if width else 32
            if base == 2 and re.fullmatch(r"[xXzZ]+", digits):
                return [f"1'b{digits[0].lower()}"] * width
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if index < len(tokens) and tokens[index] == "[":
            msb = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                lsb = int(tokens[index + 3])
                index += 5
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            index += 3
            return [f"{token}[{msb}]"]
        return module.port_bits(token)

    while index < len(tokens):
        bits += primary()
    return bits


# Cell library

# Flops and latches of the kit, whose outputs the wrappers delay
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_TO_OUTPUT_NS = 0.1
KIT_SUFFIX = re.compile(r"\b(\w+)_ASAP7_75t_R\b")


def read_kit(build):
    """Pin directions of every kit cell, by name without the Vt suffix, copies of the kit's RVT models renamed
    *_model in the build folder, and wrappers for the R, L and SL flavours around them.

    The kit's models carry no delays that Icarus simulates, and a clock tree is a chain of zero-delay buffers:
    a flop whose clock passes more buffers than its neighbour's then takes its neighbour's new output on the
    same edge, and a chain looks one flop short. The wrappers give every flop and latch output 0.1 ns after
    its clock, so that every clock edge settles before any data moves. Clock gates stay without delay, as
    their output is a clock."""
    files = sorted(KIT.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT / "empty.v"]
    if len(files) < 2 or not all(path.exists() for path in files):
        raise NetlistError(f"no ASAP7 cell models in {KIT}")
    kit = build / "kit"
    kit.mkdir(parents=True, exist_ok=True)
    copies = []
    cells = {}
    wrappers = ["`timescale 1ns / 1ps"]
    header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.S | re.M)
    for path in files:
        text = path.read_text()
        copy = kit / path.name
        copy.write_text(KIT_SUFFIX.sub(r"\1_ASAP7_75t_R_model", text))
        copies.append(copy)
        for name, ports, body in header.findall(text):
            ports = [port.strip() for port in ports.split(",")] if ports.strip() else []
            declarations = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
            cells[name] = {port.strip(): direction for direction, names in declarations for port in names.split(",")}
            delayed = [port for port, direction in cells[name].items()
                       if direction == "output" and SEQUENTIAL.match(name)]
            connections = ", ".join(f".{port}({port}_model)" if port in delayed else f".{port}({port})" for port in ports)
            for vt in ("R", "L", "SL"):
                lines = [f"module {name}_ASAP7_75t_{vt} ({', '.join(ports)});"]
                lines += [f"    {direction} {names.strip()};" for direction, names in declarations]
                lines += [f"    wire {port}_model;" for port in delayed]
                lines += [f"    assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_model;" for port in delayed]
                lines += [f"    {name}_ASAP7_75t_R_model base ({connections});", "endmodule"]
                wrappers.append("\n".join(lines))
    return copies, cells, "\n".join(wrappers) + "\n"


def read_macro_ports():
    """Pin directions and ranges of the SRAM models."""
    macros = {}
    for path in MACRO_MODELS:
        text = (ROOT / path).read_text()
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        module = Module(name)
        for direction, msb, lsb, port in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
            module.directions[port] = direction
            if msb:
                module.ranges[port] = (int(msb), int(lsb))
        macros[name] = module
    return macros


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.traces = {}

    def pin_directions(self, cell):
        """Direction of every pin bit of a cell or module."""
        if cell in self.modules:
            module = self.modules[cell]
            return {bit: direction for port, direction in module.directions.items() for bit in module.port_bits(port)}
        match = CELL_NAME.match(cell)
        if match and match.group(1) in self.cells:
            return self.cells[match.group(1)]
        raise NetlistError(f"no model for cell {cell}")

    def index(self, module):
        """Connect every pin bit to its net and list the drivers of each net."""
        if module.drivers is not None:
            return
        drivers = collections.defaultdict(list)
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    drivers[bit].append(("port", bit))
        for instance in module.instances:
            directions = self.pin_directions(instance.cell)
            owner = self.modules.get(instance.cell)
            for pin, tokens in instance.pins.items():
                nets = expand(module, tokens)
                pin_bits = owner.port_bits(pin) if owner else [pin]
                if nets and len(nets) != len(pin_bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(nets)} nets on {len(pin_bits)} pins")
                for pin_bit, net in zip(pin_bits, nets):
                    instance.connections[pin_bit] = net
                    if directions.get(pin_bit) == "output" and not net.startswith("1'b"):
                        drivers[net].append((instance, pin_bit))
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                drivers[target].append(("assign", source))
        module.drivers = drivers


# Chain tracing

class Chain:
    def __init__(self):
        self.elements = []
        self.inversions = 0
        self.start = None
        self.problems = []

    def named(self, kind):
        return [name for element, name in self.elements if element == kind]


def describe(driver):
    if driver[0] in ("port", "assign"):
        return f"{driver[0]} {driver[1]}"
    return f"{driver[0].cell} {driver[0].name}.{driver[1]}"


def walk(design, module, net, prefix="", visited=None):
    """Follow a chain back from a net to a scan_in port; its elements come back in shift order."""
    chain = Chain()
    backward = []
    visited = set() if visited is None else visited
    while True:
        if net in visited:
            chain.problems.append(f"the chain loops at {prefix}{net}")
            break
        visited.add(net)
        if net.startswith("1'b"):
            chain.problems.append(f"the chain is tied to {net}")
            break
        drivers = module.drivers.get(net, [])
        if not drivers:
            chain.problems.append(f"{prefix}{net} is undriven")
            break
        if len(drivers) > 1:
            named = ", ".join(describe(driver) for driver in drivers)
            chain.problems.append(f"{prefix}{net} has {len(drivers)} drivers: {named}")

            # Size the chain through whichever driver reaches a scan input
            options = [walk_from(design, module, driver, prefix, visited) for driver in drivers]
            best = next((option for option in options if option.start is not None and not option.problems), options[0])
            backward += reversed(best.elements)
            chain.inversions += best.inversions
            chain.start = best.start
            chain.problems += best.problems
            break
        net = step_back(design, module, drivers[0], prefix, chain, backward)
        if net is None:
            break
    chain.elements = list(reversed(backward))
    return chain


def walk_from(design, module, driver, prefix, visited):
    chain = Chain()
    backward = []
    net = step_back(design, module, driver, prefix, chain, backward)
    chain.elements = list(reversed(backward))
    if net is not None:
        rest = walk(design, module, net, prefix, set(visited))
        chain.elements = rest.elements + chain.elements
        chain.inversions += rest.inversions
        chain.start = rest.start
        chain.problems += rest.problems
    return chain


def step_back(design, module, driver, prefix, chain, backward):
    """One element back along the chain: returns the net before it, or None where the chain ends."""
    kind = driver[0]
    if kind == "port":
        match = SCAN_IN.match(driver[1])
        if match:
            chain.start = int(match.group(1))
        else:
            chain.problems.append(f"the chain reaches input port {driver[1]}")
        return None
    if kind == "assign":
        return driver[1]
    instance, pin = driver
    match = CELL_NAME.match(instance.cell)
    base = match.group(1) if match else instance.cell
    if base.startswith("SDFH") and pin == "QN":
        backward.append(("flop", prefix + instance.name))
        chain.inversions += 1
        source = "SI"
    elif base.startswith("DLL") and pin == "Q":
        backward.append(("latch", prefix + instance.name))
        if not instance.name.startswith("scan_lockup_"):
            chain.problems.append(f"{prefix}{instance.name} is a latch on the chain without a scan_lockup_ name")
        source = "D"
    elif base.startswith(("BUF", "HB")) and pin == "Y":
        source = "A"
    elif base.startswith("INV") and pin == "Y":
        chain.inversions += 1
        source = "A"
    elif instance.cell == PARTITION and SCAN_OUT.match(pin):
        index = int(SCAN_OUT.match(pin).group(1))
        inner = partition_chain(design, index)
        backward.append(("segment", f"{instance.name} chain {index}"))
        backward += [(kind, f"{prefix}{instance.name}/{name}") for kind, name in reversed(inner.elements)]
        chain.inversions += inner.inversions
        chain.problems += [f"{instance.name}: {problem}" for problem in inner.problems]
        if inner.start is None:
            return None
        source = f"scan_in[{inner.start}]"
    else:
        chain.problems.append(f"{prefix}{instance.name} ({instance.cell}) drives the chain from pin {pin}")
        return None
    net = instance.connections.get(source)
    if net is None:
        chain.problems.append(f"{prefix}{instance.name} pin {source} is unconnected")
        return None
    return net


def partition_chain(design, index):
    if index not in design.traces:
        module = design.modules[PARTITION]
        design.index(module)
        design.traces[index] = walk(design, module, f"scan_out[{index}]")
    return design.traces[index]


def trace_level(design, module):
    design.index(module)
    chains = [walk(design, module, bit) for bit in module.port_bits("scan_out")]
    chains.reverse()

    # Every scan flop of the level sits on exactly one chain
    owner = {}
    for index, chain in enumerate(chains):
        if chain.start is not None and chain.start != index:
            chain.problems.append(f"scan_out[{index}] is fed from scan_in[{chain.start}]")
        if not chain.named("flop"):
            chain.problems.append("the chain holds no flop")
        for flop in chain.named("flop"):
            if flop in owner:
                chain.problems.append(f"shares {flop} with chain {owner[flop]}")
            owner.setdefault(flop, index)
    own = [instance.name for instance in module.instances
           if CELL_NAME.match(instance.cell) and CELL_NAME.match(instance.cell).group(1).startswith("SDFH")]
    missing = [name for name in own if name not in owner]
    return chains, own, missing


# Simulation

def write_bench(folder, module, chains, length):
    width = len(chains)
    generator = random.Random(SEED)

    # Shift runs of one to eight equal bits rather than white noise, because the functional logic behind
    # every flop that toggles takes most of the simulation time
    pattern = [0] * length
    for index in range(width):
        bit = generator.getrandbits(1)
        cycle = 0
        while cycle < length:
            for _ in range(generator.randint(1, RUN_LIMIT)):
                if cycle < length:
                    pattern[cycle] |= bit << index
                cycle += 1
            bit ^= 1
    (folder / "pattern.mem").write_text("".join(f"{word:0{width}b}\n" for word in pattern))

    # The top takes the shift clock on scan_clk, the partition on core_clk
    clock_port = "scan_clk" if "scan_clk" in module.directions else "core_clk"
    connections = []
    for port, direction in module.directions.items():
        bits = len(module.port_bits(port))
        if direction == "output":
            connections.append(f".{port}({'scan_out' if port == 'scan_out' else ''})")
        elif port == clock_port:
            connections.append(f".{port}(scan_clk)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            connections.append(f".{port}({{{bits}{{1'b1}}}})")
        else:
            connections.append(f".{port}({bits}'d0)")
    for port in (clock_port, "scan_en", "scan_mode", "scan_in", "scan_out"):
        if port not in module.directions:
            raise NetlistError(f"{module.name} has no port {port}")
    joined = ",\n        ".join(connections)
    (folder / "scan_flush_tb.v").write_text(f"""`timescale 1ns / 1ps
module scan_flush_tb;
    reg              scan_clk = 1'b0;
    reg  [{width - 1}:0]      scan_in = {width}'d0;
    wire [{width - 1}:0]      scan_out;
    reg  [{width - 1}:0]      pattern [0:{length - 1}];
    integer          cycle;

    {module.name} dut (
        {joined}
    );

    // Drive each bit after the falling edge and sample the outputs before the rising edge
    initial begin
        $readmemb("{folder / 'pattern.mem'}", pattern);
        for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin
            #1 scan_in = pattern[cycle];
            #3 $display("sample %0d %b", cycle, scan_out);
            #1 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
            if (cycle % 250 == 249) $display("cycle %0d of {length}", cycle + 1);
        end
        $display("done");
        $finish;
    end
endmodule
""")
    return pattern


def compile_level(folder, sources):
    image = folder / "scan_flush.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb"] + [str(path) for path in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"iverilog timed out after {COMPILE_SECONDS} s")
    lines = (result.stdout + result.stderr).splitlines()
    notes = [line for line in lines if KIT_NOTE in line or "timescale" in line]
    for line in lines:
        if line not in notes:
            print(f"  {line}")
    if notes:
        print(f"  {len(notes)} Icarus notes on the kit's specify blocks and time scales (the kit's delays are not simulated)")
    if result.returncode != 0 or not image.exists():
        raise NetlistError(f"iverilog exited with {result.returncode}")
    return image


def judge(chain, index, pattern, samples, length):
    """Compare scan_out[index] with the pattern shifted by the traced length."""
    observed = [samples[cycle][-1 - index] for cycle in range(length)]
    expected_flip = chain.inversions % 2
    delay = len(chain.named("flop"))
    wrong = [cycle for cycle in range(delay, length)
             if observed[cycle] != str(((pattern[cycle - delay] >> index) & 1) ^ expected_flip)]
    if not wrong and length - delay >= MARGIN // 2:
        return True, f"pattern seen after {delay} cycles, {'inverted' if expected_flip else 'true'}"

    # Find what the output does show instead
    unknown = sum(1 for value in observed if value not in ("0", "1"))
    for shift in range(1, length - MARGIN // 2):
        for flip in (0, 1):
            if all(observed[cycle] == str(((pattern[cycle - shift] >> index) & 1) ^ flip)
                   for cycle in range(max(shift, length - MARGIN // 2), length)):
                return False, (f"scan_out[{index}] shows the pattern after {shift} cycles, "
                               f"{'inverted' if flip else 'true'}, but the trace gives {delay} flops and "
                               f"{'an odd' if expected_flip else 'an even'} inversion count")
    first = wrong[0] if wrong else None
    return False, (f"scan_out[{index}] never shows the pattern ({unknown} of {length} samples unknown"
                   + (f", first mismatch at cycle {first})" if first is not None else ")"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="netlist of vtie_channel")
    parser.add_argument("top", help="netlist of vtie_top")
    parser.add_argument("--build", default="build/scan_flush", help="output folder, relative to the repository")
    arguments = parser.parse_args()
    started = time.monotonic()
    failures = []
    processes = {}

    try:
        # Find the tools and the cell models
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise NetlistError(f"{tool} not found")
        build = ROOT / arguments.build
        build.mkdir(parents=True, exist_ok=True)
        kit_files, cells, wrappers = read_kit(build)
        (build / "cells_vt.v").write_text(wrappers)
        print(f"cell models: {len(cells)} RVT cells in {KIT}, renamed in {build / 'kit'}; R, L and SL mapped onto "
              f"them in {build / 'cells_vt.v'}, flop and latch outputs {CLOCK_TO_OUTPUT_NS} ns after the clock")

        # Read both netlists
        modules = {}
        netlists = {}
        for level, name, path in (("partition", PARTITION, arguments.partition), ("top", TOP, arguments.top)):
            path = pathlib.Path(path)
            if not path.is_absolute():
                path = ROOT / path
            if not path.exists():
                raise NetlistError(f"{level} netlist {path} not found")
            print(f"reading {level} netlist {path}", flush=True)
            found = parse_netlist(path)
            if name not in found:
                raise NetlistError(f"{path} has no module {name}")
            clash = set(found) & set(modules)
            if clash:
                raise NetlistError(f"{path} defines {', '.join(sorted(clash))} again")
            modules.update(found)
            netlists[level] = path
        macros = read_macro_ports()
        design = Design({**macros, **modules}, cells)

        # Trace every chain at both levels
        levels = {}
        for level, name in (("partition", PARTITION), ("top", TOP)):
            module = modules[name]
            chains, own, missing = trace_level(design, module)
            print(f"{level}: {len(chains)} chains, {len(own)} scan flops of its own")
            for index, chain in enumerate(chains):
                through = ", ".join(chain.named("segment"))
                print(f"trace  {level} chain {index}: {len(chain.named('flop'))} flops, {chain.inversions} inversions, "
                      f"{len(chain.named('latch'))} lock-up latches" + (f", through {through}" if through else ""))
                for problem in chain.problems[:4]:
                    print(f"       {problem}")
            if missing:
                failures.append(f"{level}: {len(missing)} of {len(own)} scan flops are on no chain, "
                                f"for example {missing[0]}")
            if level == "top":
                reached = {segment.split()[0] for chain in chains for segment in chain.named("segment")}
                for instance in module.instances:
                    if instance.cell == PARTITION and instance.name not in reached:
                        print(f"note  {instance.name}: no top chain passes through its chains")
            levels[level] = (module, chains)

        # Build one bench per level
        runs = {}
        for level, (module, chains) in levels.items():
            folder = build / level
            folder.mkdir(exist_ok=True)
            longest = max(len(chain.named("flop")) for chain in chains)
            length = longest + MARGIN
            pattern = write_bench(folder, module, chains, length)
            sources = [folder / "scan_flush_tb.v", netlists[level]]
            if level == "top":
                sources.append(netlists["partition"])
            sources += [ROOT / path for path in MACRO_MODELS] + [build / "cells_vt.v"] + kit_files
            print(f"compiling {level} bench, {length} scan_clk cycles", flush=True)
            image = compile_level(folder, sources)
            runs[level] = (image, folder, pattern, length)

        # Shift both levels at once
        for level, (image, folder, pattern, length) in runs.items():
            log = open(folder / "shift.log", "w")
            processes[level] = (subprocess.Popen(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT),
                                log, time.monotonic(), length)
            print(f"shifting {level}: {length} scan_clk cycles", flush=True)
        waiting = dict(processes)
        reported = {}
        while waiting:
            time.sleep(10)
            for level, (process, log, start, length) in list(waiting.items()):
                if process.poll() is not None:
                    print(f"{level}: shift finished in {time.monotonic() - start:.0f} s", flush=True)
                    del waiting[level]
                elif time.monotonic() - start > 60 + SECONDS_PER_CYCLE * length:
                    raise NetlistError(f"{level}: vvp timed out after {time.monotonic() - start:.0f} s")
                else:
                    lines = (runs[level][1] / "shift.log").read_text().splitlines()
                    progress = [line for line in lines if line.startswith("cycle ")]
                    if progress and progress[-1] != reported.get(level):
                        reported[level] = progress[-1]
                        print(f"{level}: {progress[-1]}", flush=True)

        # Compare every chain output with its pattern
        for level, (module, chains) in levels.items():
            image, folder, pattern, length = runs[level]
            process = processes[level][0]
            text = (folder / "shift.log").read_text()
            samples = {}
            for line in text.splitlines():
                match = re.match(r"^sample (\d+) ([01xz]+)$", line)
                if match:
                    samples[int(match.group(1))] = match.group(2)
            if process.returncode != 0 or "done" not in text.splitlines() or len(samples) != length:
                raise NetlistError(f"{level}: vvp exited with {process.returncode} after {len(samples)} of {length} "
                                   f"samples; see {folder / 'shift.log'}")
            for index, chain in enumerate(chains):
                passed, detail = judge(chain, index, pattern, samples, length)
                problems = chain.problems + ([] if chain.start is not None else ["the chain reaches no scan input"])
                flops = len(chain.named("flop"))
                if passed and not problems:
                    print(f"PASS  {level} chain {index}: {flops} flops, {detail}")
                    continue
                print(f"FAIL  {level} chain {index}: {flops} flops, {detail}")
                for problem in problems[:4]:
                    print(f"      {problem}")
                failures.append(f"{level} chain {index}")
    except NetlistError as error:
        print(f"FAIL  {error}")
        print("scan-flush: FAIL")
        return 1
    finally:
        for process, log, _, _ in processes.values():
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()

    print(f"{time.monotonic() - started:.0f} s")
    if failures:
        print(f"scan-flush: FAIL ({'; '.join(failures)})")
        return 1
    print(f"scan-flush: PASS ({sum(len(chains) for _, chains in levels.values())} chains)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
