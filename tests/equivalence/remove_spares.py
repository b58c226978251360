#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import spare_check  # noqa: E402

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(spare_(\d+)_\w+)\s*\(([^;]*)\);[ \t]*\n", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def mention(nets):
    return re.compile(r"(?<![\w$\\])(?:" + "|".join(re.escape(net) for net in sorted(nets, key=len, reverse=True))
                      + r")(?![\w$\[])")


def declaration(nets):
    return re.compile(r"^[ \t]*wire[ \t]+" + mention(nets).pattern + r"[ \t]*;[ \t]*\n", re.M)


def without(text, spans):
    pieces = []
    position = 0
    for start, end in sorted(spans):
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def loaded(text, spares):
    """Returns the output nets of the spares that something besides their driver and declaration reads."""
    drivers = {net: spare["span"] for spare in spares for net in spare["outputs"].values()}
    found = set()
    if not drivers:
        return found
    for match in mention(drivers).finditer(text):
        start, end = drivers[match.group(0)]
        line = text[text.rfind("\n", 0, match.start()) + 1:match.start()]
        if not start <= match.start() < end and not re.fullmatch(r"[ \t]*wire[ \t]+", line):
            found.add(match.group(0))
    return found


def read_spares(text, masters, lef):
    spares = {}
    problems = []
    for cell in INSTANCE.finditer(text):
        master, name, cluster, body = cell.groups()
        if master not in masters:
            problems.append(f"{name}: {master} is not in {lef}")
            continue
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        signals = {pin: entry for pin, entry in masters[master]["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
        spares[name] = {
            "cluster": cluster,
            "span": cell.span(),
            "inputs": {pin: pins.get(pin) for pin, entry in sorted(signals.items()) if entry["direction"] == "INPUT"},
            "outputs": {pin: pins[pin] for pin, entry in sorted(signals.items())
                        if entry["direction"] == "OUTPUT" and pin in pins},
        }
    return spares, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    masters = spare_check.read_lef(args.lef)
    with open(args.netlist) as handle:
        text = handle.read()
    spares, problems = read_spares(text, masters, args.lef)
    clusters = sorted({spare["cluster"] for spare in spares.values()})

    # tie nets: each cluster's LO, and HI where a used spare needs a constant 1
    tie_nets = {}
    for cluster in clusters:
        tie = spares.get(f"spare_{cluster}_tie")
        if tie is None:
            problems.append(f"cluster {cluster} has no tie cell spare_{cluster}_tie")
            continue
        if tie["outputs"].get("LO") != f"spare_{cluster}_lo":
            problems.append(f"spare_{cluster}_tie LO is on {tie['outputs'].get('LO') or 'no net'}, not spare_{cluster}_lo")
        for pin, net in tie["outputs"].items():
            if net in tie_nets:
                problems.append(f"spare_{cluster}_tie {pin} shares {net} with cluster {tie_nets[net]}")
            tie_nets[net] = cluster

    # A spare is left out only while every input is on its cluster's LO and no output is connected. Any
    # other spare is used and kept, and must drive a load, since the equivalence tool lets off a cell that
    # only loads nets.
    unused, used = [], []
    for name, spare in sorted(spares.items()):
        if name == f"spare_{spare['cluster']}_tie":
            continue
        tie_net = f"spare_{spare['cluster']}_lo"
        if not spare["outputs"] and all(net == tie_net for net in spare["inputs"].values()):
            unused.append(name)
        else:
            used.append(name)
    kept_ties = set()
    loads = loaded(text, [spares[name] for name in used])
    for name in used:
        spare = spares[name]
        cluster = spare["cluster"]
        tie_net = f"spare_{cluster}_lo"
        for pin, net in spare["inputs"].items():
            if net is None:
                problems.append(f"{name} {pin} is on no net")
            elif net in tie_nets and tie_nets[net] != cluster:
                problems.append(f"{name} {pin} is on {net}, a tie net of cluster {tie_nets[net]}")
            elif net in tie_nets:
                kept_ties.add(f"spare_{cluster}_tie")
        for pin, net in spare["outputs"].items():
            if net in tie_nets:
                problems.append(f"{name} output {pin} is on tie net {net}")
        if not loads & set(spare["outputs"].values()):
            moved = [f"{pin} is on {net or 'no net'}, not {tie_net}" for pin, net in spare["inputs"].items() if net != tie_net]
            problems.append(f"{name} {(moved or ['has every input on ' + tie_net])[0]}, and no output of it reaches a load")

    # the tie nets reach the spares of their own cluster alone
    left_out = set(unused) | ({f"spare_{cluster}_tie" for cluster in clusters} - kept_ties)
    outside = without(text, [spare["span"] for spare in spares.values()])
    if tie_nets:
        outside = declaration(tie_nets).sub("", outside)
        leftover = mention(tie_nets).search(outside)
        if leftover:
            line = outside[outside.rfind("\n", 0, leftover.start()) + 1:outside.find("\n", leftover.end())]
            problems.append(f"{leftover.group(0)} also reaches '{line.strip()[:80]}'")

    for problem in problems[:10]:
        print(f"spare cells: {problem}")
    if problems:
        raise SystemExit("spare cells: none left out")

    # left-out cells, with the tie nets of left-out tie cells
    dropped_nets = [net for net, cluster in tie_nets.items() if f"spare_{cluster}_tie" in left_out]
    kept = without(text, [spares[name]["span"] for name in left_out])
    if dropped_nets:
        kept = declaration(dropped_nets).sub("", kept)
    with open(args.output, "w") as handle:
        handle.write(kept)

    for cluster in clusters:
        keeps = [name for name in used + sorted(kept_ties) if spares[name]["cluster"] == cluster]
        if keeps:
            leaves = sorted(name for name in left_out if spares[name]["cluster"] == cluster)
            print(f"spare cells: cluster {cluster} keeps {', '.join(keeps)}; leaves out {', '.join(leaves) or 'none'}")
    if spares:
        print(f"spare cells: {len(left_out)} of {len(clusters)} clusters left out, every input on its cluster's tie net, "
              f"{len(clusters) - len(kept_ties)} tie cells among them; kept: {len(used)} used spares, {len(kept_ties)} tie cells")


if __name__ == "__main__":
    main()
