# Layout cells of a GDS

import sys

import klayout.db as db

if len(sys.argv) != 2:
    print("gds_cells: FAIL: name one GDS file")
    sys.exit(1)
print(f"gds_cells: reading {sys.argv[1]}", flush=True)
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1:
    print(f"gds_cells: FAIL: {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
print(f"gds_cells: top cell {top.name}, outline {top.dbbox()}")

# Count the shapes of every cell that the top places
placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + 1
empty = 0
for name in sorted(placed):
    cell = layout.cell(name)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    children = sum(1 for _ in cell.each_inst())
    if shapes == 0 and children == 0:
        empty += 1
        print(f"gds_cells: {name}: {placed[name]} placed, no layout")
print(f"gds_cells: {len(placed)} cells placed in {top.name}, {empty} of them without layout")
