#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import spare_check  # noqa: E402

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(spare_(\d+)_\w+)\s*\(([^;]*)\);[ \t]*\n", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
TIE_WIRE = re.compile(r"^[ \t]*wire[ \t]+spare_\d+_lo[ \t]*;[ \t]*\n", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    masters = spare_check.read_lef(args.lef)
    with open(args.netlist) as handle:
        text = handle.read()

    # every input on the cluster's tie net, no output connected
    problems = []
    cells = list(INSTANCE.finditer(text))
    clusters = set()
    for cell in cells:
        master, name, cluster, body = cell.groups()
        clusters.add(cluster)
        tie_net = f"spare_{cluster}_lo"
        if master not in masters:
            problems.append(f"{name}: {master} is not in {args.lef}")
            continue
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        for pin, entry in sorted(masters[master]["pins"].items()):
            if entry["direction"] == "INPUT" and entry["use"] not in ("POWER", "GROUND") and pins.get(pin) != tie_net:
                problems.append(f"{name} {pin} is on {pins.get(pin) or 'no net'}, not {tie_net}")
            elif entry["direction"] == "OUTPUT" and pin in pins and not (name == f"spare_{cluster}_tie" and pin == "LO"):
                problems.append(f"{name} output {pin} is on {pins[pin]}")
        if name == f"spare_{cluster}_tie" and pins.get("LO") != tie_net:
            problems.append(f"{name} LO is on {pins.get('LO') or 'no net'}, not {tie_net}")

    # the tie nets must reach nothing else
    kept = TIE_WIRE.sub("", INSTANCE.sub(lambda cell: "", text))
    leftover = re.search(r"\bspare_\d+_lo\b", kept)
    if leftover:
        line = kept[kept.rfind("\n", 0, leftover.start()) + 1:kept.find("\n", leftover.end())]
        problems.append(f"{leftover.group(0)} also reaches '{line.strip()[:80]}'")

    for problem in problems[:10]:
        print(f"spare cells: {problem}")
    if problems:
        raise SystemExit("spare cells: none left out")
    with open(args.output, "w") as handle:
        handle.write(kept)
    if cells:
        print(f"spare cells: {len(cells)} of {len(clusters)} clusters left out, every input on its cluster's tie net")


if __name__ == "__main__":
    main()
