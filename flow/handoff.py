#!/usr/bin/env python3
"""Hand-off views of the block"""

import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import merge_views  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
THREADS = os.environ.get("FLOW_THREADS", "8")
SOURCE = Path(os.environ.get("HANDOFF_SOURCE", ROOT / "build")).resolve()
OUT = Path(os.environ.get("HANDOFF_OUT", ROOT / "build/handoff")).resolve()
JOBS = int(os.environ.get("HANDOFF_JOBS", "2"))
WORK = OUT / "work"

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
LEVELS = ("vtie_top", "vtie_channel")
CHANNEL_VIEWS = SOURCE / "vtie_channel/handoff/merged"

# Ports of the cfg_clk registers, which the functional session times from scan_clk
CFG_PORT = re.compile(r"^(axi_\w+|irq|cfg_clk_out)(\[\d+\])?$")
GROUP = re.compile(r"^        (\w+)\((\w+)\) \{\n(?:          index_1\(\"[^\"]*\"\);\n)?          values\(\"([^\"]*)\"\);\n        \}\n", re.M)


def fail(text):
    raise SystemExit(f"handoff: {text}")


def inputs():
    needed = [SOURCE / level / f"6_final.{kind}" for level in LEVELS for kind in ("odb", "spef", "gds")]
    needed += [CHANNEL_VIEWS / "vtie_channel.lef"] + [CHANNEL_VIEWS / f"vtie_channel_{corner}.lib" for corner in CORNERS]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    return needed


# Sessions

