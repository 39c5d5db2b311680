"""Floorplan picture of the routed top"""

import argparse
import re
from collections import Counter
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay
import odb

ROOT = Path(__file__).resolve().parent.parent

# Colours of the RTL units, the clock tree and the pin groups
UNITS = [("u_queue", "edge queues (u_queue0-3)", "#1f77b4"), ("u_merge", "merge (u_merge)", "#d62728"),
         ("u_classifier", "burst classifier (u_classifier)", "#2ca02c"), ("u_measure", "measurement (u_measure)", "#ff7f0e"),
         ("u_burst_table", "burst tables (u_burst_table)", "#9467bd"), ("u_result_port", "result port (u_result_port)", "#e377c2"),
         ("u_regs", "registers and AXI4-Lite (u_regs)", "#17becf"), ("u_clock_reset", "clocks and resets (u_clock_reset)", "#8c564b"),
         ("clock", "clock tree and clock gates", "#7f7f7f"), ("other", "port and partition buffers", "#bcbd22")]
PINS = [(r"^ch\d_lane", "lane data and clocks", "#000000"), (r"^res_|^trigger$|^irq$", "result stream, trigger, irq", "#800000"),
        (r"^axi_", "AXI4-Lite", "#000080"), (r"^(core_clk|cfg_clk_out|rst_n)$", "core_clk, cfg_clk_out, rst_n", "#ff00ff"),
        (r"^scan_", "scan", "#006400")]
