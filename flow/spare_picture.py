"""Marks each spare cluster of the routed picture with a ring at its centre, from the spare report.
The picture spans the die, as picture_routed.tcl saves it.
"""

import re
import subprocess
import sys

picture, report_path, def_path, output = sys.argv[1:5]
with open(def_path) as design:
    head = design.read(200000)
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M).group(1))
x0, y0, x1, y1 = (float(value) / units for value in
                  re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M).groups())
die_width = x1 - x0

width, height = (int(value) for value in subprocess.run(
    ["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True).stdout.split())
scale = width / die_width
rings = []
with open(report_path) as report:
    for line in report:
        words = line.split()
        if words and words[0] == "cluster":
            x, y = float(words[5]), float(words[6])
            px, py = (x - x0) * scale, height - (y - y0) * scale
            rings.append(f"circle {px:.1f},{py:.1f} {px + 7:.1f},{py:.1f}")
if not rings:
    raise SystemExit(f"no cluster in {report_path}")
subprocess.run(["convert", picture, "-fill", "none", "-stroke", "#ff2020", "-strokewidth", "2",
                *sum((["-draw", ring] for ring in rings), []), "-colors", "32", "PNG8:" + output], check=True)
print(f"marked {len(rings)} clusters in {output}")
