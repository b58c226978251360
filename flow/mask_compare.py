import argparse
import os
import re
import sys

import klayout.db as db

TOP_CELL = "ric"
LAYER_PROPERTIES = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.tech", "klayout", "tech",
                                "sky130A.lyp")
METAL_LEVELS = {"mcon", "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4"}
METAL_PURPOSES = {"drawing", "pin", "label"}


def layer_names():
    with open(LAYER_PROPERTIES) as source:
        text = source.read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        name = re.search(r"<name>([\w.]+)", block)
        if source and name:
            names[int(source.group(1)), int(source.group(2))] = name.group(1)
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, "%s cannot be read (%s)" % (path, str(error).split("\n")[0])
    tops = [cell.name for cell in layout.top_cells()]
    if not tops:
        return None, "%s has no top cell" % path
    if tops != [TOP_CELL]:
        return None, "%s has top cells %s, not %s" % (path, ", ".join(tops), TOP_CELL)
    return layout, None


def shape_counts(layout):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[info.layer, info.datatype] = db.Region(layout.top_cell().begin_shapes_rec(index)).count()
    return counts


def placements(layout):
    keys = {}
    for instance in layout.top_cell().each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = 0
        keys[layout.cell(instance.cell_index).name, array] = instance.cell_inst
    return keys


def changed_cell(layout, keys, other_keys, differing):
    cell = layout.create_cell("mask_compare_changed")
    for key, array in keys.items():
        if key not in other_keys or key[0] in differing:
            cell.insert(array)
    return cell


def finish(lines, verdict, report_path):
    lines.append(verdict)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict.startswith("PASS") else 1)


parser = argparse.ArgumentParser()
parser.add_argument("old_path")
parser.add_argument("new_path")
parser.add_argument("report_path")
parser.add_argument("--all-layers", metavar="FROZEN", dest="frozen",
                    help="list every layer and fail only on these comma-separated layers, as met5,via4")
arguments = parser.parse_args()
old_path, new_path, report_path = arguments.old_path, arguments.new_path, arguments.report_path
all_layers = arguments.frozen is not None
if all_layers:
    lines = ["Mask change report, all layers", "old GDS: %s" % old_path, "new GDS: %s" % new_path]
    frozen = [level for level in arguments.frozen.split(",") if level]
    lines += ["layers that must not change: %s" % (" ".join(frozen) or "none"), ""]
else:
    lines = ["Mask change report", "old GDS: %s" % old_path, "new GDS: %s" % new_path, ""]
names = layer_names()
if not names:
    finish(lines, "FAIL mask changes: no layer names in %s" % LAYER_PROPERTIES, report_path)

# A frozen layer is a whole level such as met5, with all its purposes, or one purpose such as
# met5.pin. A name the layer properties do not know would never match, so it fails the report.
if all_layers:
    known = set(names.values()) | {name.split(".")[0] for name in names.values()}
    unknown = [level for level in frozen if level not in known]
    if not frozen:
        finish(lines, "FAIL mask changes: no layer given that must not change", report_path)
    if unknown:
        finish(lines, "FAIL mask changes: unknown layers %s in %s" % (", ".join(unknown), LAYER_PROPERTIES),
               report_path)

old, error = read(old_path)
if error:
    finish(lines, "FAIL mask changes: %s" % error, report_path)
new, error = read(new_path)
if error:
    finish(lines, "FAIL mask changes: %s" % error, report_path)
if old.dbu != new.dbu:
    finish(lines, "FAIL mask changes: database units differ (%g and %g um)" % (old.dbu, new.dbu), report_path)
old_top, new_top = old.top_cell(), new.top_cell()

# Shapes are counted before the changed placements get a cell of their own, since the count of a
# cell's shapes takes in its placements in every top cell of the layout.
old_counts, new_counts = shape_counts(old), shape_counts(new)

# placed cells
# A placement found in both GDS with the same cell, and a top-level shape found in both, add the
# same geometry C to both masks. With A = C + A' and B = C + B' the XOR is (A' - B) + (B' - A), so
# only the shapes that touch A' or B' are read.
old_cells = {old.cell(index).name: old.cell(index) for index in old_top.each_child_cell()}
new_cells = {new.cell(index).name: new.cell(index) for index in new_top.each_child_cell()}
differing = {name for name in old_cells.keys() & new_cells.keys()
             if not db.LayoutDiff().compare(old_cells[name], new_cells[name], db.LayoutDiff.Silent)}
