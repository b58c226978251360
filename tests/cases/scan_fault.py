#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402


def instance_span(text, master, name):
    label = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
    start = text.index(f"{master} {label} ")
    return start, text.index(";", start)


def set_pin(netlist, text, name, pin, net):
    start, end = instance_span(text, netlist.instances[name][0], name)
    body, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda found: ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut", "enable", "clock", "spare_clock"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    netlist = scan_chains.Netlist(args.netlist)
    netlist.build()
    flops, complete = scan_chains.trace(netlist, args.chain, [])
    if not complete:
        raise SystemExit(f"chain {args.chain} of the input is already broken")
    victim = flops[len(flops) // 2]
    with open(args.netlist) as handle:
        text = handle.read()

    # cut: the middle flop's scan input is tied low
    # enable: the middle flop loses its scan enable, so it captures its functional input
    # clock: the middle flop moves to the other clock port
    # spare_clock: the lowest spare flop leaves its tie net for the middle flop's clock net, off every chain
    if args.fault == "spare_clock":
        spares = sorted(name for name in netlist.instances
                        if scan_chains.SPARE.match(name) and scan_chains.STORAGE.match(netlist.cell(name) or ""))
        if not spares:
            raise SystemExit(f"{args.netlist} has no spare flops")
        clock = netlist.instances[victim][1]["CLK"]
        label = clock if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", clock) else "\\" + clock + " "
        text = set_pin(netlist, text, spares[0], "CLK", label)
    elif args.fault == "cut":
        text = set_pin(netlist, text, victim, "SCD", "1'b0")
    elif args.fault == "enable":
        text = set_pin(netlist, text, victim, "SCE", "1'b0")
    else:
        source = scan_chains.source_port(netlist, netlist.pin_net(victim, "CLK"), True)
        text = set_pin(netlist, text, victim, "CLK", "clk" if source == "pclk" else "pclk")

    with open(args.output, "w") as handle:
        handle.write(text)
    if args.fault == "spare_clock":
        print(f"{args.fault}: {spares[0]} on the clock of chain {args.chain}, flop {len(flops) // 2 + 1}, {victim}")
    else:
        print(f"{args.fault}: chain {args.chain}, flop {len(flops) // 2 + 1} of {len(flops)}, {victim}")


if __name__ == "__main__":
    main()
