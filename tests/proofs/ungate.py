#!/usr/bin/env python3
"""Replace the lane's latch clock gate by clock enables on the registers behind it.

The gate passes a rising edge of CLK exactly when GATE or SCE was high before that edge, so every
rising-edge register on GCLK becomes a register on CLK enabled by GATE. The script refuses a design
in which GCLK reaches anything else or SCE is not tied low.
"""
import sys

GATE_CELL = "\\sky130_fd_sc_hd__sdlclkp_4"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


def fail(text):
    sys.exit(f"ungate.py: {text}")


def main(source, target):
    lines = open(source).read().split("\n")

    # cell blocks as (first line, last line)
    blocks = []
    start = None
    for number, line in enumerate(lines):
        if line.startswith("  cell "):
            start = number
        elif line == "  end" and start is not None:
            blocks.append((start, number))
            start = None

    gates = [block for block in blocks if lines[block[0]].split()[1] == GATE_CELL]
    if len(gates) != 1:
        fail(f"{len(gates)} clock gates found, one expected")
    first, last = gates[0]
    pins = {}
    for line in lines[first + 1:last]:
        words = line.split()
        if words[0] == "connect":
            pins[words[1]] = words[2]
    scan = pins.get("\\SCE")
    if scan != "1'0":
        fail(f"SCE is {scan}, not tied low")
    clock, enable, gated = pins["\\CLK"], pins["\\GATE"], pins["\\GCLK"]

    # names of the gated clock, joined by the module's own connections
    names = {gated}
    aliases = [number for number, line in enumerate(lines)
               if line.startswith("  connect ") and len(line.split()) == 3]
    grown = True
    while grown:
        grown = False
        for number in aliases:
            left, right = lines[number].split()[1:]
            if (left in names) != (right in names):
                names |= {left, right}
                grown = True

    # registers on the gated clock
    changed = 0
    for begin, end in blocks:
        head = lines[begin].split()
        body = lines[begin + 1:end]
        clocks = [line.split()[2] for line in body if line.startswith("    connect \\CLK ")]
        if not clocks or clocks[0] not in names:
            continue
        if head[1] not in ENABLED:
            fail(f"{head[1]} {head[2]} on the gated clock")
        if "    parameter \\CLK_POLARITY 1" not in body:
            fail(f"{head[2]} takes the falling edge")
        lines[begin] = f"  cell {ENABLED[head[1]]} {head[2]}"
        for index in range(begin + 1, end):
            if lines[index].startswith("    connect \\CLK "):
                lines[index] = f"    connect \\CLK {clock}\n    connect \\EN {enable}"
            elif lines[index] == "    parameter \\CLK_POLARITY 1":
                lines[index] = "    parameter \\CLK_POLARITY 1\n    parameter \\EN_POLARITY 1"
        changed += 1
    if changed == 0:
        fail("no register on the gated clock")

    for index in list(range(first, last + 1)) + [number for number in aliases if lines[number].split()[1] in names]:
        lines[index] = ""
    for line in lines:
        words = line.split()
        if words and words[0] != "wire" and any(word in names for word in words):
            fail(f"the gated clock still reaches {line.strip()}")
    text = "\n".join(lines)
    open(target, "w").write(text)
    print(f"ungate.py: {changed} registers enabled by {enable}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
