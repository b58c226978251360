import sys

import klayout.db as db

POLY = (66, 20)
DIFF = (65, 20)
CELL_PREFIX = "sky130_fd_sc_hd__"
GROWTH = 0.05


def placed_shape(top, layer):
    shapes = top.begin_shapes_rec(layer)
    while not shapes.cell().name.startswith(CELL_PREFIX):
        shapes.next()
    return shapes.cell().name, shapes.shape().polygon.transformed(shapes.trans())


source_path, poly_path, diff_path = sys.argv[1:]

# a poly shape of a placed cell, enlarged by a wider copy in the top cell
layout = db.Layout()
layout.read(source_path)
top = layout.cell("ric")
poly = layout.layer(*POLY)
name, polygon = placed_shape(top, poly)
polygon = polygon.sized(round(GROWTH / layout.dbu))
top.shapes(poly).insert(polygon)
layout.write(poly_path)
center = polygon.bbox().center().to_dtype(layout.dbu)
print("poly %d/%d: a shape of %s enlarged by %g um at %s um" % (POLY + (name, GROWTH, center)))

# a diff shape enlarged in a cell that is placed once
layout = db.Layout()
layout.read(source_path)
top = layout.cell("ric")
diff = layout.layer(*DIFF)
placed = {}
for instance in top.each_inst():
    placed[instance.cell_index] = placed.get(instance.cell_index, 0) + instance.size()
once = [layout.cell(index) for index, count in sorted(placed.items()) if count == 1]
cell = next(cell for cell in once if cell.name.startswith(CELL_PREFIX) and not cell.shapes(diff).is_empty())
shape = next(iter(cell.shapes(diff).each()))
shape.polygon = shape.polygon.sized(round(GROWTH / layout.dbu))
layout.write(diff_path)
print("diff %d/%d: a shape of %s enlarged by %g um" % (DIFF + (cell.name, GROWTH)))