def openroad(script, name, **settings):
    env = dict(os.environ, PROJECT_ROOT=str(ROOT), FLOW_HOME=FLOW_HOME, HANDOFF_SOURCE=str(SOURCE), HANDOFF_OUT=str(OUT),
               HANDOFF_WORK=str(WORK), BUILD_DIR=str(WORK), CHANNEL_VIEWS=str(CHANNEL_VIEWS), TMPDIR="/tmp", **settings)
    return name, ["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS, str(ROOT / script)], env


def run(job):
    name, command, env = job
    log = OUT / "logs" / f"{name}.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        print("\n".join(log.read_text().splitlines()[-20:]))
        fail(f"{name} failed after {minutes:.1f} min, log in {log}")
    print(f"handoff: {name} done in {minutes:.1f} min", flush=True)


def sessions():
    jobs = [openroad("flow/block_layout.tcl", f"layout_{level}", LEVEL=level) for level in LEVELS]
    for mode in MODES:
        for corner in CORNERS:
            for task in ("figures", "model"):
                # The shift constraints give each partition the shift clock's latency, as the flow does
                jobs.append(openroad("flow/block_views.tcl", f"{task}_{mode}_{corner}", LEVEL="vtie_top", VIEW_MODE=mode,
                                     VIEW_CORNER=corner, VIEW_TASK=task, FLOW_SHIFT_LATENCY="1"))
    print(f"handoff: {len(jobs)} OpenROAD sessions, {JOBS} at a time", flush=True)
    with ThreadPoolExecutor(JOBS) as pool:
        list(pool.map(run, jobs))


def figures(mode, corner, task):
    found = []
    for line in (WORK / f"raw/vtie_top_{mode}_{corner}_{task}.tsv").read_text().splitlines():
        kind, *fields = line.split("\t")
        found.append((kind, fields))
    return found


# Liberty

def timing_groups(body):
    groups = []
    start = body.find(merge_views.TIMING)
    while start >= 0:
        end = merge_views.group_end(body, start)
        groups.append(body[start:end] + "\n")
        start = body.find(merge_views.TIMING, end)
    return groups


def attribute(group, name):
    match = re.search(rf"^        {name} : \"?([^\";]+)\"?;$", group, re.M)
    return match.group(1) if match else None


def tables(group):
    return {match.group(1): match for match in GROUP.finditer(group)}


def shifted(group, names, delta):
    def move(match):
        if match.group(1) not in names:
            return match.group(0)
        values = ",".join(f"{float(value) + delta:.5f}" for value in match.group(3).split(","))
        return match.group(0).replace(f'values("{match.group(3)}")', f'values("{values}")')
    return GROUP.sub(move, group)


def clock_tree(kind, rise, fall):
    return (f"      timing() {{\n        timing_sense : positive_unate;\n        timing_type : {kind};\n"
            f"        cell_rise(scalar) {{\n          values(\"{rise:.5f}\");\n        }}\n"
            f"        cell_fall(scalar) {{\n          values(\"{fall:.5f}\");\n        }}\n      }}\n")


# The partition's own insertion delay at each of its clock pins, in the given mode
def partition_insertion(corner, mode):
    text = (CHANNEL_VIEWS / f"vtie_channel_{corner}.lib").read_text()
    condition = "!scan_mode" if mode == "func" else "scan_mode"
    found = {}
    for pin, (start, end) in merge_views.pins(text).items():
        for group in timing_groups(text[start:end]):
            kind = attribute(group, "timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and attribute(group, "when") == condition:
                cells = tables(group)
                for edge in ("rise", "fall"):
                    found[(pin, kind[:3], edge)] = float(cells[f"cell_{edge}"].group(3))
    return found


# Insertion delay of each clock from its port to every flop, through the partitions. The shift constraints carry
# the shift clock onto the partitions' clock pins as clocks of their own, which end there.
def insertion(mode, corner, ports):
    inside = partition_insertion(corner, mode)
    functional = partition_insertion(corner, "func")
    found = {}
    for kind, fields in figures(mode, corner, "model"):
        if kind != "insertion":
            continue
        clock, sink, side, edge, value = fields
        if clock not in ports and clock != "cfg_clk":
            continue
        value = float(value)
        if sink != "registers":
            pin = sink.split("/")[-1]
            # In shift mode the lane registers take the core clock, so a lane clock pin clocks no register
            if (pin, side, edge) not in inside and mode == "shift" and (pin, side, edge) in functional:
                continue
            if (pin, side, edge) not in inside:
                fail(f"{clock} reaches {sink}, which has no {side} insertion delay in {mode} mode in the partition's view")
            value += inside[(pin, side, edge)]
        pick = min if side == "min" else max
        key = (clock, side, edge)
        found[key] = pick(found.get(key, value), value)
    return found


def rework(pin, body, mode, delays, offsets):
    header = body[:body.find(merge_views.TIMING)] if merge_views.TIMING in body else body[:body.rindex("    }")]
    kept = []
    groups = timing_groups(body)

    # The forwarded clock follows its source edge for edge in shift mode. Keep each edge's own transition, since the
    # model also times the other transition from the previous edge and gives it a negative delay.
    if mode == "shift" and pin == "cfg_clk_out":
        for index, group in enumerate(groups):
            other = {"rising_edge": "fall", "falling_edge": "rise"}.get(attribute(group, "timing_type"))
            if other:
                found = tables(group)
                for name in (f"cell_{other}", f"{other}_transition"):
                    group = group.replace(found[name].group(0), "")
                groups[index] = group
    if mode == "func" and CFG_PORT.match(pin):
        falling = [group for group in groups if attribute(group, "timing_type") == "falling_edge"]
        for group in groups:
            kind = attribute(group, "timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path") or kind == "falling_edge":
                continue
            if attribute(group, "related_pin") != "scan_clk":
                kept.append(group)
                continue
            if kind.startswith("setup"):
                group = shifted(group, ("rise_constraint", "fall_constraint"), -offsets[("min", "rise")])
            elif kind.startswith("hold"):
                group = shifted(group, ("rise_constraint", "fall_constraint"), offsets[("max", "rise")])
            elif kind == "rising_edge":
                # The forwarded clock falls on the next core_clk edge, which the session saw as scan_clk falling
                if pin == "cfg_clk_out":
                    if len(falling) != 1:
                        fail("cfg_clk_out has no single falling-edge arc in the functional session")
                    own = tables(group)
                    other = tables(falling[0])
                    for name in ("cell_fall", "fall_transition"):
                        group = group.replace(own[name].group(0), other[name].group(0))
                    group = shifted(group, ("cell_fall",), offsets[("max", "fall")])
                group = shifted(group, ("cell_rise",) if pin == "cfg_clk_out" else ("cell_rise", "cell_fall"),
                                offsets[("max", "rise")])
            else:
                fail(f"unexpected {kind} arc at {pin}")
            kept.append(group.replace('related_pin : "scan_clk";', 'related_pin : "core_clk";'))
    else:
        for group in groups:
            kind = attribute(group, "timing_type")
            if mode == "func" and attribute(group, "related_pin") == "scan_clk":
                continue
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            kept.append(group)
    clocks = {clock for clock, _, _ in delays}
    if pin in clocks:
        for side in ("min", "max"):
            kept.append(clock_tree(f"{side}_clock_tree_path", delays[(pin, side, "rise")], delays[(pin, side, "fall")]))
    elif mode == "func" and pin == "scan_clk":
        header = header.replace("      clock : true;\n", "")
    return header + "".join(kept) + "    }"


def liberty():
    summary = []
    shutil.copy(OUT / "lef/vtie_top.lef", WORK / "vtie_top.lef")
    for corner, tag in CORNERS.items():
        for mode in MODES:
            suffix = "" if mode == "func" else "_shift"
            text = (WORK / f"raw/vtie_top_{corner}{suffix}.lib").read_text()
            pins = merge_views.pins(text)
            found = insertion(mode, corner, pins)
            offsets = {}
            for kind, fields in figures(mode, corner, "model"):
                if kind == "offset":
                    offsets[(fields[0], fields[1])] = float(fields[2])
            for (clock, side, edge), value in sorted(found.items()):
                summary.append(f"{tag}\t{mode}\t{clock}\t{side}\t{edge}\t{value:.1f}")
            for task, driver in (("figures", "driven"), ("model", "ideal")):
                for kind, fields in figures(mode, corner, task):
                    if kind == "mean":
                        summary.append(f"{tag}\t{mode}\t{fields[0]}\tmean\t{driver}\t{float(fields[1]):.1f}")

            # Only a clock that enters at a port has a clock pin to carry its insertion delay
            delays = {key: value for key, value in found.items() if key[0] in pins}
            pieces = []
            position = 0
            for pin, (start, end) in pins.items():
                pieces.append(text[position:start] + rework(pin, text[start:end], mode, delays, offsets))
                position = end
            text = "".join(pieces) + text[position:]
            if mode == "func" and 'related_pin : "scan_clk"' in text:
                fail(f"the functional view of {corner} still has arcs from scan_clk")
            (WORK / f"vtie_top_{corner}{suffix}.lib").write_text(text)
            print(f"handoff: {tag} {mode} view, {len(offsets)} cfg_clk offsets, insertion of {len(delays) // 4} clocks", flush=True)

    # Merge both modes of each corner as the partition's views are merged
    subprocess.run(["python3", str(ROOT / "flow/merge_views.py"), str(WORK), "vtie_top"], check=True)
    (OUT / "liberty").mkdir()
    for corner, tag in CORNERS.items():
        text = (WORK / f"merged/vtie_top_{corner}.lib").read_text()
        text = re.sub(r"^library \([^)]*\)", f"library (vtie_top_{tag})", text, count=1, flags=re.M)
        (OUT / f"liberty/vtie_top_{tag}.lib").write_text(text)
    (WORK / "insertion.tsv").write_text("corner\tmode\tclock\tside\tedge\tps\n" + "\n".join(summary) + "\n")


# Constraints

def statements(path):
    text = path.read_text().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def names(text, kind):
    return re.findall(rf"\[{kind} \{{([^}}]+)\}}\]", text)


# The clock arrival, early and late, at the register that each clock's budgets count from, and at the forwarded
# clock's port. Each session picks the register nearest the mean at its own corner.
def reference_arrivals(mode, corner):
    found = {}
    for kind, fields in figures(mode, corner, "figures"):
        if kind in ("reference", "forwarded"):
            name, clock, early, late = fields
            if clock in found:
                fail(f"{clock} has more than one reference register at the {corner} corner")
            found[clock] = (float(early), float(late))
    return found


def compress(ports, buses):
    grouped = {}
    for port in ports:
        base = port.split("[")[0]
        grouped.setdefault(base, []).append(port)
    words = []
    for base, members in sorted(grouped.items()):
        if base in buses and len(members) == buses[base]:
            words.append(f"{base}[*]")
        else:
            words += sorted(members, key=lambda name: (len(name), name))
    return "[get_ports {" + " ".join(words) + "}]"


def sdc(mode, corner, buses):
    tag = CORNERS[corner]
    source = WORK / f"raw/vtie_top_{mode}_{corner}.sdc"
    arrivals = reference_arrivals(mode, corner)
    clocks = []
    generated = {}
    uncertainty = []
    constant = {}
    budgets = {}
    drivers = {}
    loads = {}
    asynchronous = []
    dropped = 0
    for line in statements(source):
        if line.startswith(("current_design", "set_propagated_clock", "set_timing_derate")):
            continue
        if match := re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$", line):
            clocks.append(match.groups())
        elif re.match(r"create_generated_clock -name \S+ -source .* \[list \[get_pins ", line):
            dropped += 1
        elif match := re.match(r"create_generated_clock -name (\S+) -source \[(get_ports|get_pins) \{(\S+)\}\]"
                               r"(?: -master_clock \[get_clocks \{\S+\}\])? -divide_by (\d+) \[(get_ports|get_pins) \{(\S+)\}\]", line):
            name, source_kind, source_name, divide, kind, target = match.groups()
            generated[name] = (source_kind, source_name, int(divide), kind, target)
        elif match := re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line):
            uncertainty.append(match.groups())
        elif match := re.match(r"set_case_analysis (\d) \[(get_ports|get_pins) \{(\S+)\}\]$", line):
            if match.group(2) == "get_ports":
                constant[match.group(3)] = match.group(1)
            else:
                dropped += 1
        elif match := re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)? -add_delay"
                               r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$", line):
            direction, value, clock, side, reference, port = match.groups()
            for one in ([side.strip(" -")] if side else ["min", "max"]):
                budgets[(direction, clock, one, reference, float(value))] = budgets.get(
                    (direction, clock, one, reference, float(value)), []) + [port]
        elif match := re.match(r"set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} .*\[get_ports \{(\S+)\}\]$", line):
            drivers.setdefault((match.group(1), match.group(2)), []).append(match.group(3))
        elif match := re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", line):
            loads.setdefault(match.group(1), []).append(match.group(2))
        elif line.startswith("set_max_delay -ignore_clock_latency -from") and "get_pins" not in line and "get_cells" not in line:
            asynchronous += names(line, "get_ports")
        elif line.startswith("set_false_path -hold -from") and "get_pins" not in line:
            continue
        elif line.startswith("set_false_path -to [list [get_pins") or line.startswith("set_clock_latency -source"):
            dropped += 1
        elif line.startswith("set_disable_timing") and "get_cells" in line and "get_ports" not in line:
            dropped += 1
        else:
            fail(f"{source.name}: no rule for: {line[:160]}")

    # Clocks at the block's pins. A clock generated inside is kept only where it leaves at a port, from its master.
    port_clocks = {name: port for name, _, port in clocks}
    forwarded = {}
    for name, (source_kind, source_name, divide, kind, target) in generated.items():
        if kind != "get_ports":
            continue
        while source_kind == "get_pins":
            inner = [item for item in generated.values() if item[3] == "get_pins" and item[4] == source_name]
            if not inner:
                fail(f"generated clock {name} has no master at a port")
            source_kind, source_name, more = inner[0][0], inner[0][1], inner[0][2]
            divide *= more
        forwarded[name] = (source_name, divide, target)
    internal = {name: item[4] for name, item in generated.items() if item[3] == "get_pins"}

    lines = [f"# Vestry-TIE block, {mode} mode at {tag}, for chip integration with liberty/vtie_top_{tag}.lib",
             f"# Written by flow/handoff.py from constraints/vtie_top.{mode}.sdc as the layout's timer holds it.",
             "# Every budget counts from the clock at the block's pin. The block's own budgets count from the mean clock",
             f"# arrival at its port registers, which differs by corner, so that arrival at {tag} is added here.",
             "# The block's OCV derates and internal exceptions are in its timing models.",
             "", "# Clocks at the block's pins"]
    for name, period, port in clocks:
        lines.append(f"create_clock -name {name} -period {float(period):.1f} [get_ports {port}]")
    for name, (source_name, divide, target) in forwarded.items():
        lines += [f"# {name} leaves the block from {source_name}, after the block's own delay in the timing model",
                  f"create_generated_clock -name {name} -source [get_ports {source_name}] -divide_by {divide} [get_ports {target}]"]
    lines += ["# The timing models' arcs hold the block's own clock trees, which only propagated clocks keep: with ideal",
              "# clocks the timer takes the insertion delay out of every arc",
              "set_propagated_clock [all_clocks]"]
    for check, value, clock in uncertainty:
        if clock in port_clocks or clock in forwarded:
            lines.append(f"set_clock_uncertainty -{check} {float(value):.1f} [get_clocks {clock}]")

    lines += ["", f"# Mode: {mode}"]
    for value in sorted(set(constant.values())):
        ports = [port for port, held in constant.items() if held == value]
        lines.append(f"set_case_analysis {value} {compress(ports, buses)}")

    # Port budgets, moved onto the clock at the pin, or onto the forwarded clock for a clock generated inside
    rows = {}
    for (direction, clock, side, reference, value), ports in budgets.items():
        ports = [port for port in ports if port not in constant and port not in port_clocks.values()
                 and port not in [item[2] for item in forwarded.values()] and port not in asynchronous]
        if not ports:
            continue
        anchor = None
        target = clock
        if clock in internal:
            target = next((name for name, item in forwarded.items() if generated[name][1] == internal[clock]), None)
            if target is None:
                fail(f"{clock} is generated inside and leaves at no port")
            anchor = "cfg_clk_out" if target == "cfg_clk_out" else target
        if reference:
            if clock not in arrivals:
                fail(f"no reference arrival recorded for {clock} at the {corner} corner")
            early, late = arrivals[clock]
            anchor_early, anchor_late = arrivals[anchor] if anchor else (0.0, 0.0)
            if direction == "input":
                value += (late - anchor_late) if side == "max" else (early - anchor_early)
            else:
                value -= (early - anchor_early) if side == "max" else (late - anchor_late)
        for port in ports:
            rows.setdefault((direction, target), {}).setdefault(port, {})[side] = round(value, 1)
    for (direction, clock), found in sorted(rows.items()):
        lines += ["", f"# {direction.capitalize()}s on {clock}"]
        grouped = {}
        for port, sides in found.items():
            grouped.setdefault((sides.get("max"), sides.get("min")), []).append(port)
        for (most, least), ports in sorted(grouped.items(), key=lambda item: sorted(item[1])[0]):
            for side, value in (("max", most), ("min", least)):
                if value is not None:
                    lines.append(f"set_{direction}_delay -clock {clock} -{side} {value:.1f} {compress(ports, buses)}")

    # Exceptions
    if asynchronous:
        lines += ["", "# Asynchronous resets, each synchronized inside the block, which holds the wire to its first stage",
                  f"set_false_path -from {compress(asynchronous, buses)}"]
    for name in forwarded:
        if mode != "func":
            continue
        inputs_ = sorted(rows.get(("input", name), {}))
        outputs = sorted(rows.get(("output", name), {}))
        lines += ["", f"# The registers behind these ports run on the divided clock, which the timing model relates to "
                  f"{forwarded[name][0]}:", f"# a transfer with {name} spans {forwarded[name][1]} cycles of {forwarded[name][0]}"]
        if inputs_:
            lines += [f"set_multicycle_path {forwarded[name][1]} -setup -end -from {compress(inputs_, buses)}",
                      f"set_multicycle_path {forwarded[name][1] - 1} -hold -end -from {compress(inputs_, buses)}"]
        if outputs:
            lines += [f"set_multicycle_path {forwarded[name][1]} -setup -start -to {compress(outputs, buses)}",
                      f"set_multicycle_path {forwarded[name][1] - 1} -hold -start -to {compress(outputs, buses)}"]

    lines += ["", "# Drivers and loads that the budgets assume"]
    for (cell, pin), ports in drivers.items():
        ports = [port for port in ports if port not in port_clocks.values()]
        lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} {compress(ports, buses)}")
    for value, ports in loads.items():
        lines.append(f"set_load {float(value):.1f} {compress(ports, buses)}")
    (OUT / "sdc").mkdir(exist_ok=True)
    (OUT / f"sdc/vtie_top_{tag}.{mode}.sdc").write_text("\n".join(lines) + "\n")
    print(f"handoff: vtie_top_{tag}.{mode}.sdc, {sum(len(found) for found in rows.values())} ports with budgets, "
          f"{dropped} internal constraints left to the timing model", flush=True)


