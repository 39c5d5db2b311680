#!/usr/bin/env python3
"""Flat timing, clock trees and Gray buses across levels"""

import argparse
import os
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
RUNS = ["slow-func", "fast-func", "slow-shift", "fast-shift"]

INSERTION_LIMIT_PS = {"core_clk": 590.0, "cfg_clk": 710.0, "scan_clk": None}
INSERTION_LIMIT_PS.update({f"ch{c}_lane{l}_clk": 590.0 for c in range(4) for l in range(2)})
SKEW_LIMIT_PS = 100.0
FORWARDED_LIMIT_PS = 30.0
GRAY_DELAY_LIMIT_PS = 600.0
GRAY_SKEW_LIMIT_PS = 120.0
GRAY_BITS = 7
DOMAINS = {"func": sorted(set(INSERTION_LIMIT_PS) - {"scan_clk"}), "shift": ["scan_clk"]}
GRAY_BUSES = [f"u_channel{c}/u_lane{l}_buffer.{side}_pointer" for c in range(4) for l in range(2) for side in ("write", "read")]

# Read each result line's fields after its kind with these types
RESULT_FIELDS = {
    "parasitics": (str, str),
    "crossings": (int,),
    "constraint": (int, str),
    "slack": (str, float, float, int),
    "clock": (str, int, float, float, float),
    "forwarded": (str, float, int, float),
    "gray_bit": (str, int, str, float, float),
    "gray_bus": (str, int),
    "end": (),
}

failures = []


