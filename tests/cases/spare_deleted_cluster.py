#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import spare_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("report")
    parser.add_argument("output_def")
    parser.add_argument("output_report")
    args = parser.parse_args()

    masters = spare_check.read_lef(args.lef)
    design = spare_check.read_def(args.def_file)
    clusters, centres = spare_check.clusters_of(design, masters)
    registers = spare_check.registers_of(design, masters)
    if len(centres) < 2:
        raise SystemExit(f"{args.def_file} has {len(centres)} spare clusters, two or more needed")

    # the cluster whose loss leaves a register farthest from every other centre
    reach = {cluster: (0.0, None) for cluster in centres}
    for name, x, y in registers:
        ranked = spare_check.nearest(centres, x, y)
        for cluster in centres:
            distance, nearest = ranked[1] if ranked[0][1] == cluster else ranked[0]
            if distance > reach[cluster][0]:
                reach[cluster] = (distance, (name, x, y, nearest))
    victim = max(sorted(reach), key=lambda cluster: reach[cluster][0])
    distance, (name, x, y, nearest) = reach[victim]
    if distance <= spare_check.REACH:
        raise SystemExit(f"no cluster's loss leaves a register beyond {spare_check.REACH:g} um; "
                         f"cluster {victim}'s leaves {name} at {distance:.1f} um")

    # the cluster's cells, its tie net and any other pin of its cells
    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    cell = re.compile(r"^\s*- spare_%s_\w+ " % victim)
    tie = f"    - spare_{victim}_lo "
    connection = re.compile(r"\(\s*spare_%s_\w+\s+\S+\s*\)" % victim)
    kept = []
    section = None
    removed = {"components": 0, "nets": 0}
    in_tie = False
    for line in lines:
        if line.startswith("COMPONENTS ") or line.startswith("NETS "):
            section = line.split()[0].lower()
        elif line.startswith("END "):
            section = None
        if section == "components" and cell.match(line):
            if not line.rstrip().endswith(";"):
                raise SystemExit(f"a spare component takes more than one line: {line.strip()}")
            removed["components"] += 1
            continue
        if section == "nets" and line.startswith(tie):
            in_tie = True
            removed["nets"] += 1
        if in_tie:
            in_tie = not line.rstrip().endswith(";")
            continue
        if section == "nets":
            line = connection.sub("", line)
        kept.append(line)
    if removed["components"] != len(clusters[victim]) or removed["nets"] != 1:
        raise SystemExit(f"cluster {victim}: removed {removed['components']} cells and {removed['nets']} tie nets")
    text = "\n".join(kept)
    for section, count in removed.items():
        text = re.sub(r"^(%s) (\d+) ;" % section.upper(), lambda found: f"{found.group(1)} {int(found.group(2)) - count} ;",
                      text, count=1, flags=re.M)
    with open(args.output_def, "w") as handle:
        handle.write(text)

    # the report without the cluster, with the new farthest register
    left = {cluster: centre for cluster, centre in centres.items() if cluster != victim}
    far, far_name, far_x, far_y, far_cluster = max((spare_check.nearest(left, x, y)[0][0], name, x, y,
                                                    spare_check.nearest(left, x, y)[0][1]) for name, x, y in registers)
    report = []
    with open(args.report) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0] in ("cluster", "source", "need") and words[1] == victim:
                continue
            if words and words[0] == "spares":
                line = f"spares {int(words[1]) - removed['components']}\n"
            elif words and words[0] == "farthest":
                line = f"farthest {far_name} {far_x:.3f} {far_y:.3f} cluster {far_cluster} distance {far:.1f}\n"
            report.append(line)
    with open(args.output_report, "w") as handle:
        handle.writelines(report)
    print(f"cluster {victim}: {name} at {distance:.1f} um from cluster {nearest}")


if __name__ == "__main__":
    main()
