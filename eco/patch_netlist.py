#!/usr/bin/env python3
"""Functional patch of the routed partition"""

import argparse
import gzip
import pathlib
import random
import re
import sys

LIB_DIR = "platforms/asap7/lib/NLDM"
LIB_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CELL_LINE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\($")
PIN_LINE = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")
PATTERN_WORDS = 16
WORD = (1 << 64) - 1

# Registers whose next state the ECO sets with a hold multiplexer in front of D: the resynthesized netlist gates
# their clock, which the frozen clock tree cannot take
HELD = re.compile(r"^u_record_decode\.(offset|guard|max_step)\[\d+\]_reg$")


def fail(message):
    print(f"FAIL  {message}")
    print("patch: FAIL")
    sys.exit(1)


# Read the output functions of the kit's cells
def read_functions(flow_home):
    functions = {}
    for vt in ("LVT", "RVT", "SLVT"):
        for group in LIB_GROUPS:
            matches = sorted((pathlib.Path(flow_home) / LIB_DIR).glob(f"asap7sc7p5t_{group}_{vt}_SS_*.lib*"))
            if not matches:
                fail(f"no {group} {vt} Liberty in {flow_home}/{LIB_DIR}")
            opener = gzip.open if matches[0].suffix == ".gz" else open
            with opener(matches[0], "rt") as handle:
                text = handle.read()
            for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
                start = cell_match.end()
                following = text.find("\n  cell", start)
                body = text[start:following if following > 0 else len(text)]
                outputs = {}
                for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                    outputs[pin] = function
                functions[cell_match.group(1)] = outputs
    return functions


# Turn a Liberty function into a Python expression over pin words
def compile_function(function):
    if function.strip() in ("0", "1"):
        return compile(str(WORD * int(function.strip())), function, "eval")
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&").replace("^", "^")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"\)\s*(?=pins|\()", ") & ", expression)
    expression = re.sub(r"(pins\['\w+'\])\s+(?=pins|\(|~)", r"\1 & ", expression)
    return compile(expression, function, "eval")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        current = None
        for line in pathlib.Path(path).read_text().splitlines():
            port = PORT_LINE.match(line)
            if port:
                direction, high, low, name = port.groups()
                bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
                continue
            cell = CELL_LINE.match(line)
            if cell and cell.group(1) not in ("module", "input", "output", "wire"):
                current = (cell.group(1), cell.group(2).lstrip("\\"))
                self.cells[current[1]] = {"type": current[0], "pins": {}}
                continue
            pin = PIN_LINE.match(line)
            if pin and current:
                net = pin.group(2).strip().lstrip("\\").strip()
                self.cells[current[1]]["pins"][pin.group(1)] = net
                continue
            if line.strip() == ");":
                current = None
            if line.strip().startswith("assign "):
                fail(f"{path}: assign statements are not handled: {line.strip()}")

    def link(self, functions):
        for name, cell in self.cells.items():
            outputs = functions.get(cell["type"], {})
            cell["outputs"] = [pin for pin in cell["pins"] if pin in outputs or pin in ("QN", "GCLK")]
            for pin, net in cell["pins"].items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        kind = self.cells[name]["type"]
        return kind.startswith(("DFF", "SDF", "ICG", "DLL", "DHL"))


# Simulate every net of a netlist on random words, with register outputs and ports as inputs
def simulate(netlist, functions, compiled, seed):
    values = {}

    def source(key):
        generator = random.Random(f"{seed}:{key}")
        return [generator.getrandbits(64) for _ in range(PATTERN_WORDS)]

    for net, direction in netlist.ports.items():
        if direction == "input":
            values[net] = source(f"port:{net}")

    def value(net, stack):
        if net in values:
            return values[net]
        if net in ("1'h0", "1'b0"):
            return [0] * PATTERN_WORDS
        if net in ("1'h1", "1'b1"):
            return [WORD] * PATTERN_WORDS
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"net {net} has no driver")
        name, pin = driver
        cell = netlist.cells[name]
        if netlist.sequential(name):
            values[net] = source(f"reg:{name}:{pin}")
            return values[net]
        if name in stack:
            fail(f"combinational loop through {name}")
        stack.add(name)
        function = functions[cell["type"]][pin]
        code = compiled.setdefault(function, compile_function(function))
        inputs = {input_pin: value(input_net, stack) for input_pin, input_net in cell["pins"].items()
                  if input_pin not in cell["outputs"]}
        words = []
        for index in range(PATTERN_WORDS):
            words.append(eval(code, {}, {"pins": {key: word[index] for key, word in inputs.items()}}) & WORD)
        stack.discard(name)
        values[net] = words
        return words

    return value


# Name each clock gate by the registers that it clocks
def gate_groups(netlist):
    groups = {}
    for name, cell in netlist.cells.items():
        if cell["type"].startswith("ICG"):
            clocked = sorted(load for load, pin in netlist.loads.get(cell["pins"]["GCLK"], []) if pin == "CLK")
            groups[name] = clocked[0] if clocked else name
    return groups