CLOCK_NAME = re.compile(r"^(clkbuf_.*|clkload\d+|.*_clock\d*|.*_repeater_\d+|delaybuf_.*|.*_delay_\d+(_\d+)?)$")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=str(ROOT / "build/vtie_top/6_final.odb"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", default=str(ROOT / "runs/vtie_top_floorplan.png"))
    parser.add_argument("--width", type=int, default=900)
    return parser.parse_args()


def output_owners(rtl):
    """Top-level wires and the unit whose output port drives each, from the top's port connections."""
    outputs = {}
    for path in Path(rtl).glob("*.sv"):
        text = path.read_text()
        for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            outputs[module.group(1)] = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", module.group(2)))
    top = (Path(rtl) / "vtie_top.sv").read_text()
    owners = {}
    for instance in re.finditer(r"^\s*(vtie_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", top, re.S | re.M):
        module, name, connections = instance.groups()
        for port, signal in re.findall(r"\.(\w+)\s*\(\s*(\w+)", connections):
            if port in outputs.get(module, ()):
                owners[signal] = re.sub(r"\d+$", "", name) if name.startswith("u_queue") else name
    if not owners:
        raise SystemExit("floorplan_picture: no unit outputs found in the top's RTL")
    return owners


def unit_of(name, master, owners):
    if CLOCK_NAME.match(name.rsplit(".", 1)[-1]) or master.startswith("ICG"):
        return "clock"
    if "." in name:
        prefix = name.split(".", 1)[0]
        return re.sub(r"\d+$", "", prefix) if prefix.startswith("u_queue") else prefix
    if master.startswith(("SDFH", "DLL")):
        return owners.get(re.split(r"[\[.]", name)[0], "other")
    return None


def label_cells(block, owners):
    """Units of the standard cells, from their names, then from the cells that they drive or that drive them."""
    cells = {}
    labels = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or re.match(r"^(FILLER|DECAP|TAPCELL)", master.getName()):
            continue
        name = inst.getName().replace("\\", "")
        cells[inst.getId()] = inst
        unit = unit_of(name, master.getName(), owners)
        if unit:
            labels[inst.getId()] = unit

    # Give each unnamed cell the commonest unit among its loads, then among its drivers
    for side in ("loads", "drivers"):
        for _ in range(60):
            updates = {}
            for key, inst in cells.items():
                if key in labels:
                    continue
                votes = Counter()
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if net is None or net.getSigType() in ("POWER", "GROUND"):
                        continue
                    wanted = iterm.isOutputSignal() if side == "loads" else iterm.isInputSignal()
                    if not wanted:
                        continue
                    for other in net.getITerms():
                        if other.getInst().getId() in labels and other.getInst().getId() != key:
                            votes[labels[other.getInst().getId()]] += 1
                if votes:
                    updates[key] = votes.most_common(1)[0][0]
            if not updates:
                break
            labels.update(updates)
    left = len(cells) - len(labels)
    for key in cells:
        labels.setdefault(key, "other")
    return cells, labels, left


def main():
    options = arguments()
    db = odb.dbDatabase.create()
    if odb.read_db(db, options.odb) is None:
        raise SystemExit(f"floorplan_picture: cannot read {options.odb}")
    block = db.getChip().getBlock()
    print(f"floorplan_picture: {block.getName()} from {options.odb}", flush=True)
    cells, labels, left = label_cells(block, output_owners(options.rtl))
    counts = Counter(labels.values())
    print(f"floorplan_picture: {len(cells)} standard cells, {left} of no unit: "
          + ", ".join(f"{unit} {count}" for unit, count in counts.most_common()), flush=True)

    # Draw every cell as its outline on its unit's layer, in the database's units
    layout = kdb.Layout()
    layout.dbu = 1.0 / block.getDbUnitsPerMicron()
    top = layout.create_cell(block.getName())
    layers = {}
    for index, (unit, _, _) in enumerate(UNITS):
        layers[unit] = layout.layer(kdb.LayerInfo(10 + index, 0))
    for key, inst in cells.items():
        box = inst.getBBox()
        top.shapes(layers[labels[key]]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Draw the partitions and SRAMs with their names
    die = block.getDieArea()
    macro_layer = layout.layer(kdb.LayerInfo(1, 0))
    text_layer = layout.layer(kdb.LayerInfo(2, 0))
    micron = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        top.shapes(macro_layer).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        name = inst.getName().replace("\\", "")
        master = inst.getMaster().getName()
        if master.startswith("fakeregfile"):
            label = "Q" + re.sub(r"\D", "", name.split(".")[0])
        elif master.startswith("fakeram"):
            label = "T" + re.sub(r"\D", "", name.split(".")[1])
        else:
            label = name
        text = kdb.Text(label, kdb.Trans(kdb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)))
        text.halign = kdb.HAlign.HAlignCenter
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    # Mark each pin just outside its edge of the die, enlarged so that a group reads as a band
    pin_layers = {}
    for index, (_, _, _) in enumerate(PINS):
        pin_layers[index] = layout.layer(kdb.LayerInfo(40 + index, 0))
    half = int(0.6 * micron)
    depth = int(5 * micron)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = next((index for index, (pattern, _, _) in enumerate(PINS) if re.match(pattern, bterm.getName())), None)
        if group is None:
            raise SystemExit(f"floorplan_picture: pin {bterm.getName()} is in no group")
        found, x, y = bterm.getFirstPinLocation()
        if not found:
            raise SystemExit(f"floorplan_picture: pin {bterm.getName()} is not placed")
        edge = min((y - die.yMin(), "south"), (die.yMax() - y, "north"), (x - die.xMin(), "west"), (die.xMax() - x, "east"))[1]
        mark = {"south": kdb.Box(x - half, die.yMin() - depth, x + half, die.yMin()),
                "north": kdb.Box(x - half, die.yMax(), x + half, die.yMax() + depth),
                "west": kdb.Box(die.xMin() - depth, y - half, die.xMin(), y + half),
                "east": kdb.Box(die.xMax(), y - half, die.xMax() + depth, y + half)}[edge]
        top.shapes(pin_layers[group]).insert(mark)
    outline_layer = layout.layer(kdb.LayerInfo(3, 0))
    top.shapes(outline_layer).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

    # Lay out the legend below the die, in two columns of swatches with their names
    entries = [(layers[unit], text, colour) for unit, text, colour in UNITS] \
        + [(pin_layers[index], "pins: " + text, colour) for index, (_, text, colour) in enumerate(PINS)] \
        + [(macro_layer, "partitions, SRAMs (Q queue, T table)", "#e8e8e8")]
    row = int(7 * micron)
    columns = 3
    per_column = (len(entries) + columns - 1) // columns
    width = die.xMax() - die.xMin()
    for index, (layer, text, _) in enumerate(entries):
        x = die.xMin() + (index // per_column) * width // columns
        y = die.yMin() - int(12 * micron) - (index % per_column) * row
        top.shapes(layer).insert(kdb.Box(x, y - int(2.5 * micron), x + int(5 * micron), y + int(2.5 * micron)))
        label = kdb.Text(text, kdb.Trans(kdb.Point(x + int(7 * micron), y)))
        label.valign = kdb.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    bottom = die.yMin() - int(12 * micron) - per_column * row

    # Render with one solid colour a layer. A layer later in the list is drawn over the earlier ones.
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(outline_layer, "#ffffff", "#000000", 1), (macro_layer, "#e8e8e8", "#404040", 0)] \
        + [(layers[unit], colour, colour, 0) for unit, _, colour in UNITS] \
        + [(pin_layers[index], colour, colour, 0) for index, (_, _, colour) in enumerate(PINS)] \
        + [(text_layer, "#000000", "#000000", 0)]
    for layer, fill, frame, pattern in styles:
        info = layout.get_info(layer)
        node = klay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    box = kdb.DBox(die.xMin() * layout.dbu - 7, bottom * layout.dbu, die.xMax() * layout.dbu + 7, die.yMax() * layout.dbu + 7)
    height = int(options.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(options.out, options.width, height)
    print(f"floorplan_picture: wrote {options.out}, {options.width} x {height} px")


if __name__ == "__main__":
    main()
