#!/usr/bin/env python3
"""Stage runner"""

import hashlib
import json
import re
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
# The partition runs on six threads, so that it can route beside the top on eight
LEVEL_THREADS = {"vtie_channel": "6", "vtie_top": "8"}
THREADS = os.environ.get("FLOW_THREADS", "")

# Yosys and OpenROAD are pinned to a thread count so that runs repeat exactly
DONT_USE = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL"

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*'.*' not found")

# Each level's RTL is the file list of its design description
DESIGNS = {"vtie_channel": "designs/vtie_channel.json", "vtie_top": "design.json"}

COMMON_TCL = ["flow/load.tcl", "flow/settings.tcl"]

STAGES = {
    "synth": {
        "inputs": ["{rtl}", "flow/synth.tcl", "flow/cells/vtie_clock_mux.v", "flow/orfs/common.mk", "flow/orfs/{level}.mk",
                         "constraints/{level}.func.sdc"],
        "outputs": ["1_synth.v"],
    },
    "floorplan": {
        "inputs": COMMON_TCL + ["{build}/1_synth.v", "flow/{level}/floorplan.tcl", "flow/scan.tcl",
                                "constraints/{level}.func.sdc"],
        "outputs": ["2_floorplan.odb"],
    },
    "pdn": {
        "inputs": COMMON_TCL + ["{build}/2_floorplan.odb", "flow/{level}/pdn.tcl"],
        "outputs": ["3_pdn.odb"],
    },
    "place": {
        "inputs": COMMON_TCL + ["{build}/3_pdn.odb", "flow/place.tcl", "flow/scan.tcl", "flow/{level}/chains.tcl",
                                "constraints/{level}.func.sdc"],
        "outputs": ["4_place.odb"],
    },
    "cts": {
        "inputs": COMMON_TCL + ["{build}/4_place.odb", "flow/cts.tcl", "flow/{level}/clocks.tcl", "flow/hold.tcl",
                                "flow/shift_hold.tcl", "constraints/{level}.func.sdc", "constraints/{level}.shift.sdc"],
        "outputs": ["5_cts.odb"],
    },
    "views": {
        "inputs": COMMON_TCL + ["{build}/5_cts.odb", "flow/views.tcl", "constraints/{level}.views.sdc",
                                "flow/shift_views.tcl", "flow/merge_views.py", "constraints/{level}.shift_views.sdc",
                                "constraints/{level}.shift.sdc"],
        "outputs": ["views/merged/{level}_latency_slow.tcl", "views/merged/{level}.lef", "views/merged/{level}_slow.lib",
                    "views/merged/{level}_fast.lib", "views/merged/{level}_typical.lib"],
    },
    "route": {
        "inputs": COMMON_TCL + ["{build}/5_cts.odb", "flow/route.tcl", "flow/hold.tcl", "flow/shift_hold.tcl",
                                "flow/hold_pad.tcl", "flow/detail.tcl", "constraints/{level}.func.sdc",
                                "constraints/{level}.shift.sdc"],
        "outputs": ["5_route.odb"],
    },
    "eco": {
        "inputs": COMMON_TCL + ["{build}/5_route.odb", "flow/extract.tcl", "flow/eco.tcl", "constraints/{level}.shift.sdc"],
        "outputs": ["5_eco.odb"],
    },
    "final": {
        "inputs": COMMON_TCL + ["{build}/{routed}", "flow/shift_swap.tcl", "flow/setup_swap.tcl", "flow/hold_swap.tcl", "flow/final.tcl",
                                "constraints/{level}.func.sdc", "constraints/{level}.shift.sdc"],
        "outputs": ["6_final.odb", "6_final.def", "6_final.v", "6_final.spef"],
    },
    "gds": {
        "inputs": ["{build}/6_final.def", "flow/gds.sh"],
        "outputs": ["6_final.gds"],
    },
    "handoff": {
        "inputs": COMMON_TCL + ["{build}/6_final.odb", "{build}/6_final.spef", "flow/views.tcl",
                                "constraints/{level}.views.sdc", "flow/shift_views.tcl", "flow/merge_views.py",
                                "constraints/{level}.shift_views.sdc", "constraints/{level}.shift.sdc"],
        "outputs": ["handoff/{level}.lef", "handoff/{level}_slow.lib", "handoff/{level}_fast.lib",
                    "handoff/{level}_typical.lib", "handoff/{level}_latency_slow.tcl", "handoff/merged/{level}.lef",
                    "handoff/merged/{level}_slow.lib", "handoff/merged/{level}_fast.lib",
                    "handoff/merged/{level}_typical.lib"],
    },
}

