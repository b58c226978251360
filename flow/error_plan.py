import math
import sys
from itertools import accumulate

start, plan_path, report_path = sys.argv[1:4]


def table(name):
    with open(f"{start}/{name}") as lines:
        return [line.rstrip("\n").split("\t") for line in lines if line.strip()]


settings = {name: float(value) for name, value in table("settings.tsv")}
window_rows = int(settings["spare_window_rows"])
cluster = f"{int(settings['error_cluster']):02d}"
apart = settings["error_cluster_apart"]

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
    return (max(0, math.floor((x0 - x_origin) / site_width + 1e-6)),
            min(site_count, math.ceil((x1 - x_origin) / site_width - 1e-6)))


def levels_between(y0, y1):
    return range(max(0, math.floor((y0 - levels[0]) / row_height + 1e-6)),
                 min(len(levels), math.ceil((y1 - levels[0]) / row_height - 1e-6)))


# cells
# Decap and fill can be cleared, every other cell blocks its sites, and a tie cell also the site on
# each side, which its padding keeps free.
decap = [bytearray(site_count) for _ in levels]
filler_at = [dict() for _ in levels]
fillers = {}
spare_centres = {}
for name, master, x0, y0, x1, y1, kind in table("cells.tsv"):
    x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
    first, last = site_span(x0, x1)
    for level in levels_between(y0, y1):
        if kind == "filler":
            fillers[name] = (level, first, last, master)
            for site in range(first, last):
                filler_at[level][site] = name
                if "__decap_" in master:
                    decap[level][site] = 1
        else:
            pad = 1 if master.endswith("__conb_1") else 0
            lo, hi = max(0, first - pad), min(site_count, last + pad)
            blocked[level][lo:hi] = b"\x01" * (hi - lo)
    if name.startswith("spare_"):
        spare_centres.setdefault(name.split("_")[1], []).append(((x0 + x1) / 2, (y0 + y1) / 2))
keepouts = [tuple(map(float, fields[2:6])) for fields in table("keepouts.tsv")]
registers = {name: (float(x), float(y)) for name, x, y in table("registers.tsv")}
blocked_sum = [list(accumulate(row, initial=0)) for row in blocked]
decap_sum = [list(accumulate(row, initial=0)) for row in decap]


def refresh(level):
    blocked_sum[level] = list(accumulate(blocked[level], initial=0))
    decap_sum[level] = list(accumulate(decap[level], initial=0))


def free(level, lo, hi):
    return lo >= 0 and hi <= site_count and blocked_sum[level][hi] == blocked_sum[level][lo]


def decap_sites(level, lo, hi):
    return decap_sum[level][hi] - decap_sum[level][lo]


def outside_keepouts(x0, y0, x1, y1):
    return all(x1 <= k0 or x0 >= k2 or y1 <= k1 or y0 >= k3 for k0, k1, k2, k3 in keepouts)


cleared = {}


def take(owner, level, lo, hi):
    blocked[level][lo:hi] = b"\x01" * (hi - lo)
    for site in range(lo, hi):
        name = filler_at[level].get(site)
        if name and name not in cleared:
            cleared[name] = owner
            f_level, f_first, f_last, master = fillers[name]
            for other in range(f_first, f_last):
                decap[f_level][other] = 0
    refresh(level)


# new cells
# Each takes the free run that clears the fewest decap sites, fill first, within the smallest ring of
# 5 um around its target that has one.
places = []


def place(name, master, sites, tx, ty, radii=tuple(5.0 * step for step in range(1, 33))):
    pad = 1 if master.endswith("__conb_1") else 0
    for radius in radii:
        best = None
        for level, y in enumerate(levels):
            cy = y + row_height / 2
            if abs(cy - ty) > radius:
                continue
            lo_site = max(pad, math.floor((tx - radius - x_origin) / site_width))
            hi_site = min(site_count - sites - pad, math.ceil((tx + radius - x_origin) / site_width))
            for site in range(lo_site, hi_site + 1):
                if not free(level, site - pad, site + sites + pad):
                    continue
                x0 = x_origin + site * site_width
                distance = abs(x0 + sites * site_width / 2 - tx) + abs(cy - ty)
                if distance > radius or not outside_keepouts(x0, y, x0 + sites * site_width, y + row_height):
                    continue
                cost = (decap_sites(level, site - pad, site + sites + pad), distance)
                if best is None or cost < best[0]:
                    best = (cost, level, site)
        if best:
            (decap_count, distance), level, site = best
            take(name, level, site - pad, site + sites + pad)
            places.append((name, master, level, site, decap_count, distance))
            return places[-1]
    raise SystemExit(f"no room for {name} within {radii[-1]:.0f} um of ({tx:.1f}, {ty:.1f})")


new = [(name, master, round(float(width) / site_width), float(x), float(y)) for name, master, width, x, y in table("new.tsv")]
for name, master, sites, x, y in sorted(new, key=lambda cell: (-cell[2], cell[0])):
    place(name, master, sites, x, y)

# cluster
# Release 1.3's kind and window, at the room nearest the register file's centroid that lies at least
# the set distance from the register file's own cluster, the fewest decap sites deciding a tie.
spares = [(role, master, round(float(width) / site_width)) for role, master, width in table("spares.tsv")]
own = spare_centres["01"]
own_centre = ((min(x for x, y in own) + max(x for x, y in own)) / 2, (min(y for x, y in own) + max(y for x, y in own)) / 2)
cx = sum(x for x, y in registers.values()) / len(registers)
cy = sum(y for x, y in registers.values()) / len(registers)
need_sites = sum(sites for role, master, sites in spares) + 2
narrowest = math.ceil(need_sites / window_rows)
# The register file leaves runs of a few sites between its cells, so the window may grow to three
# times its narrowest width, still four rows high.
widest = 3 * narrowest


