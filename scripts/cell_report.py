"""SLVT share and utilization across levels"""

import argparse
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
SLVT_LIMIT = 0.28
UTILIZATION_TARGET = {"vtie_channel": 0.58, "vtie_top": 0.53}
COPIES = 4


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=str(ROOT / "build/signoff/vtie_top/layout/final.odb"))
    parser.add_argument("--channel", default=str(ROOT / "build/signoff/vtie_channel/layout/final.odb"))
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

    print()
    for text in failures:
        print(f"FAIL  {text}")
    print(f"cell_report: {len(failures)} failed" if failures else "cell_report: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