# The top's floorplan and grid read the partition's early views, written from its clock-tree database, so that
# the landing checks reach the top's floorplan without routing the partition. Placement and every later stage read
# the hand-off views of the routed partition. On the early views the top's hold repair left the partition's
# record outputs 15 ps of margin that the routed partition, whose core clock arrives earlier, took back: sign-off
# read +0.7 ps and flat timing -3.0 ps at FF into u_queue1.in_time_q (top-route-8). Both are merged over the
# two modes.
LATE = {"place", "cts", "route", "eco", "final", "gds", "handoff"}

# The database that the final stage starts from. At the top, the shift-mode hold ECO (5_eco.odb, routed clean
# in top-eco-1) mends the chain hops that the repair before routing leaves: in top-route-6 and top-route-7 one
# SI pin of the classifier's previous_time kept -10.4 ps and -9.0 ps, where the resizer inserted nothing.
ROUTED = {"vtie_channel": "5_route.odb", "vtie_top": "5_eco.odb"}


def channel_views(stage):
    return "build/vtie_channel/" + ("handoff" if stage in LATE else "views") + "/merged"


def expand(items, level, build):
    rtl = json.loads((ROOT / DESIGNS[level]).read_text())["files"]
    expanded = []
    for item in items:
        expanded += rtl if item == "{rtl}" else [item.format(level=level, build=build, routed=ROUTED[level])]
    return expanded


def digest(paths, extra):
    sha = hashlib.sha256()
    for path in paths:
        sha.update(path.encode())
        full = ROOT / path
        if not full.exists():
            raise SystemExit(f"stage: missing input {path}")
        sha.update(full.read_bytes())
    sha.update(extra.encode())
    return sha.hexdigest()


# Stages that run more scripts on the first one's database
FOLLOWED = {"cts": ["flow/hold.tcl", "flow/shift_hold.tcl"],
            "route": ["flow/hold.tcl", "flow/shift_hold.tcl", "flow/hold_pad.tcl", "flow/detail.tcl"],
            "final": ["flow/setup_swap.tcl", "flow/hold_swap.tcl", "flow/final.tcl"],
            "eco": ["flow/eco.tcl"]}

# The routed database is extracted, then mended for shift-mode hold and slew
ECO_SESSIONS = [{"ECO_INPUT": "5_route.odb"}, {"ECO_INPUT": "5_route.odb"}]


# The corner that a session loads alone: setup repair after the tree and after global routing, and the setup
# swaps of the final stage, at the slow corner, since two corners put false cfg_clk misses into the top, and the top's shift-mode hold repair at the
# fast corner, where its hold is tightest
def alone(level, stage, index):
    if stage in ("cts", "route") and index == 0 or stage == "final" and index == 1:
        return "slow"
    if stage in ("cts", "route") and index == 2 and level == "vtie_top":
        return "fast"
    return None


