import sys

import klayout.db as db

# a top whose four block instances point at a block cell without shapes
top_path, block_path = sys.argv[1:3]

block = db.Layout()
block.dbu = 0.001
part = block.create_cell("cmap_part")
part.shapes(block.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
block.write(block_path)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cmap_top")
empty = layout.create_cell("cmap_part")
for x in range(4):
    top.insert(db.CellInstArray(empty.cell_index(), db.Trans(x * 2000, 0)))
layout.write(top_path)
