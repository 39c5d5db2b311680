"""Floorplan and scan check

Usage: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE [--unstitched]
"""

import re
import sys

import odb

PARTITION_UTILIZATION = 0.58
TOP_UTILIZATION = 0.53
CHANNEL_LIMIT_UM = 12.0
QUEUE_ROWS_UM = (6.0, 8.0)
SUPPLY_LAYER = {"vtie_channel": "M5", "vtie_top": "M9"}
TOP_SIGNAL_LAYER = {"vtie_channel": 5, "vtie_top": 7}
CHAINS = {"vtie_channel": 4, "vtie_top": 8}
MACROS = {"fakeregfile_128x64", "fakeram_256x128", "vtie_channel"}

failures = []


def check(condition, text):
    print(f"{'pass' if condition else 'FAIL'}  {text}", flush=True)
    if not condition:
        failures.append(text)


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--unstitched"]):
        raise SystemExit(__doc__)
    level, path = sys.argv[1], sys.argv[2]
    stitched = "--unstitched" not in sys.argv
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"check_floorplan: {level} from {path}, die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")
    if block.getName() != level:
        raise SystemExit(f"check_floorplan: the database holds {block.getName()}, not {level}")

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().getName() in MACROS]
    cells = [inst for inst in insts if inst.getMaster().getName() not in MACROS]
    if stitched:
        check(all(inst.isPlaced() for inst in insts), f"every one of {len(insts)} instances is placed")
    else:
        check(all(inst.isPlaced() for inst in macros), f"every one of {len(macros)} macros is placed")

    # Utilization by the specification's definition
    core_area = core.dx() * core.dy()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    if level == "vtie_channel":
        share = cell_area / core_area
        check(share <= PARTITION_UTILIZATION, f"standard-cell utilization {share:.1%} (target {PARTITION_UTILIZATION:.0%})")
    else:
        macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
        share = (cell_area + macro_area) / core_area
        check(share <= TOP_UTILIZATION, f"top utilization {share:.1%} with SRAMs and partition outlines (target {TOP_UTILIZATION:.0%})")
        ratio = die.dx() / die.dy()
        check(abs(ratio - 2.0) < 0.01, f"die aspect {ratio:.3f} (2:1)")
        check_top_macros(block, macros, cells, dbu)

    # Supply pins on the level's top supply layer, signal pins within its routing layers and on the planned edges
    high = []
    for bterm in block.getBTerms():
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            check(layers == {SUPPLY_LAYER[level]}, f"supply pin {bterm.getName()} on {sorted(layers)}")
        elif any(int(layer[1:]) > TOP_SIGNAL_LAYER[level] for layer in layers):
            high.append(bterm.getName())
    check(not high, f"signal pins on M{TOP_SIGNAL_LAYER[level]} or below{': ' + ' '.join(high[:5]) if high else ''}")
    check_pin_sides(level, block, macros, die, dbu)
    if stitched:
        check_chains(level, block)
    else:
        print("note  scan chains are stitched after placement and are not checked here")

    print(f"check_floorplan: {len(failures)} failed")
    if failures:
        sys.exit(1)


def edge_of(bterm, die):
    box = bterm.getBBox()
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "other"


