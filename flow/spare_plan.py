import math
import sys
from itertools import accumulate

start, plan_path, report_path = sys.argv[1:4]


def table(name):
    with open(f"{start}/{name}") as lines:
        return [line.rstrip("\n").split("\t") for line in lines if line.strip()]


settings = {name: float(value) for name, value in table("settings.tsv")}
reach = settings["spare_reach"]
region_count = int(settings["spare_regions"])
window_rows = int(settings["spare_window_rows"])
choice = settings["spare_choice"]
near = settings["spare_source_near"]
spares = [(role, master, float(width)) for role, master, width in table("spares.tsv")]

# sites
rows = table("rows.tsv")
site_width = float(rows[0][5])
row_height = float(rows[0][6])
x_origin = min(float(row[1]) for row in rows)
levels = sorted({float(row[2]) for row in rows})
level_of = {y: index for index, y in enumerate(levels)}
site_count = max(round((float(row[1]) - x_origin) / site_width) + int(row[4]) for row in rows)
blocked = [bytearray(b"\x01") * site_count for _ in levels]
orients = {}
for name, x, y, orient, count, step, height in rows:
    level = level_of[float(y)]
    first = round((float(x) - x_origin) / site_width)
    blocked[level][first:first + int(count)] = bytes(int(count))
    orients[level] = orient


def site_span(x0, x1):
    first = max(0, math.floor((x0 - x_origin) / site_width + 1e-6))
    last = min(site_count, math.ceil((x1 - x_origin) / site_width - 1e-6))
    return first, last


def levels_between(y0, y1):
    first = max(0, math.floor((y0 - levels[0]) / row_height + 1e-6))
    last = min(len(levels), math.ceil((y1 - levels[0]) / row_height - 1e-6))
    return range(first, last)


# cells
# Decap and fill can be cleared, every other cell blocks its sites. A start tie cell also blocks the
# site on each side, which its padding keeps free.
fillers = [[] for _ in levels]
logic = []
registers = {}
for name, master, x0, y0, x1, y1, kind in table("cells.tsv"):
    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
    first, last = site_span(x0, x1)
    for level in levels_between(y0, y1):
        if kind == "filler":
            fillers[level].append((first, last, name, master))
        else:
            pad = 1 if master.endswith("__conb_1") else 0
            lo, hi = max(0, first - pad), min(site_count, last + pad)
            blocked[level][lo:hi] = b"\x01" * (hi - lo)
    if kind in ("logic", "register"):
        logic.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
for level in range(len(levels)):
    fillers[level].sort()
prefix = [list(accumulate(row, initial=0)) for row in blocked]

keepouts = [tuple(map(float, fields[2:6])) for fields in table("keepouts.tsv")]


def kind_of(port, gate):
    return ("gate", gate) if gate != "-" else (port, "-")


for name, x, y, port, gate in table("registers.tsv"):
    registers[name] = (float(x), float(y), kind_of(port, gate))
leaves = {}
for name, x, y, net, port, gate in table("leaves.tsv"):
    leaves.setdefault(kind_of(port, gate), []).append((float(x), float(y), name, net))


def nearest_leaf(kind, x, y):
    return min(abs(lx - x) + abs(ly - y) for lx, ly, name, net in leaves[kind]) if kind in leaves else math.inf


# regions
regions = [sorted(logic)]
while len(regions) < region_count:
    split = []
    for cells in regions:
        xs = [cell[1] for cell in cells]
        ys = [cell[2] for cell in cells]
        if max(xs) - min(xs) >= max(ys) - min(ys):
            cells = sorted(cells, key=lambda cell: (cell[1], cell[2], cell[0]))
        else:
            cells = sorted(cells, key=lambda cell: (cell[2], cell[1], cell[0]))
        half = len(cells) // 2
        split += [cells[:half], cells[half:]]
    regions = split

# windows
widths = [(role, master, round(width / site_width)) for role, master, width in spares]
need_sites = sum(width for role, master, width in widths) + 2
narrowest = math.ceil(need_sites / window_rows)
widest = narrowest + 12
order = sorted(widths, key=lambda cell: -cell[2])


def free_runs(level, first, last):
    runs = []
    row = blocked[level]
    site = first
    while site < last:
        if row[site]:
            site += 1
            continue
        begin = site
        while site < last and not row[site]:
            site += 1
        runs.append([begin, site])
    return runs


def pack(level, first, width):
    rows_runs = [free_runs(level + offset, first, first + width) for offset in range(window_rows)]
    places = []
    for role, master, sites in order:
        pad = 1 if master.endswith("__conb_1") else 0
        done = False
        for offset, runs in enumerate(rows_runs):
            for run in runs:
                if run[1] - run[0] >= sites + 2 * pad:
                    places.append((role, master, level + offset, run[0] + pad, sites))
                    run[0] += sites + 2 * pad
                    done = True
                    break
            if done:
                break
        if not done:
            return None
    return places


