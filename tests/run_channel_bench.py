#!/usr/bin/env python3
"""Channel partition bench at LANE_FIFO_DEPTH 16 and 48"""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ["channel_plus", "channel_minus"]
SOURCES = ["tb/vtie_channel_tb.sv", "tb/vtie_tb_lane_driver.sv"]
PERIOD_NS = 0.8889


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/bench/vtie_channel_tb", help="Verilator output folder")
    parser.add_argument("cases", nargs="*", default=CASES, help="cases in tests/cases (default: both skews)")
    arguments = parser.parse_args()

    # build the bench with the partition RTL and the macro models
    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    sources = SOURCES + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    sources += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "--top-module", "vtie_channel_tb", "-Mdir", str(build), "-j", "8"] + sources
    print("building", build, flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        print("0 passed, 1 failed")
        return 1

    # run each case from the repository root
    passed = 0
    failed = 0
    for case in arguments.cases:
        run = subprocess.run([str(build / "Vvtie_channel_tb"), f"+test={case}", f"+period_ns={PERIOD_NS}"],
                             cwd=ROOT, capture_output=True, text=True, timeout=120)
        lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
        verdict = lines[-1] if lines else "no output"
        for line in lines:
            if line.startswith(("ERROR", "depth")):
                print(f"  {case}: {line}")
        if verdict == "BENCH PASS":
            passed += 1
        else:
            failed += 1
        print(f"{case}: {verdict}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
