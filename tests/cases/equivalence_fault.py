#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["gate", "clone", "spare"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=0)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # gate: an and2_1, the first by default, becomes an or2_1, which has the same pins
    # clone: a copy of a clock gate has its enable tied high
    # spare: input B of a spare nand2 moves from its tie net to scan_en
    if args.fault == "gate":
        pattern = r"^\s*(sky130_fd_sc_hd__and2_1)\s+(\S+)\s*\("
    elif args.fault == "clone":
        pattern = r"^\s*sky130_fd_sc_hd__sdlclkp_\d+\s+\\?(\S+_clone_\d+)\s*\([^;]*?(\.GATE\([^()]*\))"
    else:
        pattern = r"^\s*sky130_fd_sc_hd__nand2_\d+\s+(spare_\d+_\w+)\s*\([^;]*?(\.B\(spare_\d+_lo\))"
    victims = list(re.finditer(pattern, text, re.M))
    if len(victims) <= args.index:
        raise SystemExit(f"{args.netlist} has {len(victims)} instances for the {args.fault} fault")
    victim = victims[args.index]
    if args.fault == "gate":
        name = victim.group(2)
        start, end = victim.span(1)
        text = text[:start] + "sky130_fd_sc_hd__or2_1" + text[end:]
    else:
        name = victim.group(1)
        start, end = victim.span(2)
        text = text[:start] + (".GATE(1'b1)" if args.fault == "clone" else ".B(scan_en)") + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(name)


if __name__ == "__main__":
    main()
