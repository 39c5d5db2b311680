#!/usr/bin/env python3
"""Four-state reset run of the top"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "tb/vtie_four_state_tb.sv"
BENCH_TOP = "vtie_four_state_tb"
RUNS = {"lanes in reset": "+lanes_running=0", "lanes running": "+lanes_running=1"}
PAYLOADS = {"res_data", "axi_bresp", "axi_rdata", "axi_rresp"}
COMPILE_SECONDS = 300
RUN_SECONDS = 120

# Icarus 13 aborts on a member select of an indexed array of packed structs, so the simulated copy
# reads the element into a variable first. An X index still gives an all-X element, as in the original.
ICARUS_REWRITES = [(
    "rtl/vtie_burst_classifier.sv",
    "    assign flags0 = outcome0_option[opens[0]].flags;\n",
    "    slot_outcome_t outcome0_chosen;\n"
    "    assign outcome0_chosen = outcome0_option[opens[0]];\n"
    "    assign flags0 = outcome0_chosen.flags;\n",
)]

OUTPUT_LINE = re.compile(r"^output (\S+)\s+value (\S+) known from cycle (-?\d+) unknown (\d+)(?: first (-?\d+))?$")
PORT_LINE = re.compile(r"^\s*output\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", re.MULTILINE)
SENSITIVITY_NOTE = "sorry: constant selects in always_* processes are not fully supported"


def fail(message):
    print(f"FAIL  {message}")
    print("four-state: FAIL")
    return 1


def watched_outputs():
    """Single-bit outputs of the top and the scan_out bits, which the bench must report."""
    names = []
    others = []
    for width, name in PORT_LINE.findall((ROOT / "rtl/vtie_top.sv").read_text()):
        if not width:
            names.append(name)
        elif name == "scan_out":
            names += [f"scan_out[{bit}]" for bit in range(int(width) + 1)]
        elif name not in PAYLOADS:
            others.append(name)
    return names, others


def prepare_sources(build):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    sources = []
    for path in files:
        rewrite = next((item for item in ICARUS_REWRITES if item[0] == path), None)
        if rewrite is None:
            sources.append(str(ROOT / path))
            continue
        text = (ROOT / path).read_text()
        if text.count(rewrite[1]) != 1:
            print(f"note  {path}: Icarus workaround not needed, the original is compiled")
            sources.append(str(ROOT / path))
            continue
        copy = build / "rtl" / pathlib.Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(rewrite[1], rewrite[2]))
        print(f"note  {path}: compiled from a copy that reads the selected array element first (Icarus 13 abort)")
        sources.append(str(copy))
    sources += sorted(str(path) for path in (ROOT / "sim").glob("*.sv"))
    return [str(ROOT / BENCH)] + sources


def compile_bench(build, sources):
    image = build / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", BENCH_TOP] + sources
    print(f"compiling {len(sources)} files with Icarus into {image}", flush=True)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"iverilog timed out after {COMPILE_SECONDS} s"
    lines = (result.stdout + result.stderr).splitlines()
    notes = [line for line in lines if SENSITIVITY_NOTE in line]
    for line in lines:
        if SENSITIVITY_NOTE not in line:
            print(f"  {line}")
    if notes:
        print(f"  {len(notes)} Icarus notes on always_comb sensitivity to whole vectors (simulation is unaffected)")
    if result.returncode != 0 or not image.exists():
        return None, f"iverilog exited with {result.returncode}"
    return image, None


def run_bench(image, label, plusarg):
    """Run one reset sequence; returns the reported outputs, the bench verdict and its error lines."""
    print(f"running {label} ({plusarg})", flush=True)
    try:
        result = subprocess.run(["vvp", "-n", str(image), plusarg], cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"vvp timed out after {RUN_SECONDS} s", []
    outputs = {}
    verdict = None
    errors = []
    for line in result.stdout.splitlines():
        match = OUTPUT_LINE.match(line)
        if match:
            name, value, known_from, unknown, first = match.groups()
            outputs[name] = (value, int(known_from), int(unknown), first)
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
        elif line.startswith("ERROR"):
            errors.append(line)
            print(f"  {line}")
        elif "$finish called" not in line:
            print(f"  {line}")
    if result.returncode != 0 or result.stderr.strip():
        return None, f"vvp exited with {result.returncode}: {result.stderr.strip()[-400:]}", errors
    if verdict is None:
        return None, "the bench ended without a verdict", errors
    return outputs, verdict, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/four_state", help="output folder, relative to the repository")
    arguments = parser.parse_args()
    started = time.monotonic()

    # Find the tools
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")

    # List the outputs under watch
    names, unwatched = watched_outputs()
    if unwatched:
        return fail(f"outputs of vtie_top that the bench does not watch: {', '.join(unwatched)}")
    print(f"watching {len(names)} control outputs: {' '.join(names)}")

    # Compile the bench with the top RTL and the SRAM models
    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    image, problem = compile_bench(build, prepare_sources(build))
    if image is None:
        return fail(problem)

    # Run both lane reset settings
    failures = []
    for label, plusarg in RUNS.items():
        outputs, verdict, errors = run_bench(image, label, plusarg)
        if outputs is None:
            return fail(f"{label}: {verdict}")
        missing = [name for name in names if name not in outputs]
        if missing:
            return fail(f"{label}: the bench did not report {', '.join(missing)}")
        print(f"  {'output':<14} {'value':<6} {'known from':<11} unknown after reset")
        for name in names:
            value, known_from, unknown, first = outputs[name]
            state = "PASS" if unknown == 0 else "FAIL"
            detail = "0" if unknown == 0 else f"{unknown} samples from cycle {first}"
            print(f"{state}  {name:<14} {value:<6} {known_from:<11} {detail}")
            if unknown:
                failures.append(f"{name} unknown from cycle {first} with {label}")
        other_errors = [line for line in errors if " is x " not in line and " is z " not in line]
        if verdict != "BENCH PASS" and not failures and not other_errors:
            failures.append(f"{label}: the bench failed without naming a cause")
        failures += [f"{label}: {line[6:]}" for line in other_errors]

    print(f"{time.monotonic() - started:.1f} s")
    if failures:
        for line in failures:
            print(f"FAIL  {line}")
        print(f"four-state: FAIL ({len(failures)} findings)")
        return 1
    print(f"four-state: PASS ({len(names)} outputs known after every reset, {len(RUNS)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
