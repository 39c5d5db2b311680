# Deliberate test bug: move every logic cell of a level to its SLVT twin

import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/vtie_channel/layout/final.odb"
db = odb.dbDatabase.create()
if odb.read_db(db, path) is None:
    sys.exit(f"cell_slvt_swap: cannot read {path}")
block = db.getChip().getBlock()

# Swap each cell whose master has a twin ending in _SL
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not name.endswith(("_R", "_L")):
        continue
    twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"cell_slvt_swap: {swapped} cells of {block.getName()} now SLVT")
if not swapped:
    sys.exit("cell_slvt_swap: no cell swapped")
odb.write_db(db, path)
