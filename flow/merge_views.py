#!/usr/bin/env python3
"""Mode-merged timing views"""

import re
import shutil
import sys
from pathlib import Path

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$', re.M)
TIMING = "      timing() {\n"


# Return the end of the group whose opening brace ends the line at start
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"merge_views: unbalanced group at offset {start}")


def pins(text):
    found = {}
    for match in PIN.finditer(text):
        found[match.group(1)] = (match.start(), group_end(text, match.start()))
    if not found:
        raise SystemExit("merge_views: no pin groups found")
    return found


def arcs(body, condition):
    groups = []
    end = 0
    start = body.find(TIMING)
    while start >= 0:
        end = group_end(body, start)
        group = body[start:end]
        if "when :" in group:
            raise SystemExit("merge_views: an arc already has a condition")
        groups.append(group.replace(TIMING, f'{TIMING}        when : "{condition}";\n', 1) + "\n")
        start = body.find(TIMING, end)
    if groups and body[end:].strip() != "}":
        raise SystemExit("merge_views: a pin has attributes after its arcs")
    return groups


def merge(functional, shift, name):
    shift_pins = pins(shift)
    merged = []
    position = 0
    for pin, (start, end) in pins(functional).items():
        if pin not in shift_pins:
            raise SystemExit(f"merge_views: pin {pin} is missing from the shift-mode view")
        body = functional[start:end]
        shift_body = shift[slice(*shift_pins.pop(pin))]
        own = arcs(body, "!scan_mode")
        other = arcs(shift_body, "scan_mode")
        header = body[:body.find(TIMING)] if own else body[:body.rindex("    }")]
        if "clock : true;" in shift_body and "clock : true;" not in header:
            header = header.replace("      direction : input;\n", "      direction : input;\n      clock : true;\n", 1)
        merged.append(functional[position:start] + header + "".join(own + other) + "    }")
        position = end
    if shift_pins:
        raise SystemExit(f"merge_views: pins {' '.join(shift_pins)} are missing from the functional view")
    text = "".join(merged) + functional[position:]
    return re.sub(r"^library \([^)]*\)", f"library ({name})", text, count=1, flags=re.M)


# Merge each corner's functional and shift-mode views, with each arc conditioned on scan_mode
def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: merge_views.py VIEW_DIR LEVEL")
    folder, level = Path(sys.argv[1]), sys.argv[2]
    merged = folder / "merged"
    merged.mkdir(exist_ok=True)
    shutil.copy(folder / f"{level}.lef", merged / f"{level}.lef")
    for latency in sorted(folder.glob(f"{level}_latency_*.tcl")):
        shutil.copy(latency, merged / latency.name)
    for corner in ("slow", "fast", "typical"):
        functional = (folder / f"{level}_{corner}.lib").read_text()
        shift = (folder / f"{level}_{corner}_shift.lib").read_text()
        text = merge(functional, shift, f"{level}_{corner}_merged")
        (merged / f"{level}_{corner}.lib").write_text(text)
        print(f"merge_views: {level} {corner}: {text.count('when : ')} arcs conditioned on scan_mode")


if __name__ == "__main__":
    main()
