import sys

import klayout.db as db

# A copy of a layout's TopMetal2 with the southern strap widened from 4 to 6 um along 100 um,
# which leaves 4 um to the strap of the other net beside it.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
layer = layout.find_layer(134, 0)
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
south = min(metal.each(), key=lambda polygon: polygon.bbox().bottom).bbox()
step = int(round(1.0 / layout.dbu))
top.shapes(layer).insert(db.Box(south.left + 20 * step, south.top, south.left + 120 * step, south.top + 2 * step))
layout.write(target)
