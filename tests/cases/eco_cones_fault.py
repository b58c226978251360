"""Deliberate test fault: swaps two inputs of the gate that drives a register's D pin.

Writes a copy of a synthesized netlist in which the named register's next state differs, for the
test that the ECO's cone search reports that register as changed.
"""

import re
import sys


def main():
    source, target, register = sys.argv[1:4]
    text = open(source).read()
    match = re.search(r"sky130_fd_sc_hd__s?df\w+ \\%s\S* +\((.*?)\);" % re.escape(register), text, re.S)
    if not match:
        sys.exit("no register %s" % register)
    data = re.search(r"\.D\(([^)]*)\)", match.group(1)).group(1).strip()
    gates = re.finditer(r"(sky130_fd_sc_hd__\w+) (\S+) +\((.*?)\);", text, re.S)
    for gate in gates:
        pins = re.findall(r"\.(\w+)\(([^)]*)\)", gate.group(3))
        if not any(pin in ("X", "Y") and net.strip() == data for pin, net in pins):
            continue
        inputs = [(pin, net) for pin, net in pins if pin not in ("X", "Y")]
        pair = next(((a, b) for a in inputs for b in inputs if a[0][0] < b[0][0] and a[1].strip() != b[1].strip()), None)
        if pair is None:
            sys.exit("the driver of %s has no two different inputs" % register)
        (first, first_net), (second, second_net) = pair
        body = gate.group(3)
        body = body.replace(".%s(%s)" % (first, first_net), ".%s(%s)" % (first, second_net))
        body = body.replace(".%s(%s)" % (second, second_net), ".%s(%s)" % (second, first_net))
        text = text[:gate.start(3)] + body + text[gate.end(3):]
        open(target, "w").write(text)
        print("%s: swapped %s and %s of %s" % (register, pair[0][0], pair[1][0], gate.group(2)))
        return
    sys.exit("no gate drives %s" % data)


if __name__ == "__main__":
    main()