def pack(level, first, width):
    taken = [bytearray(blocked[row][first:first + width]) for row in range(level, level + window_rows)]
    result = []
    for role, master, sites in sorted(spares, key=lambda cell: -cell[2]):
        pad = 1 if master.endswith("__conb_1") else 0
        best = None
        for offset in range(window_rows):
            row = taken[offset]
            for site in range(pad, width - sites - pad + 1):
                if any(row[site - pad:site + sites + pad]):
                    continue
                cost = (decap_sites(level + offset, first + site - pad, first + site + sites + pad), offset, site)
                if best is None or cost < best[0]:
                    best = (cost, offset, site)
        if best is None:
            return None
        cost, offset, site = best
        taken[offset][site - pad:site + sites + pad] = b"\x01" * (sites + 2 * pad)
        result.append((role, master, level + offset, first + site, sites, cost[0]))
    return result


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre_of(packed):
    xs = [x_origin + site * site_width for role, master, row, site, sites, d in packed]
    xe = [x_origin + (site + sites) * site_width for role, master, row, site, sites, d in packed]
    ys = [levels[row] for role, master, row, site, sites, d in packed]
    return ((min(xs) + max(xe)) / 2, (min(ys) + max(ys) + row_height) / 2)


found = []
for level in range(len(levels) - window_rows + 1):
    y0 = levels[level]
    wy = y0 + window_rows * row_height / 2
    if abs(wy - cy) > 200:
        continue
    for first in range(0, site_count - narrowest, 2):
        wx = x_origin + (first + narrowest / 2) * site_width
        distance = abs(wx - cx) + abs(wy - cy)
        if distance > 200 or abs(wx - own_centre[0]) + abs(wy - own_centre[1]) < apart:
            continue
        found.append((distance, level, first))
found.sort()
choice = None
for distance, level, first in found:
    if choice and distance > choice[0] + 30.0:
        break
    for width in range(narrowest, widest + 1):
        x0 = x_origin + first * site_width
        box = (x0, levels[level], x0 + width * site_width, levels[level] + window_rows * row_height)
        if first + width > site_count or not outside_keepouts(*box):
            break
        packed = pack(level, first, width)
        if packed and manhattan(centre_of(packed), own_centre) < apart:
            break
        if packed:
            cost = sum(entry[5] for entry in packed)
            reach = manhattan(centre_of(packed), (cx, cy))
            if choice is None or (reach, cost) < (choice[7], choice[4]):
                choice = (distance if choice is None else choice[0], level, first, width, cost, packed, box, reach)
            break
if choice is None:
    raise SystemExit(f"no room for cluster {cluster} near ({cx:.1f}, {cy:.1f})")
_, level, first, width, cost, packed, box, distance = choice
for role, master, row, site, sites, decap_count in packed:
    pad = 1 if master.endswith("__conb_1") else 0
    take(f"spare_{cluster}_{role}", row, site - pad, site + sites + pad)
centre = centre_of(packed)

# plan
with open(plan_path, "w") as plan:
    plan.write("\t".join(["cluster", cluster, "regs", *(f"{value:.3f}" for value in box)]) + "\n")
    for role, master, row, site, sites, d in packed:
        plan.write("\t".join(["cell", cluster, f"spare_{cluster}_{role}", master, f"{x_origin + site * site_width:.3f}",
                              f"{levels[row]:.3f}", orients[row]]) + "\n")
    plan.write("\t".join(["need", cluster, "pclk", "-"]) + "\n")
    for name, master, row, site, decap_count, d in places:
        plan.write("\t".join(["place", name, master, f"{x_origin + site * site_width:.3f}", f"{levels[row]:.3f}",
                              orients[row]]) + "\n")
    for name in sorted(cleared):
        plan.write("\t".join(["clear", cleared[name], name]) + "\n")


decap_names = [name for name in cleared if "__decap_" in fillers[name][3]]
with open(report_path, "w") as report:
    report.write(f"new cells {len(places)}, farthest from its target {max(p[5] for p in places):.1f} um\n")
    report.write(f"register file centroid {cx:.1f} {cy:.1f}, cluster 01 centre {own_centre[0]:.1f} {own_centre[1]:.1f}\n")
    report.write(f"cluster {cluster} window {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} centre {centre[0]:.2f} {centre[1]:.2f}\n")
    report.write(f"cluster {cluster} to centroid {manhattan(centre, (cx, cy)):.1f} um, to cluster 01 {manhattan(centre, own_centre):.1f} um\n")
    for name in sorted(registers):
        if "interrupt_status" in name or "interrupt_enable" in name:
            report.write(f"cluster {cluster} to {name} {manhattan(centre, registers[name]):.1f} um\n")
    report.write(f"cleared {len(cleared)} cells, {len(decap_names)} decap and {len(cleared) - len(decap_names)} fill\n")
    for name, master, row, site, decap_count, d in places:
        report.write(f"place {name} {master} {x_origin + site * site_width:.3f} {levels[row]:.3f} decap_sites {decap_count} "
                     f"from_target {d:.1f}\n")
print(f"planned {len(places)} new cells and cluster {cluster} at ({centre[0]:.1f}, {centre[1]:.1f}), "
      f"cleared {len(decap_names)} decap and {len(cleared) - len(decap_names)} fill")
