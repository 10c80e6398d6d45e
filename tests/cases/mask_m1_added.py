import sys

import klayout.db as kdb

# A copy of a level's GDS with one M1 rectangle added in the top cell, away from every pin.
layout = kdb.Layout()
layout.read(sys.argv[1])
cell = layout.cell(sys.argv[3])
index = layout.layer(19, 0)
box = cell.bbox()
x = box.left + box.width() // 2
y = box.bottom + box.height() // 3
cell.shapes(index).insert(kdb.Box(x, y, x + 72, y + 72))
layout.write(sys.argv[2])
print(f"mask case: M1 box at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um added to {sys.argv[2]}")
