import sys

import klayout.db as db

# a copy of the hand-off GDS without the label of irq
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("ric")
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(db.Shapes.STexts)):
        if shape.text_string == "irq":
            top.shapes(index).erase(shape)
layout.write(sys.argv[2])
