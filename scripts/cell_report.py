"""SLVT share and utilization across levels"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
SLVT_LIMIT = 0.28
UTILIZATION_TARGET = {"vtie_channel": 0.58, "vtie_top": 0.53}
# The outlines are sized so that utilization after routing lies within two points below each target
UTILIZATION_FLOOR = {"vtie_channel": 0.56, "vtie_top": 0.51}
COPIES = 4


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=str(ROOT / "build/signoff/vtie_top/layout/final.odb"))
    parser.add_argument("--channel", default=str(ROOT / "build/signoff/vtie_channel/layout/final.odb"))
    parser.add_argument("--stages", metavar="BUILD",
                        help="also count each level's cells by kind and by the stage that added them, from BUILD/LEVEL")
    return parser.parse_args()


def load(path, level):
    if not Path(path).is_file():
        raise SystemExit(f"cell_report: missing {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"cell_report: cannot read {path}")
    block = db.getChip().getBlock()
    if block.getName() != level:
        raise SystemExit(f"cell_report: {path} holds {block.getName()}, not {level}")
    print(f"cell_report: {level} from {path}", flush=True)
    return block


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def survey(block):
    """Logic cells, SLVT cells, standard-cell area with taps, macro areas by master, and the core area in um2."""
    dbu = block.getDbUnitsPerMicron()
    figures = {"logic": 0, "slvt": 0, "cell_area": 0.0, "macros": {}, "masters": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            figures["macros"].setdefault(name, []).append(area_um2(master, dbu))
            continue
        if not master.isCore():
            raise SystemExit(f"cell_report: {inst.getName()} is a {master.getType()}, neither a standard cell nor a macro")

        # Count only cells with a signal pin as logic, which leaves out taps, fillers and decaps
        if any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            figures["logic"] += 1
            figures["slvt"] += name.endswith("_SL")

        # Leave the spacers (fillers and decaps) out of the placed area
        if master.getType() != "CORE_SPACER":
            figures["cell_area"] += area_um2(master, dbu)
    core = block.getCoreArea()
    figures["core_area"] = core.dx() * core.dy() / dbu / dbu
    if not figures["logic"] or not figures["core_area"]:
        raise SystemExit(f"cell_report: no cells or no core area in {block.getName()}")
    return figures


# Stage databases of one level, in flow order, each with the column it heads
STAGES = [("synth", "1_synth.v"), ("floorplan", "2_floorplan.odb"), ("pdn", "3_pdn.odb"), ("place", "4_place.odb"),
          ("cts", "5_cts.odb"), ("route", "5_grt.odb"), ("fill", "5_route.odb"), ("final", "6_final.odb")]

# Cell kinds, first by master, then by the instance names that the flow gives
MASTER_KINDS = [(r"^FILLER", "fillers"), (r"^DECAP", "decaps"), (r"^TAPCELL", "taps"), (r"^TIE(HI|LO)", "ties"),
                (r"^SDFH", "scan flops"), (r"^ICG", "clock gates"), (r"^DLL", "lock-up latches")]
NAME_KINDS = [
    (r"^(hold\d+|scan_hold_\d+|cfg_phase_hold_\d+|hold_isolation_\d+|hold_pad_\d+|port_hold_\d+)$", "hold"),
    (r"^clkload\d+$", "clock dummy loads"),
    (r"^(clkbuf_.*|.*_clock\d*|.*_repeater_\d+|.*_clk_scan_tap\d+)$", "clock buffers"),
    (r"^(delaybuf_.*|.*_delay_\d+(_\d+)?|.*_skew\d*)$", "clock delay cells"),
    (r"^place\d+$", "placement buffers"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^((load_slew|wire|max_cap|fanout)\d+|u_channel\d_scan_(mode|en)_buffer\d*)$", "slew and load buffers"),
    (r"^(rebuffer\d+|split\d*|clone\d+)$", "setup repair cells"),
    (r"^scan_out_buffer_\d+$", "scan-out buffers"),
]
KIND_ORDER = ["logic", "synthesis buffers", "scan flops", "clock gates", "ties", "macros", "taps",
              "lock-up latches", "scan-out buffers", "placement buffers", "port buffers", "slew and load buffers",
              "setup repair cells", "clock buffers", "clock delay cells", "clock dummy loads",
              "hold buffers, functional", "hold buffers, shift", "fillers", "decaps"]
PHYSICAL = {"taps", "fillers", "decaps", "macros"}
OWN_MASTER = re.compile(r"^(?!TAPCELL|FILLER|DECAP).*_ASAP7_75t_(L|R|SL)$")
SCAN_PINS = re.compile(r"^(SI|scan_in\[\d+\])$")


def plain(name):
    return name.replace("\\", "")


def synth_instances(path):
    if not Path(path).is_file():
        raise SystemExit(f"cell_report: missing {path}")
    names = {}
    for line in open(path):
        match = re.match(r"\s+([A-Za-z]\w*)\s+(\\\S+|[\w\[\]$.]+)\s*\($", line)
        if match:
            names[plain(match.group(2))] = match.group(1)
    if not names:
        raise SystemExit(f"cell_report: no instances read from {path}")
    print(f"cell_report: {len(names)} instances in {path}", flush=True)
    return names


def stage_instances(path, level):
    block = load(path, level)
    names = {plain(inst.getName()): inst.getMaster().getName() for inst in block.getInsts()}
    odb.dbDatabase.destroy(block.getDb())
    return names


def scan_only(inst):
    """Whether every load behind a hold buffer, through further buffers, is a scan input."""
    loads = []
    pending = [inst]
    while pending:
        for iterm in pending.pop().getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            loads += [f"port {bterm.getName()}" for bterm in iterm.getNet().getBTerms()]
            for load in iterm.getNet().getITerms():
                if not load.isInputSignal():
                    continue
                master = load.getInst().getMaster()
                if re.match(r"^(BUF|HB)", master.getName()):
                    pending.append(load.getInst())
                elif master.getName().startswith("DLL") and load.getMTerm().getName() == "D":
                    loads.append("SI")
                else:
                    loads.append(load.getMTerm().getName())
    return bool(loads) and all(SCAN_PINS.match(pin) or pin.startswith("port scan_out") for pin in loads)


def kind_of(inst, name, master, added):
    if master.isBlock():
        return "macros"
    for pattern, kind in MASTER_KINDS:
        if re.match(pattern, master.getName()):
            return kind
    if added == "synth":
        return "synthesis buffers" if re.match(r"^BUF", master.getName()) else "logic"
    leaf = name.rsplit(".", 1)[-1]
    for pattern, kind in NAME_KINDS:
        if re.match(pattern, leaf):
            if kind == "hold":
                return "hold buffers, shift" if scan_only(inst) else "hold buffers, functional"
            return kind
    return None


def stage_report(build, level):
    """Cells of the final database by kind and by the stage whose database first holds them."""
    folder = Path(build) / level
    missing = [str(folder / file) for _, file in STAGES if not (folder / file).is_file()]
    if missing:
        raise SystemExit(f"cell_report: missing {' '.join(missing)}")
    stages = [(column, synth_instances(folder / file) if file.endswith(".v") else stage_instances(str(folder / file), level))
              for column, file in STAGES]

    # Stage that added each name, and the names each stage removed and the masters it changed
    added = {}
    removed = Counter()
    changed = Counter()
    held = Counter()
    previous = {}
    for column, names in stages:
        held[column] = sum(1 for master in names.values() if OWN_MASTER.match(master))
        for name in names:
            added.setdefault(name, column)
        removed[column] = sum(1 for name in previous if name not in names)
        changed[column] = sum(1 for name, master in names.items() if name in previous and previous[name] != master)
        previous = names

    # Classify the cells of the final database, which gives hold buffers their loads
    block = load(str(folder / "6_final.odb"), level)
    table = {}
    unknown = []
    for inst in block.getInsts():
        name = plain(inst.getName())
        kind = kind_of(inst, name, inst.getMaster(), added[name])
        if kind is None:
            unknown.append(f"{name} ({inst.getMaster().getName()}, {added[name]})")
            continue
        table.setdefault(kind, Counter())[added[name]] += 1
    odb.dbDatabase.destroy(block.getDb())
    if unknown:
        raise SystemExit(f"cell_report: {len(unknown)} cells of {level} added after synthesis are of no known kind, "
                         f"such as {', '.join(unknown[:5])}")

    # Report cells by kind and stage
    columns = [column for column, _ in STAGES]
    print(f"\nCells of {level} by kind and stage")
    print(f"{'kind':<26}" + "".join(f"{column:>10}" for column in columns) + f"{'total':>10}")
    own = Counter()
    for kind in KIND_ORDER + sorted(set(table) - set(KIND_ORDER)):
        counts = table.get(kind)
        if not counts:
            continue
        print(f"{kind:<26}" + "".join(f"{counts[column]:>10}" for column in columns) + f"{sum(counts.values()):>10}")
        if kind not in PHYSICAL:
            own.update(counts)
    print(f"{'own cells in final':<26}" + "".join(f"{own[column]:>10}" for column in columns) + f"{sum(own.values()):>10}")
    print(f"{'own cells in database':<26}" + "".join(f"{held[column]:>10}" for column in columns))
    print(f"{'removed':<26}" + "".join(f"{removed[column]:>10}" for column in columns))
    print(f"{'master changed':<26}" + "".join(f"{changed[column]:>10}" for column in columns))
    return table


def main():
    options = arguments()
    channel = survey(load(options.channel, "vtie_channel"))
    top = survey(load(options.top, "vtie_top"))
    failures = []

    # Report the SLVT share of each level and of the whole block
    partitions = top["macros"].get("vtie_channel", [])
    if len(partitions) != COPIES:
        raise SystemExit(f"cell_report: the top places {len(partitions)} partitions, not {COPIES}")
    print(f"\n{'SLVT share':<28}{'cells':>9}{'SLVT':>8}{'share':>8}")
    for name, logic, slvt in (("vtie_channel (one copy)", channel["logic"], channel["slvt"]),
                              ("vtie_top own cells", top["logic"], top["slvt"]),
                              ("block, top + 4 x partition", top["logic"] + COPIES * channel["logic"],
                               top["slvt"] + COPIES * channel["slvt"])):
        print(f"{name:<28}{logic:>9}{slvt:>8}{slvt / logic:>8.1%}")
    share = (top["slvt"] + COPIES * channel["slvt"]) / (top["logic"] + COPIES * channel["logic"])
    if share > SLVT_LIMIT:
        failures.append(f"SLVT share {share:.1%} over {SLVT_LIMIT:.0%}")

    # Report utilization, with the SRAMs and the partition outlines counted as placed area at the top
    sram_area = sum(sum(areas) for name, areas in top["macros"].items() if name != "vtie_channel")
    outline_area = sum(partitions)
    channel_share = channel["cell_area"] / channel["core_area"]
    top_share = (top["cell_area"] + sram_area + outline_area) / top["core_area"]
    print(f"\n{'Utilization':<28}{'placed um2':>12}{'core um2':>11}{'share':>8}{'target':>8}")
    print(f"{'vtie_channel':<28}{channel['cell_area']:>12.0f}{channel['core_area']:>11.0f}{channel_share:>8.1%}"
          f"{UTILIZATION_TARGET['vtie_channel']:>8.0%}")
    print(f"{'vtie_top':<28}{top['cell_area'] + sram_area + outline_area:>12.0f}{top['core_area']:>11.0f}{top_share:>8.1%}"
          f"{UTILIZATION_TARGET['vtie_top']:>8.0%}")
    print(f"  top cells {top['cell_area']:.0f} um2, SRAMs {sram_area:.0f} um2, partition outlines {outline_area:.0f} um2")
    for level, share in (("vtie_channel", channel_share), ("vtie_top", top_share)):
        if not UTILIZATION_FLOOR[level] <= share <= UTILIZATION_TARGET[level]:
            failures.append(f"{level} utilization {share:.1%} outside {UTILIZATION_FLOOR[level]:.0%} to "
                            f"{UTILIZATION_TARGET[level]:.0%}")

    # Count cells by kind and by the stage that added them
    if options.stages:
        for level in ("vtie_channel", "vtie_top"):
            stage_report(options.stages, level)

    print()
    for text in failures:
        print(f"FAIL  {text}")
    print(f"cell_report: {len(failures)} failed" if failures else "cell_report: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
