import os
import re
import sys

import klayout.db as db

BUILD_DIR = os.environ.get("BUILD_DIR", "build/ric")
HANDOFF_DIR = os.path.join(BUILD_DIR, "handoff")
GDS_FILE = os.environ.get("HANDOFF_GDS", os.path.join(HANDOFF_DIR, "ric.gds"))
SRAMS = {"sky130_sram_2kbyte_1rw1r_32x512_8": 6, "sky130_sram_1kbyte_1rw1r_32x256_8": 1}
# sky130 drawing layers of the pin labels, with the label datatype
LABEL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
LABEL_DATATYPE = 5

failures = 0


def verdict(name, ok, detail):
    global failures
    print("%s gds %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


# abstract and layout database
with open(os.path.join(HANDOFF_DIR, "ric.lef")) as source:
    lef = source.read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
if not size:
    sys.exit("FAIL gds outline: ric.lef has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.M | re.S):
    layer = re.search(r"LAYER (\w+) ;", match.group(2))
    pins[match.group(1)] = layer.group(1) if layer else None
with open(os.path.join(BUILD_DIR, "final.def")) as source:
    components = re.search(r"^COMPONENTS (\d+) ;", source.read(), re.M)
if not pins or not components:
    sys.exit("FAIL gds inputs: no pins in ric.lef or no COMPONENTS in final.def")

layout = db.Layout()
layout.read(GDS_FILE)
tops = [cell.name for cell in layout.top_cells()]
verdict("top cell", tops == ["ric"], "top cells %s" % ", ".join(tops))
top = layout.cell("ric")
if top is None:
    sys.exit("FAIL gds: no cell ric in %s" % GDS_FILE)

# outline
box = top.dbbox()
outline = (box.left, box.bottom, box.right, box.top)
verdict("outline", all(abs(a - b) < 0.0005 for a, b in zip(outline, (0.0, 0.0, width, height))),
        "shapes span (%.3f %.3f) (%.3f %.3f), abstract 0 0 %.2f %.2f" % (outline + (width, height)))

# instances
counts = {}
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if not name.startswith("VIA"):
        counts[name] = counts.get(name, 0) + 1
placed = sum(counts.values())
verdict("instances", placed == int(components.group(1)),
        "%d placed cells and macros, %s in the final DEF" % (placed, components.group(1)))
macros = {name: counts.get(name, 0) for name in SRAMS}
verdict("macros", macros == SRAMS, ", ".join("%s %d" % item for item in sorted(macros.items())))

# pin labels
labels = {}
for name, number in LABEL_LAYERS.items():
    index = layout.find_layer(number, LABEL_DATATYPE)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text_string, set()).add(name)
missing = sorted(name for name in pins if name not in labels)
wrong = sorted(name for name, layer in pins.items() if name in labels and layer not in labels[name])
extra = sorted(name for name in labels if name not in pins)
verdict("labels", not missing and not wrong and not extra,
        "%d of %d pins labelled on their layer, missing %s, other layer %s, extra %s" % (
            len(pins) - len(missing) - len(wrong), len(pins),
            " ".join(missing[:8]) or "none", " ".join(wrong[:8]) or "none", " ".join(extra[:8]) or "none"))

sys.exit(1 if failures else 0)