def check_pin_sides(level, block, macros, die, dbu):
    lane = re.compile(r"^(ch(\d)_)?lane\d_")
    partitions = {inst.getName()[-1]: inst for inst in macros if inst.getMaster().getName() == "vtie_channel"}
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = lane.match(bterm.getName())
        side = edge_of(bterm, die)
        if not match:
            if side != "north":
                wrong.append(f"{bterm.getName()} ({side})")
            continue
        if side != "south":
            wrong.append(f"{bterm.getName()} ({side})")
        elif match.group(2) is not None:
            box = partitions[match.group(2)].getBBox()
            centre = (bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2
            if not box.xMin() <= centre <= box.xMax():
                wrong.append(f"{bterm.getName()} (not under u_channel{match.group(2)})")
    check(not wrong, f"lane pins on the south edge under their partition, all others north{': ' + ', '.join(wrong[:8]) if wrong else ''}")


def check_top_macros(block, macros, cells, dbu):
    core = block.getCoreArea()
    by_master = {}
    for inst in sorted(macros, key=lambda inst: inst.getName()):
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    partitions = by_master.get("vtie_channel", [])
    queues = by_master.get("fakeregfile_128x64", [])
    tables = by_master.get("fakeram_256x128", [])
    check(len(partitions) == 4 and len(queues) == 4 and len(tables) == 2, "four partitions, four queue SRAMs, two burst tables")
    if len(partitions) != 4 or len(queues) != 4 or len(tables) != 2:
        return

    # Partitions in channel order along the south edge, plain channels between them
    check(all(inst.getBBox().yMin() == core.yMin() for inst in partitions), "partitions stand on the south edge of the core")
    lefts = [inst.getBBox().xMin() for inst in partitions]
    check(lefts == sorted(lefts), "partitions in channel order from west to east")
    gaps = [(b.getBBox().xMin() - a.getBBox().xMax()) / dbu for a, b in zip(partitions, partitions[1:])]
    check(all(0 < gap <= CHANNEL_LIMIT_UM for gap in gaps), f"channels of {', '.join(f'{gap:.2f}' for gap in gaps)} um (at most {CHANNEL_LIMIT_UM})")
    inside = [cell.getName() for cell in cells for a, b in zip(partitions, partitions[1:])
              if a.getBBox().xMax() < cell.getBBox().xMax() and cell.getBBox().xMin() < b.getBBox().xMin()
              and cell.getBBox().yMin() < a.getBBox().yMax()]
    check(not inside, f"channels between partitions hold no cells{': ' + ' '.join(inside[:5]) if inside else ''}")

    # Queues: Q0 over Q1 mirrored west of the merge, Q2 over Q3 east of it, pin edges facing each other
    orient = {inst.getName(): str(inst.getOrient()) for inst in queues + tables}
    q0, q1, q2, q3 = queues
    check([orient[q.getName()] for q in queues] == ["MY", "MY", "R0", "R0"], f"queue orientations {[orient[q.getName()] for q in queues]}")
    check(q0.getBBox().yMin() > q1.getBBox().yMin() and q2.getBBox().yMin() > q3.getBBox().yMin(), "Q0 over Q1 and Q2 over Q3")
    check(q0.getBBox().xMax() < q2.getBBox().xMin(), "Q0 and Q1 west of Q2 and Q3")
    span = (q2.getBBox().xMin() - q0.getBBox().xMax()) / dbu
    check(span >= 2 * QUEUE_ROWS_UM[0], f"{span:.1f} um of rows between the queue pin edges")

    # Burst tables at the ends of the north edge, pin edges facing the centre
    west, east = sorted(tables, key=lambda inst: inst.getBBox().xMin())
    check(orient[west.getName()] == "MY" and orient[east.getName()] == "R0", f"burst table orientations {orient[west.getName()]} and {orient[east.getName()]}")
    # The floorplan lowers each table by less than one M4 pitch (0.048 um) to put its pins on track
    drops = [(core.yMax() - table.getBBox().yMax()) / dbu for table in (west, east)]
    check(all(0 <= drop < 0.048 for drop in drops), f"burst tables within one M4 pitch of the north edge ({drops[0]:.3f} and {drops[1]:.3f} um below)")


def driver_of(net):
    """The scan flop or port behind a net, through buffers, inverters and lock-up latches."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            return None
        inst = outputs[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            return inst
        if master == "vtie_channel":
            return inst, outputs[0].getMTerm().getName()
        if not master.startswith(("BUF", "INV", "HB", "DLL")):
            return None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK"]
        net = inputs[0].getNet()
    return None


def check_chains(level, block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    seen = set()
    segments = []
    for index in range(CHAINS[level]):
        end = block.findBTerm(f"scan_out[{index}]")
        if end is None or block.findBTerm(f"scan_in[{index}]") is None:
            check(False, f"scan ports of chain {index}")
            continue

        # Walk back from the output to the input, through partition chains on the way
        length = 0
        last = None
        passed = []
        source = driver_of(end.getNet())
        while source is not None and not isinstance(source, str) and length <= len(scan_flops):
            if isinstance(source, tuple):
                partition, pin = source
                passed.append(f"{partition.getName()}:{pin}")
                segments.append(passed[-1])
                source = driver_of(partition.findITerm(pin.replace("scan_out", "scan_in")).getNet())
                continue
            if last is None:
                last = source
            seen.add(source.getName())
            length += 1
            source = driver_of(source.findITerm("SI").getNet())
        ended = source == f"scan_in[{index}]" and length > 0
        closing = last is not None and re.search(r"sync.*stage_q\[0\]", last.getName())
        through = f", through {' '.join(reversed(passed))}" if passed else ""
        check(ended and not closing, f"chain {index}: {length} flops from scan_in[{index}] to scan_out[{index}]{through}")
    check(len(seen) == len(scan_flops), f"{len(seen)} of {len(scan_flops)} scan flops are on a chain")

    # Every partition chain is joined into exactly one chain of the top
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "vtie_channel"]
    expected = sorted(f"{inst.getName()}:scan_out[{bit}]" for inst in partitions for bit in range(CHAINS["vtie_channel"]))
    check(sorted(segments) == expected, f"{len(segments)} of {len(expected)} partition chains joined into the top's chains")


if __name__ == "__main__":
    main()