# The enable of held registers: a port, or a port AND a condition from registers, which the hold
# multiplexers take at different gates so that the port keeps its path
def split_enable(netlist, functions, net):
    if net in netlist.ports:
        return net, None
    driver = netlist.driver.get(net)
    if driver is None:
        fail(f"the hold enable {net} has no driver")
    cell = netlist.cells[driver[0]]
    inputs = [cell["pins"][pin] for pin in ("A", "B") if pin in cell["pins"]]
    ports = [input_net for input_net in inputs if input_net in netlist.ports]
    if not cell["type"].startswith("AND2") or functions[cell["type"]].get("Y") != "(A * B)" or len(ports) != 1:
        fail(f"the hold enable {net} is neither a port nor a port AND a condition")
    return ports[0], next(input_net for input_net in inputs if input_net != ports[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="synthesized netlist of the frozen design")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--expected", required=True, help="patterns of the endpoints that the patch may change")
    parser.add_argument("--tcl", required=True, help="edit script for the routed database")
    arguments = parser.parse_args()

    print("patch: reading the kit's cell functions", flush=True)
    functions = read_functions(arguments.flow_home)
    frozen = Netlist(arguments.frozen)
    patched = Netlist(arguments.patched)
    for netlist in (frozen, patched):
        missing = {cell["type"] for cell in netlist.cells.values()} - set(functions)
        if missing:
            fail(f"cells without a function: {' '.join(sorted(missing))}")
        netlist.link(functions)
    print(f"patch: {len(frozen.cells)} cells frozen, {len(patched.cells)} patched", flush=True)

    # Compare the next state of every register and the enable of every clock gate on the same random inputs
    compiled = {}
    frozen_value = simulate(frozen, functions, compiled, 1)
    patched_value = simulate(patched, functions, compiled, 1)
    frozen_gates = gate_groups(frozen)
    patched_gates = gate_groups(patched)
    frozen_by_group = {group: name for name, group in frozen_gates.items()}

    def endpoints(netlist, gates):
        found = {}
        for name, cell in netlist.cells.items():
            if cell["type"].startswith("DFF"):
                found[name] = (name, "D")
            elif name in gates:
                found[f"gate:{gates[name]}"] = (name, "ENA")
        return found

    frozen_ends = endpoints(frozen, frozen_gates)
    patched_ends = endpoints(patched, patched_gates)
    expected = [re.compile(line.strip()) for line in pathlib.Path(arguments.expected).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    changed = []
    unexpected = []
    for key, (name, pin) in sorted(patched_ends.items()):
        net = patched.cells[name]["pins"][pin]
        listed = any(pattern.fullmatch(key) for pattern in expected)
        if key not in frozen_ends:
            kind = "new"
        else:
            frozen_name, frozen_pin = frozen_ends[key]
            same = frozen_value(frozen.cells[frozen_name]["pins"][frozen_pin], set()) == patched_value(net, set())
            kind = "listed" if same else "changed"
            if same and not listed:
                continue
        changed.append((key, kind))
        if not listed:
            unexpected.append(f"{kind} {key}")
    removed = sorted(set(frozen_ends) - set(patched_ends))
    for key in removed:
        unexpected.append(f"removed {key}")
    for key, kind in changed:
        print(f"patch: {kind:8s} {key}")
    if unexpected:
        for line in unexpected:
            print(f"patch: not in the list: {line}")
        fail(f"{len(unexpected)} endpoints changed beyond the list")
    print(f"patch: {sum(kind != 'listed' for key, kind in changed)} endpoints changed on random inputs, all in the list",
          flush=True)

    # Copy the fan-in cone of every changed endpoint from the patched netlist, down to registers and ports
    lines = ["# Generated by eco/patch_netlist.py from the frozen and patched synthesized netlists; do not edit"]
    copied = {}
    nets = {}
    new_registers = [key for key, kind in changed if kind == "new" and not key.startswith("gate:")]
    held = []

    def db_net(net):
        if net in nets:
            return nets[net]
        driver = patched.driver.get(net)
        if net in patched.ports:
            nets[net] = f"[port_net {{{net}}}]"
        elif driver and patched.sequential(driver[0]):
            if patched.cells[driver[0]]["type"].startswith("ICG"):
                fail(f"a cone reaches the clock gate {driver[0]}")
            nets[net] = f"[register_net {{{driver[0]}}} {driver[1]}]"
        elif driver and patched.cells[driver[0]]["type"].startswith("BUF"):
            # Pass through synthesis buffers: repair sizes and buffers the copied logic for its place
            nets[net] = db_net(patched.cells[driver[0]]["pins"]["A"])
        else:
            nets[net] = f"$net_{len(nets)}"
            lines.append(f"set net_{len(nets) - 1} [new_net]")
            if driver:
                copy_cell(driver[0])
        return nets[net]

    def copy_cell(name):
        if name in copied:
            return
        cell = patched.cells[name]
        variable = f"cell_{len(copied)}"
        copied[name] = variable
        lines.append(f"set {variable} [new_cell {cell['type']}]")
        for pin, net in cell["pins"].items():
            lines.append(f"connect_pin ${variable} {pin} {db_net(net)}")

    for key in new_registers:
        lines.append(f"new_register {{{key}}} {patched.cells[key]['type']}")
    for key, kind in changed:
        name, pin = patched_ends[key]
        if key.startswith("gate:") and kind == "new":
            clocked = [load for load, load_pin in patched.loads[patched.cells[name]["pins"]["GCLK"]] if load_pin == "CLK"]
            if not all(HELD.match(register) for register in clocked):
                fail(f"new clock gate {name} clocks registers that the ECO cannot hold")
            port, condition = split_enable(patched, functions, patched.cells[name]["pins"]["ENA"])
            condition = db_net(condition) if condition else "{}"
            for register in sorted(clocked):
                lines.append(f"hold_register {{{register}}} [port_net {{{port}}}] {condition}")
            held += clocked
            continue
        target = db_net(patched.cells[name]["pins"][pin])
        if key.startswith("gate:"):
            lines.append(f"drive_gate {{{frozen_by_group[key[5:]]}}} {target}")
        else:
            lines.append(f"drive_register {{{key}}} {target}")
    pathlib.Path(arguments.tcl).write_text("\n".join(lines) + "\n")
    print(f"patch: {len(copied)} cells copied, {len(held)} registers held, {len(new_registers)} new registers")
    print(f"patch: edits in {arguments.tcl}")
    print("patch: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