old_keys, new_keys = placements(old), placements(new)
old_changed = changed_cell(old, old_keys, new_keys, differing)
new_changed = changed_cell(new, new_keys, old_keys, differing)

# layers
rows, unchanged, base, listing, held = [], [], [], [], []
for layer, datatype in sorted(old_counts.keys() | new_counts.keys()):
    old_index, new_index = old.layer(layer, datatype), new.layer(layer, datatype)
    old_shapes, new_shapes = db.Region(old_top.shapes(old_index)), db.Region(new_top.shapes(new_index))
    removed = db.Region(old_changed.begin_shapes_rec(old_index)) + old_shapes.not_in(new_shapes)
    added = db.Region(new_changed.begin_shapes_rec(new_index)) + new_shapes.not_in(old_shapes)
    difference = db.Region()
    if not removed.is_empty():
        difference += removed - db.Region(db.RecursiveShapeIterator(new, new_top, new_index, removed, False))
    if not added.is_empty():
        difference += added - db.Region(db.RecursiveShapeIterator(old, old_top, old_index, added, False))
    count = difference.merged().count()

    name = names.get((layer, datatype), "unnamed")
    pair = "%d/%d" % (layer, datatype)
    metal = name.split(".")[0] in METAL_LEVELS and name.split(".")[-1] in METAL_PURPOSES
    if all_layers:
        locked = name in frozen or name.split(".")[0] in frozen
        if count and locked:
            held.append("%s %s" % (name, pair))
        listing.append((name, pair, old_counts.get((layer, datatype), 0), new_counts.get((layer, datatype), 0),
                        count, "frozen" if locked else "metal" if metal else "base", "differs" if count else "same"))
        continue
    if not count:
        unchanged.append(pair)
        continue
    if not metal:
        base.append("%s %s" % (name, pair))
    rows.append((name, pair, old_counts.get((layer, datatype), 0), new_counts.get((layer, datatype), 0),
                 count, "metal" if metal else "base"))

# report
old_only = ["%d/%d" % pair for pair in sorted(old_counts.keys() - new_counts.keys())]
new_only = ["%d/%d" % pair for pair in sorted(new_counts.keys() - old_counts.keys())]
if all_layers:
    row_format = "%-22s %-14s %12s %12s %10s  %-6s  %s"
    lines.append(row_format % ("layer", "layer/datatype", "old shapes", "new shapes", "differing", "class", "mask"))
    lines += [row_format % row for row in listing]
    differ = [row for row in listing if row[4]]
    lines.append("")
    lines.append("only in the old GDS: %s" % (" ".join(old_only) or "none"))
    lines.append("only in the new GDS: %s" % (" ".join(new_only) or "none"))
    lines.append("differing, %d of %d layers: %s" % (len(differ), len(listing),
                                                     ", ".join("%s %s" % row[:2] for row in differ) or "none"))
    if len(held) == 1:
        finish(lines, "FAIL mask changes: frozen layer %s differs" % held[0], report_path)
    if held:
        finish(lines, "FAIL mask changes: frozen layers %s differ" % ", ".join(held), report_path)
    finish(lines, "PASS mask changes: %d layers differ, none of %s" % (len(differ), " ".join(frozen)), report_path)

row_format = "%-16s %-14s %12s %12s %10s  %s"
lines.append(row_format % ("layer", "layer/datatype", "old shapes", "new shapes", "differing", "class"))
for row in rows:
    lines.append(row_format % row)
lines.append("")
lines.append("only in the old GDS: %s" % (" ".join(old_only) or "none"))
lines.append("only in the new GDS: %s" % (" ".join(new_only) or "none"))
lines.append("unchanged, %d layers: %s" % (len(unchanged), " ".join(unchanged) or "none"))
if len(base) == 1:
    finish(lines, "FAIL mask changes: base layer %s differs" % base[0], report_path)
if base:
    finish(lines, "FAIL mask changes: base layers %s differ" % ", ".join(base), report_path)
finish(lines, "PASS mask changes: %d metal and via layers differ, no base layer" % len(rows), report_path)