def openroad(script):
    return ["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS, str(ROOT / script)]


def command(level, stage, build):
    if stage == "synth":
        work = ROOT / build / "orfs"
        shutil.rmtree(work, ignore_errors=True)
        return ["make", "-f", f"{FLOW_HOME}/Makefile",
                f"DESIGN_CONFIG={ROOT}/flow/orfs/{level}.mk", f"PROJECT_ROOT={ROOT}",
                f"DONT_USE_CELLS={DONT_USE}", f"NUM_CORES={THREADS}", "synth"]
    if stage == "gds":
        return ["bash", str(ROOT / "flow/gds.sh")]
    script = {"handoff": "flow/views.tcl", "eco": "flow/extract.tcl", "final": "flow/shift_swap.tcl"}.get(stage, f"flow/{stage}.tcl")
    if not (ROOT / script).exists():
        script = f"flow/{level}/{stage}.tcl"
    return openroad(script)


# Run a stage only when the content of its inputs changed since its last successful run
def main():
    if len(sys.argv) != 3 or sys.argv[2] not in STAGES:
        raise SystemExit(f"usage: stage.py LEVEL {'|'.join(STAGES)}")
    level, stage = sys.argv[1], sys.argv[2]
    global THREADS
    THREADS = THREADS or LEVEL_THREADS[level]
    build = f"build/{level}"
    spec = STAGES[stage]
    inputs = expand(spec["inputs"], level, build)
    views = channel_views(stage)
    # The top's synthesis takes the partition as a black box with the timing view of its clock-tree database
    if level == "vtie_top" and stage == "synth":
        inputs += ["build/vtie_channel/views/vtie_channel.lef", "build/vtie_channel/views/vtie_channel_slow.lib"]
    if level == "vtie_top" and stage != "synth":
        inputs += [f"{views}/vtie_channel.lef", f"{views}/vtie_channel_slow.lib", f"{views}/vtie_channel_fast.lib"]
        if stage == "gds":
            inputs += ["build/vtie_channel/6_final.gds"]
        if stage == "cts":
            inputs += [f"{views}/vtie_channel_latency_slow.tcl"]
    outputs = [ROOT / build / out for out in expand(spec["outputs"], level, build)]
    cmd = command(level, stage, build)
    stamp = ROOT / build / f"{stage}.sha256"
    scripts = [cmd[-1].replace(f"{ROOT}/", "")] + FOLLOWED.get(stage, [])
    corners = [alone(level, stage, index) for index in range(len(scripts))]
    key = digest(inputs, " ".join(cmd[:1] + cmd[2:]) + DONT_USE + "".join(f" {corner} alone" for corner in corners if corner))
    if stamp.exists() and stamp.read_text().strip() == key and all(p.exists() for p in outputs):
        print(f"stage: {level} {stage} is up to date")
        return
    (ROOT / build / "logs").mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    env = dict(os.environ, LEVEL=level, STAGE=stage, BUILD_DIR=str(ROOT / build), ROUTED_DB=ROUTED[level],
               PROJECT_ROOT=str(ROOT), CHANNEL_VIEWS=str(ROOT / views),
               FLOW_HOME=FLOW_HOME, TMPDIR="/tmp")
    log = ROOT / build / "logs" / f"{stage}.log"
    print(f"stage: {level} {stage} running, log in {log.relative_to(ROOT)}", flush=True)
    start = time.time()
    # Timing views are written one corner a session, so that no view takes another corner's delays
    def session(index):
        extra = ECO_SESSIONS[index] if stage == "eco" else {}
        corner = alone(level, stage, index)
        return dict(env, **extra, **({"VIEW_CORNER": corner} if corner else {}))
    runs = [(cmd, dict(env, VIEW_CORNER=corner)) for corner in ("slow", "fast", "typical")] \
        if stage in ("views", "handoff") else [(cmd, session(0))]
    # Views are written in shift mode as well, and merged into one view a corner
    if stage in ("views", "handoff"):
        runs += [(openroad("flow/shift_views.tcl"), dict(env, VIEW_CORNER=corner)) for corner in ("slow", "fast", "typical")]
        runs += [(["python3", str(ROOT / "flow/merge_views.py"), str(ROOT / build / stage), level], env)]
    runs += [(openroad(script), session(index + 1)) for index, script in enumerate(FOLLOWED.get(stage, []))]
    with open(log, "w") as handle:
        for run_cmd, run_env in runs:
            result = subprocess.run(run_cmd, cwd=ROOT, env=run_env, stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                break
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-30:]
        print("\n".join(tail))
        raise SystemExit(f"stage: {level} {stage} failed after {minutes:.1f} min")
    if stage == "synth":
        results = ROOT / build / "orfs/results/asap7" / level / "base"
        shutil.copy(results / "1_2_yosys.v", ROOT / build / "1_synth.v")
        reports = ROOT / build / "orfs/reports/asap7" / level / "base"
        shutil.copy(reports / "synth_stat.txt", ROOT / build / "synth_stat.txt")
    # A constraint that matches nothing is an error, not a warning, once the scan flops are in
    lines = log.read_text().splitlines() if stage != "synth" else []
    unmatched = [line for line in lines if UNMATCHED.search(line)]
    if unmatched:
        print("\n".join(unmatched[:20]))
        raise SystemExit(f"stage: {level} {stage}: {len(unmatched)} constraints match nothing")
    missing = [str(p) for p in outputs if not p.exists()]
    if missing:
        raise SystemExit(f"stage: {level} {stage} left no {' '.join(missing)}")
    stamp.write_text(key + "\n")
    print(f"stage: {level} {stage} done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