def window_box(level, first, width):
    x0 = x_origin + first * site_width
    y0 = levels[level]
    return x0, y0, x0 + width * site_width, y0 + window_rows * row_height


def clear_of_keepouts(box):
    x0, y0, x1, y1 = box
    return all(x1 <= k0 or x0 >= k2 or y1 <= k1 or y0 >= k3 for k0, k1, k2, k3 in keepouts)


def find_window(cx, cy, needed):
    for radius in (60.0, 200.0, 600.0, 3000.0):
        top = len(levels) - window_rows
        candidates = []
        for level in range(top + 1):
            y = levels[level] + window_rows * row_height / 2
            if abs(y - cy) > radius:
                continue
            for first in range(0, site_count - narrowest, 2):
                x = x_origin + (first + narrowest / 2) * site_width
                distance = abs(x - cx) + abs(y - cy)
                if distance <= radius:
                    candidates.append((distance, level, first))
        candidates.sort()
        found = []
        for distance, level, first in candidates:
            if found and distance > found[0][0] + choice:
                break
            rows_range = range(level, level + window_rows)
            for width in range(narrowest, widest + 1):
                if first + width > site_count:
                    break
                free = sum(width - (prefix[row][first + width] - prefix[row][first]) for row in rows_range)
                if free < need_sites:
                    continue
                box = window_box(level, first, width)
                if not clear_of_keepouts(box):
                    break
                places = pack(level, first, width)
                if places:
                    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    leaf_distances = [nearest_leaf(kind, *centre) for kind in needed]
                    score = (sum(d <= reach for d in leaf_distances), sum(d <= near for d in leaf_distances))
                    found.append((distance, level, first, width, places, score))
                    break
        if found:
            best = max(found, key=lambda entry: (entry[5], -entry[0], -entry[1], -entry[2]))
            return best, found[0][0]
    raise SystemExit(f"no room for a cluster near ({cx:.1f}, {cy:.1f})")


# Places a cluster's cells in the fewest decap, fill first, within its window, and falls back to
# the first packing where that leaves a cell without room.
def fewest_decap(level, first, width, fallback):
    taken = [bytearray(row[first:first + width]) for row in blocked[level:level + window_rows]]
    cleared = set()
    places = []
    for role, master, sites in order:
        pad = 1 if master.endswith("__conb_1") else 0
        best = None
        for offset in range(window_rows):
            row = taken[offset]
            for site in range(pad, width - sites - pad + 1):
                if any(row[site - pad:site + sites + pad]):
                    continue
                lo, hi = first + site - pad, first + site + sites + pad
                decap = fill = 0
                for f0, f1, name, master_name in overlapping(level + offset, lo, hi):
                    if name in cleared:
                        continue
                    if "__decap_" in master_name:
                        decap += f1 - f0
                    else:
                        fill += f1 - f0
                cost = (decap, fill, offset, site)
                if best is None or cost < best[0]:
                    best = (cost, offset, site)
        if best is None:
            return fallback
        cost, offset, site = best
        row = taken[offset]
        row[site - pad:site + sites + pad] = b"\x01" * (sites + 2 * pad)
        for f0, f1, name, master_name in overlapping(level + offset, first + site - pad, first + site + sites + pad):
            cleared.add(name)
        places.append((role, master, level + offset, first + site, sites))
    return places


def overlapping(level, lo, hi):
    return [entry for entry in fillers[level] if entry[0] < hi and entry[1] > lo]


clusters = []


# Windows may overlap, and a decap or fill cell that an earlier cluster clears is cleared by that
# cluster alone.
def place_cluster(region, cx, cy, needed, count):
    (distance, level, first, width, places, score), nearest = find_window(cx, cy, needed)
    places = fewest_decap(level, first, width, places)
    cleared = {}
    for role, master, row, site, sites in places:
        pad = 1 if master.endswith("__conb_1") else 0
        lo, hi = site - pad, site + sites + pad
        blocked[row][lo:hi] = b"\x01" * (hi - lo)
        prefix[row] = list(accumulate(blocked[row], initial=0))
        for f0, f1, name, master_name in overlapping(row, lo, hi):
            if not any(name in other["cleared"] for other in clusters):
                cleared[name] = master_name
    xs = [x_origin + site * site_width for role, master, row, site, sites in places]
    xe = [x_origin + (site + sites) * site_width for role, master, row, site, sites in places]
    ys = [levels[row] for role, master, row, site, sites in places]
    centre = ((min(xs) + max(xe)) / 2, (min(ys) + max(ys) + row_height) / 2)
    clusters.append({
        "number": len(clusters) + 1, "region": region, "centroid": (cx, cy), "count": count,
        "window": window_box(level, first, width), "places": places, "cleared": cleared,
        "centre": centre, "needed": needed, "score": score, "distance": distance,
    })


def unit_of(name):
    head = name.split(".")[0] if "." in name else "top"
    return head.replace("g_lane\\[", "lane").replace("\\]", "").removeprefix("u_")