def buses():
    found = {}
    for name in re.findall(r"^  PIN (\S+)$", (OUT / "lef/vtie_top.lef").read_text(), re.M):
        base = name.split("[")[0]
        found[base] = found.get(base, 0) + ("[" in name)
    return {base: count for base, count in found.items() if count}


# Layout, parasitics and the record of what was built

def layout():
    (OUT / "gds").mkdir()
    shutil.copy(SOURCE / "vtie_top/6_final.gds", OUT / "gds/vtie_top.gds")
    shutil.copy(SOURCE / "vtie_channel/6_final.gds", OUT / "gds/vtie_channel.gds")

    # Empty the partition's cell for the top's own layout, as the SRAMs' cells are empty
    import klayout.db as db
    top = db.Layout()
    top.read(str(OUT / "gds/vtie_top.gds"))
    partition = top.cell("vtie_channel")
    if partition is None:
        fail("vtie_top.gds holds no vtie_channel cell")
    partition.clear()
    top.write(str(OUT / "gds/vtie_top_own.gds"))
    shutil.copy(CHANNEL_VIEWS / "vtie_channel.lef", OUT / "lef/vtie_channel.lef")

    # The kit gives one extraction rule file for every corner, so each corner's file is the same extraction
    (OUT / "spef").mkdir()
    for level in LEVELS:
        for tag in CORNERS.values():
            shutil.copy(SOURCE / level / "6_final.spef", OUT / f"spef/{level}_{tag}.spef")


