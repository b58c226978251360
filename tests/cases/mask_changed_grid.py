import sys

import klayout.db as db

MET5 = (72, 20)
VIA4 = (71, 44)
GROWTH = 0.05


source_path, met5_path, via4_path = sys.argv[1:]

# a met5 strap of the top cell, widened
layout = db.Layout()
layout.read(source_path)
top = layout.cell("ric")
met5 = layout.layer(*MET5)
shape = next(iter(top.shapes(met5).each()))
shape.polygon = shape.polygon.sized(round(GROWTH / layout.dbu))
layout.write(met5_path)
center = shape.polygon.bbox().center().to_dtype(layout.dbu)
print("met5 %d/%d: a strap of the top cell widened by %g um at %s um" % (MET5 + (GROWTH, center)))

# a via4 cut of a grid via, enlarged by a wider copy in the top cell
layout = db.Layout()
layout.read(source_path)
top = layout.cell("ric")
via4 = layout.layer(*VIA4)
shapes = top.begin_shapes_rec(via4)
name, polygon = shapes.cell().name, shapes.shape().polygon.transformed(shapes.trans())
# An open recursive iterator leaves the layout under construction, so it goes before the edit.
del shapes
polygon = polygon.sized(round(GROWTH / layout.dbu))
top.shapes(via4).insert(polygon)
layout.write(via4_path)
center = polygon.bbox().center().to_dtype(layout.dbu)
print("via4 %d/%d: a cut of %s enlarged by %g um at %s um" % (VIA4 + (name, GROWTH, center)))