def main_unit(names):
    counts = {}
    for name in names:
        counts[unit_of(name)] = counts.get(unit_of(name), 0) + 1
    return max(sorted(counts), key=lambda unit: counts[unit])


def needed_kinds(names):
    return sorted({registers[name][2] for name in names if name in registers})


for number, cells in enumerate(regions, 1):
    cx = sum(cell[1] for cell in cells) / len(cells)
    cy = sum(cell[2] for cell in cells) / len(cells)
    place_cluster(str(number), cx, cy, needed_kinds(cell[0] for cell in cells), len(cells))
    clusters[-1]["unit"] = main_unit([cell[0] for cell in cells if cell[0] in registers] or ["top"])

# reach
# A register is served by a cluster within reach that has a leaf input of the register's clock
# within reach. The unserved register farthest from every centre starts a cluster at the centroid of
# the unserved registers of its clock around it, until every register is served.
def distances():
    return {name: min(abs(x - c["centre"][0]) + abs(y - c["centre"][1]) for c in clusters)
            for name, (x, y, kind) in registers.items()}


def servers(name):
    x, y, kind = registers[name]
    found = []
    for c in clusters:
        distance = abs(x - c["centre"][0]) + abs(y - c["centre"][1])
        if distance <= reach and nearest_leaf(kind, *c["centre"]) <= reach:
            found.append((distance, c["number"]))
    return sorted(found)


for attempt in range(64):
    far = distances()
    unserved = {name for name in registers if not servers(name)}
    if not unserved:
        break
    seed = max(sorted(unserved), key=lambda name: far[name])
    sx, sy, kind = registers[seed]
    group = sorted(name for name in unserved if registers[name][2] == kind
                   and abs(registers[name][0] - sx) + abs(registers[name][1] - sy) <= reach)
    cx = sum(registers[name][0] for name in group) / len(group)
    cy = sum(registers[name][1] for name in group) / len(group)
    place_cluster("reach", cx, cy, [kind], len(group))
    clusters[-1]["unit"] = main_unit(group)
else:
    raise SystemExit("registers still unserved after 64 added clusters")

# Each cluster needs the clocks of the registers that it serves nearest.
for c in clusters:
    c["needed"] = set()
for name, (x, y, kind) in registers.items():
    clusters[servers(name)[0][1] - 1]["needed"].add(kind)

# plan
far = distances()
farthest = max(sorted(far), key=lambda name: far[name])
with open(plan_path, "w") as plan:
    for c in clusters:
        number = f"{c['number']:02d}"
        plan.write("\t".join(["cluster", number, c["region"], *(f"{value:.3f}" for value in c["window"])]) + "\n")
        for role, master, row, site, sites in c["places"]:
            x = x_origin + site * site_width
            plan.write("\t".join(["cell", number, f"spare_{number}_{role}", master, f"{x:.3f}",
                                  f"{levels[row]:.3f}", orients[row]]) + "\n")
        for kind, key in sorted(c["needed"]):
            plan.write("\t".join(["need", number, kind, key]) + "\n")
        for name in sorted(c["cleared"]):
            plan.write("\t".join(["clear", number, name]) + "\n")

with open(report_path, "w") as report:
    report.write(f"regions {region_count} of {min(len(r) for r in regions)} to {max(len(r) for r in regions)} logic cells\n")
    report.write(f"clusters {len(clusters)}, {len(clusters) - region_count} added for reach\n")
    report.write(f"window rows {window_rows}, cells {need_sites} sites with the tie cell's padding\n")
    units = {}
    for name in registers:
        units.setdefault(unit_of(name), [0, 0, 0])[0] += 1
    for c in clusters:
        units.setdefault(c["unit"], [0, 0, 0])[1 if c["region"] != "reach" else 2] += 1
    report.write("unit registers clusters reach_clusters, each cluster under the unit with most registers in its region\n")
    for unit in sorted(units):
        report.write(f"unit {unit} {units[unit][0]} {units[unit][1]} {units[unit][2]}\n")
    report.write("cluster region unit cells centroid_x centroid_y centre_x centre_y window_um distance_um "
                 "decap_cleared fill_cleared needed near\n")
    for c in clusters:
        decap = sum(1 for master in c["cleared"].values() if "__decap_" in master)
        window = c["window"]
        report.write(f"{c['number']:02d} {c['region']} {c['unit']} {c['count']} {c['centroid'][0]:.1f} {c['centroid'][1]:.1f} "
                     f"{c['centre'][0]:.1f} {c['centre'][1]:.1f} {window[2] - window[0]:.2f}x{window[3] - window[1]:.2f} "
                     f"{c['distance']:.1f} {decap} {len(c['cleared']) - decap} {len(c['needed'])} {c['score'][1]}\n")
    report.write(f"farthest register {farthest} at {far[farthest]:.1f} um\n")
    report.write(f"cleared {sum(len(c['cleared']) for c in clusters)} decap and fill cells\n")
print(f"{len(clusters)} clusters, farthest register {far[farthest]:.1f} um")
