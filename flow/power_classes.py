"""Sums sign-off's power table by class: macros, flops, clock cells by role and master, data cells.

Clock cells are those of the power ECO's list, with their role, and the balancing pads that the
power ECO adds. Given two tables, it prints them side by side.
"""

import argparse
import csv
import re
from collections import defaultdict


def roles(list_file):
    with open(list_file) as table:
        return {row["instance"]: row["role"] for row in csv.DictReader(table, delimiter="\t")}


def classes(power_file, clock_roles):
    totals = defaultdict(float)
    counts = defaultdict(int)
    with open(power_file) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name, cell = row["instance"], row["cell"].replace("sky130_fd_sc_hd__", "")
            role = clock_roles.get(name, "pad" if re.match(r"power_pad_\d+$", name) else None)
            if role:
                key = "clock %s %s" % (role, cell)
            elif cell.startswith("sky130_sram_"):
                key = "macros (Liberty)"
            elif re.match(r"(sdf|df)", cell):
                key = "flops"
            else:
                key = "data cells"
            totals[key] += float(row["total_w"]) * 1e3
            counts[key] += 1
    return totals, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list_file")
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--allowance-mw", type=float, default=35.0)
    args = parser.parse_args()
    clock_roles = roles(args.list_file)
    results = [classes(table, clock_roles) for table in args.tables]
    keys = sorted(set().union(*[totals.keys() for totals, _ in results]))
    print("%-28s" % "class" + "".join("%8s %9s" % ("cells", "mW") for _ in results))
    for key in keys:
        print("%-28s" % key + "".join("%8d %9.3f" % (counts.get(key, 0), totals.get(key, 0.0))
                                      for totals, counts in results))
    print("%-28s" % "SRAM allowance" + "".join("%8s %9.3f" % ("", args.allowance_mw) for _ in results))
    print("%-28s" % "total" + "".join("%8d %9.3f" % (sum(counts.values()), sum(totals.values()) + args.allowance_mw)
                                      for totals, counts in results))


if __name__ == "__main__":
    main()
