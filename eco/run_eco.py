#!/usr/bin/env python3
"""Functional ECO of the routed partition"""

import hashlib
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
COPY = ROOT / "build/eco"
BUILD = COPY / "build/vtie_channel"
START = ROOT / "build/vtie_channel"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
THREADS = os.environ.get("FLOW_THREADS", "6")

# Everything that the patch reads, by content
INPUTS = [START / "1_synth.v", START / "6_final.odb", BUILD / "1_synth.v", ROOT / "eco/run_eco.py",
          ROOT / "eco/patch_netlist.py", ROOT / "eco/expected_changes.txt", ROOT / "eco/channel_eco.tcl",
          ROOT / "eco/channel_repair.tcl", ROOT / "eco/eco_procs.tcl"]
INPUTS += [COPY / name for name in ("flow/load.tcl", "flow/settings.tcl", "flow/extract.tcl", "flow/eco.tcl",
                                    "flow/final.tcl", "constraints/vtie_channel.func.sdc",
                                    "constraints/vtie_channel.shift.sdc")]
OUTPUTS = ["6_final.odb", "6_final.def", "6_final.v", "6_final.spef"]


def digest():
    sha = hashlib.sha256()
    for path in INPUTS:
        if not path.exists():
            raise SystemExit(f"eco: missing input {path.relative_to(ROOT)}")
        sha.update(str(path.relative_to(ROOT)).encode())
        sha.update(path.read_bytes())
    sha.update(THREADS.encode())
    return sha.hexdigest()


def openroad(script, log, **extra):
    env = {name: value for name, value in os.environ.items() if name != "VIEW_CORNER"}
    env.update(LEVEL="vtie_channel", BUILD_DIR=str(BUILD), PROJECT_ROOT=str(COPY),
               ECO_DIR=str(ROOT / "eco"), FLOW_HOME=FLOW_HOME, TMPDIR="/tmp", **extra)
    print(f"eco: openroad {script.relative_to(ROOT)}, log in {log.relative_to(ROOT)}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS, str(script)],
                                cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(log.read_text().splitlines()[-30:]))
        raise SystemExit(f"eco: {script.name} failed")


def main():
    key = digest()
    stamp = BUILD / "eco.sha256"
    if stamp.exists() and stamp.read_text().strip() == key and all((BUILD / name).exists() for name in OUTPUTS):
        print("eco: vtie_channel patch is up to date")
        return 0
    stamp.unlink(missing_ok=True)
    (BUILD / "logs").mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Find the changed endpoints and write the edits
    edits = BUILD / "eco_edits.tcl"
    result = subprocess.run([sys.executable, str(ROOT / "eco/patch_netlist.py"), str(START / "1_synth.v"),
                             str(BUILD / "1_synth.v"), "--expected", str(ROOT / "eco/expected_changes.txt"),
                             "--tcl", str(edits), "--flow-home", FLOW_HOME], cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit("eco: the resynthesized netlist changes more than the patch may")

    # Patch, place and route on the routed partition, then repair the new logic on its extracted wires
    openroad(ROOT / "eco/channel_eco.tcl", BUILD / "logs/patch.log", START_DB=str(START / "6_final.odb"),
             EDITS=str(edits))
    openroad(COPY / "flow/extract.tcl", BUILD / "logs/extract_patch.log", ECO_INPUT="5_patch.odb")
    openroad(ROOT / "eco/channel_repair.tcl", BUILD / "logs/repair.log")

    # Extract, mend shift-mode hold on the scan loads, and write the final views, as the frozen flow does. The
    # mend runs first at the slow and fast corners together, then once at FF and once at TT alone: sign-off times
    # each corner in a session of its own, and the port budgets' reference register is chosen per session.
    # flow/eco.tcl reads logs/eco.log for the router's messages, so each pass writes there and is kept after.
    database = "5_route.odb"
    for tag, corner in (("both", None), ("fast", "fast"), ("typical", "typical")):
        corner_env = {"VIEW_CORNER": corner} if corner else {}
        openroad(COPY / "flow/extract.tcl", BUILD / f"logs/extract_{tag}.log", ECO_INPUT=database)
        openroad(COPY / "flow/eco.tcl", BUILD / "logs/eco.log", ECO_INPUT=database, **corner_env)
        shutil.copyfile(BUILD / "logs/eco.log", BUILD / f"logs/eco_{tag}.log")
        database = "5_eco.odb"
    (BUILD / "hold_swaps.txt").write_text("")
    openroad(COPY / "flow/final.tcl", BUILD / "logs/final.log", ROUTED_DB="5_eco.odb")

    stamp.write_text(key + "\n")
    print(f"eco: vtie_channel patch done in {(time.time() - start) / 60:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