def fail(text):
    failures.append(text)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", help="default build/signoff/vtie_top/layout/final.v")
    parser.add_argument("--channel-netlist", help="default build/signoff/vtie_channel/layout/final.v")
    parser.add_argument("--top-spef", help="{corner} becomes SS or FF; default build/signoff/vtie_top/parasitics/{corner}.spef")
    parser.add_argument("--channel-spef", help="default build/signoff/vtie_channel/parasitics/{corner}.spef")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics, before routing")
    parser.add_argument("--runs", nargs="+", choices=RUNS, default=RUNS)
    parser.add_argument("--checks", nargs="+", choices=["timing", "clocks", "gray"], default=["timing", "clocks", "gray"])
    parser.add_argument("--out", help="default build/flat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    return parser.parse_args()


def located(given, default):
    """A path given on the command line counts from the working folder, a default from the project root."""
    return Path(given).resolve() if given else ROOT / default


class Session:
    def __init__(self, run, options):
        self.run = run
        self.corner, self.mode = run.split("-")
        self.output = located(options.out, "build/flat") / f"{self.mode}_{self.corner}"
        self.results = []
        self.strange = []
        self.code = None
        self.seconds = 0.0
        self.timed_out = False
        tag = CORNER_TAGS[self.corner]
        reports = []
        if "clocks" in options.checks:
            reports.append(str(SCRIPTS / "clock_report.tcl"))
        if "gray" in options.checks and self.mode == "func":
            reports.append(str(SCRIPTS / "gray_report.tcl"))
        self.inputs = {
            "FLAT_TOP_NETLIST": located(options.top_netlist, "build/signoff/vtie_top/layout/final.v"),
            "FLAT_CHANNEL_NETLIST": located(options.channel_netlist, "build/signoff/vtie_channel/layout/final.v"),
            "FLAT_TOP_SPEF": located(options.top_spef, "build/signoff/vtie_top/parasitics/{corner}.spef"),
            "FLAT_CHANNEL_SPEF": located(options.channel_spef, "build/signoff/vtie_channel/parasitics/{corner}.spef"),
        }
        for key in ("FLAT_TOP_SPEF", "FLAT_CHANNEL_SPEF"):
            self.inputs[key] = "none" if options.no_spef else Path(str(self.inputs[key]).format(corner=tag))
        self.environment = dict(os.environ, FLAT_CORNER=self.corner, FLAT_MODE=self.mode, FLAT_OUTPUT=str(self.output),
                                FLAT_REPORTS=" ".join(reports), **{key: str(value) for key, value in self.inputs.items()})
        self.environment.setdefault("FLOW_HOME", "/opt/orfs/flow")

    def missing(self):
        return [str(path) for path in self.inputs.values() if path != "none" and not Path(path).is_file()]

    def execute(self, timeout):
        self.output.mkdir(parents=True, exist_ok=True)
        log = self.output / "sta.log"
        started = time.monotonic()
        print(f"{self.run}: started, log in {log}", flush=True)
        with open(log, "w") as handle:
            process = subprocess.Popen(["sta", "-no_splash", "-exit", str(SCRIPTS / "flat_timing.tcl")], cwd=ROOT,
                                       env=self.environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            timer = threading.Timer(timeout, self.stop, [process])
            timer.start()
            for line in process.stdout:
                handle.write(line)
                self.take(line.rstrip("\n"))
            self.code = process.wait()
            timer.cancel()
        self.seconds = time.monotonic() - started
        print(f"{self.run}: finished in {self.seconds:.0f} s, exit code {self.code}", flush=True)

    def stop(self, process):
        self.timed_out = True
        process.kill()

    def take(self, line):
        if line.startswith("flat: "):
            print(f"{self.run}: {line[6:]}", flush=True)
            return
        if not line.startswith("result\t"):
            self.strange.append(line)
            return
        kind, *fields = line.split("\t")[1:]
        types = RESULT_FIELDS.get(kind)
        if types is None or len(types) != len(fields):
            self.strange.append(line)
            return
        try:
            self.results.append((kind, [kind_type(field) for kind_type, field in zip(types, fields)]))
        except ValueError:
            self.strange.append(line)

    def rows(self, kind):
        return [fields for found, fields in self.results if found == kind]


def judge_session(session, options):
    name = session.run
    if session.timed_out:
        fail(f"{name}: sta timed out after {options.timeout} s")
    elif session.code != 0:
        fail(f"{name}: sta exit code {session.code}")
    for line in session.strange:
        if "not found" in line:
            fail(f"{name}: constraint or parasitic name matches nothing: {line}")
        else:
            fail(f"{name}: unparsed line: {line}")
    if not session.rows("end"):
        fail(f"{name}: the session stopped before its last report")


def timing_table(sessions, options):
    print("\nFlat timing (ps); unannotated counts loaded nets with no parasitics and with only some")
    print(f"{'run':<12}{'check':<7}{'WNS':>9}{'TNS':>11}{'failing':>9}{'constraint issues':>19}{'unannotated':>13}{'time':>7}")
    for session in sessions:
        slack = session.rows("slack")
        constraints = session.rows("constraint")
        parasitics = session.rows("parasitics")
        issues = sum(count for count, _ in constraints) + sum(count for count, in session.rows("crossings"))
        loaded = "/".join(parasitics[0]) if parasitics else "-"
        if slack:
            check, worst, total, failing = slack[0]
            print(f"{session.run:<12}{check:<7}{worst:>9.1f}{total:>11.1f}{failing:>9}{issues:>19}{loaded:>13}{session.seconds:>6.0f}s")
        else:
            print(f"{session.run:<12}{'-':<7}{'-':>9}{'-':>11}{'-':>9}{issues:>19}{loaded:>13}{session.seconds:>6.0f}s")
        if "timing" not in options.checks:
            continue
        if not slack:
            fail(f"{session.run}: no slack reported")
        elif worst < 0 or failing:
            fail(f"{session.run}: {check} WNS {worst:.1f} ps, TNS {total:.1f} ps, {failing} failing endpoints "
                 f"(paths in {session.output})")
        for count, message in constraints:
            fail(f"{session.run}: {message} ({count}, listed in {session.output / 'constraints.txt'})")
        if not parasitics:
            fail(f"{session.run}: no parasitic annotation reported")
        elif parasitics[0] != ["none", "none"] and parasitics[0] != ["0", "0"]:
            fail(f"{session.run}: {parasitics[0][0]} loaded nets have no parasitics and {parasitics[0][1]} only some "
                 f"(listed in {session.output / 'unannotated.txt'})")
        for count, in session.rows("crossings"):
            if count:
                fail(f"{session.run}: {count} paths between a lane clock and core_clk have no bound")


def clock_table(sessions):
    print("\nClock insertion from the block's ports to every flop, late arrivals (ps)")
    print(f"{'domain':<16}{'run':<12}{'flops':>7}{'min':>9}{'mean':>9}{'max':>9}{'skew':>8}{'cap':>7}  status")
    for session in sessions:
        clocks = {row[0]: row[1:] for row in session.rows("clock")}
        for domain in DOMAINS[session.mode]:
            if domain not in clocks:
                fail(f"{session.run}: no flop is clocked by {domain}")
        for domain, (count, low, mean, high) in sorted(clocks.items()):
            cap = INSERTION_LIMIT_PS.get(domain)
            skew = high - low
            problems = []
            if domain not in DOMAINS[session.mode]:
                problems.append(f"unexpected clock {domain} at {count} flops")
            if cap is not None and high > cap:
                problems.append(f"insertion {high:.1f} ps over {cap:.0f}")
            if skew > SKEW_LIMIT_PS:
                problems.append(f"skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f}")
            cap_text = f"{cap:.0f}" if cap is not None else "-"
            print(f"{domain:<16}{session.run:<12}{count:>7}{low:>9.1f}{mean:>9.1f}{high:>9.1f}{skew:>8.1f}{cap_text:>7}  "
                  f"{'FAIL' if problems else 'pass'}")
            for problem in problems:
                fail(f"clock {domain} at {session.run}: {problem}")

    print("\ncfg_clk_out against the mean cfg_clk arrival at the AXI4-Lite registers (ps)")
    print(f"{'run':<12}{'port':>9}{'registers':>11}{'mean':>9}{'offset':>9}{'limit':>7}  status")
    for session in sessions:
        if session.mode != "func":
            continue
        forwarded = session.rows("forwarded")
        if not forwarded:
            fail(f"{session.run}: no cfg_clk_out arrival reported")
            continue
        _, port, count, mean = forwarded[0]
        offset = port - mean
        good = abs(offset) <= FORWARDED_LIMIT_PS
        print(f"{session.run:<12}{port:>9.1f}{count:>11}{mean:>9.1f}{offset:>9.1f}{FORWARDED_LIMIT_PS:>7.0f}  {'pass' if good else 'FAIL'}")
        if not good:
            fail(f"cfg_clk_out at {session.run}: {offset:+.1f} ps from the mean cfg_clk arrival at the AXI4-Lite registers")


def gray_table(sessions):
    print("\nGray pointer buses into their first synchronizer stage (ps)")
    print("delay: launching flop clock pin to D, as set_max_delay -ignore_clock_latency counts it")
    print("skew: spread of the arrivals at D, launch clock latency included")
    print(f"{'bus':<42}{'run':<11}{'bits':>5}{'delay':>8}{'skew':>7}  status")
    for session in sessions:
        if session.mode != "func":
            continue
        counts = {bus: bits for bus, bits in session.rows("gray_bus")}
        for bus in GRAY_BUSES:
            bits = [row for row in session.rows("gray_bit") if row[0] == bus]
            if bus not in counts:
                fail(f"Gray bus {bus} at {session.run}: not reported")
                continue
            problems = []
            if counts[bus] != GRAY_BITS or len(bits) != GRAY_BITS or sorted(row[1] for row in bits) != list(range(GRAY_BITS)):
                problems.append(f"{counts[bus]} bits, not {GRAY_BITS}")
            delay = max((row[3] for row in bits), default=0.0)
            skew = max((row[4] for row in bits), default=0.0) - min((row[4] for row in bits), default=0.0)
            if delay > GRAY_DELAY_LIMIT_PS:
                problems.append(f"delay {delay:.1f} ps over {GRAY_DELAY_LIMIT_PS:.0f}")
            if skew > GRAY_SKEW_LIMIT_PS:
                problems.append(f"skew {skew:.1f} ps over {GRAY_SKEW_LIMIT_PS:.0f}")
            print(f"{bus:<42}{session.run:<11}{len(bits):>5}{delay:>8.1f}{skew:>7.1f}  {'FAIL' if problems else 'pass'}")
            for problem in problems:
                fail(f"Gray bus {bus} at {session.run}: {problem}")


def main():
    options = arguments()
    if shutil.which("sta") is None:
        raise SystemExit("flat_timing: sta is not on the PATH")
    sessions = [Session(run, options) for run in options.runs]
    missing = sorted({path for session in sessions for path in session.missing()})
    if missing:
        raise SystemExit("flat_timing: missing " + ", ".join(missing))
    print(f"flat_timing: {len(sessions)} sessions, {options.jobs} at a time, checks {' '.join(options.checks)}", flush=True)

    # Run the sessions, a few at a time
    pending = list(sessions)
    lock = threading.Lock()

    def worker():
        while True:
            with lock:
                if not pending:
                    return
                session = pending.pop(0)
            session.execute(options.timeout)

    workers = [threading.Thread(target=worker) for _ in range(max(1, options.jobs))]
    for thread in workers:
        thread.start()
    for thread in workers:
        thread.join()

    for session in sessions:
        judge_session(session, options)
    timing_table(sessions, options)
    if "clocks" in options.checks:
        clock_table(sessions)
    if "gray" in options.checks:
        gray_table(sessions)

    print()
    for text in failures:
        print(f"FAIL  {text}")
    print(f"flat_timing: {len(failures)} failed" if failures else "flat_timing: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
