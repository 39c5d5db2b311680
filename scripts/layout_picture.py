"""Layout picture

Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs=A.lef,B.lef -rd out=FILE.png [-rd width=900]
       [-rd layers=OUTLINE,M6,M7]   only layers whose names start with one of these
"""

import pya

width = int(globals().get("width", 900))
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = [name for name in globals().get("layers", "").split(",") if name]
if shown:
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = any(node.source.startswith(name) or node.name.startswith(name) for name in shown)
        layer.next()
view.zoom_fit()
print(f"layout_picture: writing {out}")
box = view.active_cellview().cell.bbox()
view.zoom_box(pya.DBox(box) * view.active_cellview().layout().dbu)
view.save_image(out, width, int(width * box.height() / max(box.width(), 1)))
