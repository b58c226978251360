import csv
import sys


def read_table(path):
    with open(path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        sys.exit("FAIL loads: %s has no rows" % path)
    return {row["net"]: row for row in rows}


before = read_table(sys.argv[1])
after = read_table(sys.argv[2])
report_path = sys.argv[3]

# every net that a pin of the change list leaves or joins must be in the routed table
touched = set()
with open(sys.argv[4]) as source:
    for line in source:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "pin":
            touched.update(name for name in fields[3:5] if name != "-")
missing = sorted(touched - set(after))
if missing:
    sys.exit("FAIL loads: %d touched nets have no row: %s" % (len(missing), " ".join(missing)))

lines = ["loads of the touched nets at ss_100C_1v60, extracted: release 1.3 against release 1.4", ""]
lines.append("%-26s %-22s %-10s %9s %17s %17s %9s %15s %6s" % (
    "net", "driver", "cell", "loads", "wire fF", "load fF", "limit fF", "slew ns", "limit"))
misses = []
for name, row in after.items():
    old = before.get(name)
    def pair(key):
        return "%7s %-9s" % (old[key] if old else "-", "-> " + row[key])
    lines.append("%-26s %-22s %-10s %9s %17s %17s %9s %15s %6s" % (
        name, row["driver"], row["cell"], "%s -> %s" % (old["loads"] if old else "-", row["loads"]), pair("wire_ff"), pair("load_ff"), row["load_limit_ff"],
        pair("slew_ns"), row["slew_limit_ns"]))
    if float(row["slew_ns"]) > float(row["slew_limit_ns"]):
        misses.append("%s slew %s ns over %s" % (name, row["slew_ns"], row["slew_limit_ns"]))
    if row["load_limit_ff"] != "-" and float(row["load_ff"]) > float(row["load_limit_ff"]):
        misses.append("%s load %s fF over %s" % (name, row["load_ff"], row["load_limit_ff"]))

lines.append("")
worst = max(after.values(), key=lambda row: float(row["slew_ns"]) / float(row["slew_limit_ns"]))
if misses:
    lines += ["FAIL loads: " + miss for miss in misses]
else:
    lines.append("PASS loads: %d touched nets within their slew and capacitance limits, worst slew %s ns on %s"
                 % (len(after), worst["slew_ns"], worst["net"]))
with open(report_path, "w") as target:
    target.write("\n".join(lines) + "\n")
print(lines[-1] if not misses else "\n".join(lines[-len(misses):]))
sys.exit(1 if misses else 0)