def manifest(used):
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                           text=True).stdout.strip()
    lines = [f"commit\t{commit}{' (with local changes)' if dirty else ''}"]
    for path in used:
        lines.append(f"input\t{path}\t{path.stat().st_size}\t{time.strftime('%Y-%m-%d %H:%M', time.localtime(path.stat().st_mtime))}")
    for path in sorted(OUT.rglob("*")):
        if path.is_file() and path.parts[len(OUT.parts)] in ("gds", "lef", "liberty", "netlist", "spef", "sdc"):
            digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
            lines.append(f"view\t{path.relative_to(OUT)}\t{path.stat().st_size}\t{digest}")
    (OUT / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("view"):
            _, name, size, _ = line.split("\t")
            print(f"handoff: {name:36} {int(size):>12,} bytes")


def main():
    used = inputs()
    if OUT == ROOT or OUT in SOURCE.parents or OUT == SOURCE:
        fail(f"refusing to empty {OUT}")
    print(f"handoff: databases from {SOURCE}, views into {OUT}", flush=True)
    shutil.rmtree(OUT, ignore_errors=True)
    (OUT / "logs").mkdir(parents=True)
    WORK.mkdir()
    sessions()
    liberty()
    ports = buses()
    for corner in CORNERS:
        for mode in MODES:
            sdc(mode, corner, ports)
    layout()
    manifest(used)
    print("handoff: done")


if __name__ == "__main__":
    main()
