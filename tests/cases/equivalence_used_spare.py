#!/usr/bin/env python3
import argparse
import re


def readers(text, net):
    names = []
    for match in re.finditer(r"\.\w+\(%s\)" % re.escape(net), text):
        statement = text[text.rfind(";", 0, match.start()) + 1:match.start()].split()
        names.append(statement[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tie", choices=["hi", "lo"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The cluster's unused xor2 takes the place of a used inverter with B on the tie cell's HI, and the
    # inverter goes back to its tie net. With B on LO the xor2 is a buffer. The inverter taken drives a
    # cell outside the spares: the equivalence check names the xor2 among its suspects there, but not
    # behind another used spare.
    inverters = [inverter for inverter in re.finditer(
        r"^ (sky130_fd_sc_hd__inv_\d+) (spare_(\d+)_inv_\w+) \(\.A\((\S+?)\),\s*\.Y\((\S+?)\)\);\n", text, re.M)
        if any(not name.startswith("spare_") for name in readers(text, inverter.group(5)))]
    if not inverters:
        raise SystemExit(f"{args.netlist} has no used spare inverter that drives a cell outside the spares")
    inverter = inverters[0]
    master, name, cluster, net_in, net_out = inverter.groups()
    low, high = f"spare_{cluster}_lo", f"spare_{cluster}_hi"
    substitute = f"spare_{cluster}_xor2"
    unused = re.compile(r"^( sky130_fd_sc_hd__xor2_\d+ %s )\(\.A\(%s\),\s*\.B\(%s\)\);\n" % (substitute, low, low), re.M)
    tie = re.compile(r"^( sky130_fd_sc_hd__conb_1 spare_%s_tie )\(\.LO\(%s\)\);\n" % (cluster, low), re.M)
    declaration = f" wire {low};\n"
    if not unused.search(text) or not tie.search(text) or declaration not in text:
        raise SystemExit(f"{args.netlist}: {substitute} unused, the tie cell with HI open and {low} are not all there")

    text = text.replace(inverter.group(0), f" {master} {name} (.A({low}));\n")
    b = high if args.tie == "hi" else low
    text = unused.sub(lambda match: f"{match.group(1)}(.A({net_in}),\n    .B({b}),\n    .X({net_out}));\n", text)
    text = tie.sub(lambda match: f"{match.group(1)}(.HI({high}),\n    .LO({low}));\n", text)
    text = text.replace(declaration, f" wire {high};\n{declaration}")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(substitute)


if __name__ == "__main__":
    main()
