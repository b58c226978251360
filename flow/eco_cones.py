"""Finds the registers whose inputs a functional change alters and writes the cones to copy.

Synthesis restructures logic that the change does not touch, so registers are compared by function:
each input of a register in the changed modules is proved equal or unequal to its released function
by an SMT solver, over the outputs of registers, ports and macros. A changed input is rewired to a
copy of its new cone. The copy stops at registers and ports, and wherever a net has the same
structure (a digest of the gates behind it, buffers seen through) as a net that the released layout
still holds.

A released netlist written from a layout also holds the scan chains and the spare cells. Spares whose
inputs all sit on their tie net are then left out, a register pairs with the scan flop of its function,
and the ports that scan insertion drives are kept out of the comparison and out of every copy.
"""

import argparse
import hashlib
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s+(sky130\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
TRANSPARENT = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf)_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?df\w+$")
TIE = "sky130_fd_sc_hd__conb_1"
SPARE = re.compile(r"^spare_(\d+)_\w+$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def scan_function(master):
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__df", "sky130_fd_sc_hd__sdf"))


def lef_directions(paths):
    """Output pins of each master, from the LEF views."""
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[master].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(text):
            names = [name] if msb == "" else ["%s[%d]" % (name, i) for i in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(names)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                nets = bits(net)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, bit in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, index)] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.digests = {}

    def is_output(self, master, pin, outputs):
        return pin.split("[")[0] in outputs.get(master, ())

    def leave_out_tied_spares(self, outputs):
        """Drops the spare cells whose inputs all sit on their cluster's tie net and whose outputs are open."""
        tied = []
        for name, (master, pins) in list(self.cells.items()):
            match = SPARE.match(name)
            if not match:
                continue
            inputs = [net for pin, net in pins.items() if not self.is_output(master, pin, outputs)]
            if len(inputs) == len(pins) and inputs and all(net == "spare_%s_lo" % match.group(1) for net in inputs):
                tied.append(name)
                del self.cells[name]
                for net in set(inputs):
                    self.loads[net] = [load for load in self.loads[net] if load[0] != name]
        return tied

    def digest(self, net):
        """Structure of the logic behind a net, as a short hex string."""
        if net in self.digests:
            return self.digests[net]
        if re.fullmatch(r"1'[bh]([01])", net):
            text = "const " + net[-1]
        elif net in self.inputs:
            text = "port " + net
        elif net not in self.driver:
            text = "open " + net
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if FLOP.match(master):
                text = "register %s %s" % (name, pin)
            elif master == TIE:
                text = "const " + ("1" if pin == "HI" else "0")
            elif TRANSPARENT.match(master):
                text = self.digest(pins["A"])
            elif not master.startswith("sky130_fd_sc_hd__"):
                text = "macro %s %s" % (name, pin)
            else:
                function = re.sub(r"_\d+$", "", master)
                inputs = sorted((p, n) for p, n in pins.items() if p not in self.output_pins[master])
                text = "%s %s (%s)" % (function, pin, " ".join("%s=%s" % (p, self.digest(n)) for p, n in inputs))
        value = text if text.startswith(("port", "const", "register", "macro", "open")) else \
            hashlib.sha1(text.encode()).hexdigest()[:16]
        self.digests[net] = value
        return value


def liberty_functions(path):
    """Boolean function of each output pin, as an SMT-LIB term over the cell's input pin names."""
    functions = {}
    cell = pin = None
    with open(path) as lib:
        for line in lib:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = smt_term(match.group(1))
    return functions


def smt_term(expression):
    tokens = re.findall(r"\w+|[!&|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "|":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        term = terms[0]
        for other in terms[1:]:
            term = "(xor %s %s)" % (term, other)
        return term

    def parse_and():
        terms = [parse_not()]
        while peek() == "&" or (peek() not in (None, "|", "^", ")")):
            if peek() == "&":
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def parse_not():
        if peek() == "!":
            take()
            return "(not %s)" % parse_not()
        if peek() == "(":
            take()
            term = parse_or()
            take()
            return term
        return "{%s}" % take()

    term = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function: " + expression)
    return term


class Solver:
    """Proves nets of the two netlists equal, with registers, ports and macros as shared inputs."""

    def __init__(self, old, new, functions):
        self.sides = {"o": old, "n": new}
        self.functions = functions
        self.lines = []
        self.defined = set()
        self.leaves = set()

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves.add(name)
            self.lines.append("(declare-const |%s| Bool)" % name)
        return "|%s|" % name

    def term(self, side, net):
        netlist = self.sides[side]
        symbol = "%s:%s" % (side, net)
        if symbol in self.defined:
            return "|%s|" % symbol
        stack = [net]
        while stack:
            current = stack[-1]
            current_symbol = "%s:%s" % (side, current)
            if current_symbol in self.defined:
                stack.pop()
                continue
            value = None
            pending = []
            if re.fullmatch(r"1'[bh]([01])", current):
                value = "true" if current.endswith("1") else "false"
            elif current in netlist.inputs:
                value = self.leaf("port:" + current)
            elif current not in netlist.driver:
                value = self.leaf("open:%s:%s" % (side, current))
            else:
                name, pin = netlist.driver[current]
                master, pins = netlist.cells[name]
                if FLOP.match(master):
                    value = self.leaf("register:%s:%s" % (name, pin))
                elif master == TIE:
                    value = "true" if pin == "HI" else "false"
                elif not master.startswith("sky130_fd_sc_hd__"):
                    value = self.leaf("macro:%s:%s" % (name, pin))
                else:
                    template = self.functions[master][pin]
                    inputs = re.findall(r"\{(\w+)\}", template)
                    pending = [pins[p] for p in inputs if "%s:%s" % (side, pins[p]) not in self.defined]
                    if not pending:
                        value = re.sub(r"\{(\w+)\}", lambda m: "|%s:%s|" % (side, pins[m.group(1)]), template)
            if pending:
                stack.extend(pending)
                continue
            self.lines.append("(define-fun |%s| () Bool %s)" % (current_symbol, value))
            self.defined.add(current_symbol)
            stack.pop()
        return "|%s|" % symbol

    def equal(self, pairs):
        """Returns, for each (old net, new net), whether the two are equal under every input."""
        queries = []
        for old_net, new_net in pairs:
            queries.append("(push 1)\n(assert (not (= %s %s)))\n(check-sat)\n(pop 1)" % (
                self.term("o", old_net), self.term("n", new_net)))
        script = "(set-logic QF_UF)\n" + "\n".join(self.lines) + "\n" + "\n".join(queries) + "\n"
        result = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
            sys.exit("the solver gave no answer for every register input: %s" % (result.stdout + result.stderr)[:400])
        return [answer == "unsat" for answer in answers]


def def_components(path):
    components = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    components[words[1].replace("\\", "")] = words[2]
    return components


def tcl_word(text):
    return "{" + text + "}"


def layout_partners(old, new, solver, layout, held, master, pins, clock):
    """Registers of the layout with the scan-swapped function of a new one, its clock and a reset proved equal.

    The layout's reset tree is rebuffered and has lost synthesis's inverter pairs, so the reset nets
    are compared by the solver rather than by structure. A new register then takes its reset from the
    gate that drives its partners' reset tree, not from a copy of that gate.
    """
    resets = {p: n for p, n in pins.items() if p in ("RESET_B", "SET_B")}
    kin = [other for other, (other_master, other_pins) in sorted(old.cells.items())
           if FLOP.match(other_master) and other in layout and scan_function(other_master) == scan_function(master)
           and old.digest(other_pins["CLK"]) == clock and set(resets) <= set(other_pins)]
    pairs = sorted({(old.cells[other][1][p], n) for other in kin for p, n in resets.items()})
    proofs = dict(zip(pairs, solver.equal(pairs))) if pairs else {}
    partners = [other for other in kin if all(proofs[(old.cells[other][1][p], n)] for p, n in resets.items())]
    for pin, net in resets.items():
        roots = set()
        for other in partners:
            root = old.cells[other][1][pin]
            while root in old.driver and TRANSPARENT.match(old.cells[old.driver[root][0]][0]):
                root = old.cells[old.driver[root][0]][1]["A"]
            if root in old.inputs:
                roots.add(("port", root))
            elif root in old.driver:
                roots.add(old.driver[root])
        if len(roots) == 1:
            held.setdefault(new.digest(net), roots.pop())
    return partners


def released_cone(netlist, net):
    """Gates of the released cone of a net, up to registers, ports, macros and ties."""
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current not in netlist.driver:
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.cells[name]
        if name in found or FLOP.match(master) or master == TIE or not master.startswith("sky130_fd_sc_hd__"):
            continue
        found.add(name)
        stack.extend(n for p, n in pins.items() if p not in netlist.output_pins[master])
    return found


def swept(netlist, cone, released):
    """Gates of the cone left without loads once the changed inputs leave their released nets."""
    dead = set()
    moved = True
    while moved:
        moved = False
        for name in sorted(cone - dead):
            master, pins = netlist.cells[name]
            nets = [n for p, n in pins.items() if p in netlist.output_pins[master]]
            if all(n not in netlist.outputs and all(load in released or load[0] in dead for load in netlist.loads.get(n, []))
                   for n in nets):
                dead.add(name)
                moved = True
    return dead


def write_report(args, old, new, tied, ports, compared, verdicts, added, copies, order, reads):
    with open(args.report, "w") as out:
        out.write("released netlist: %s\nchanged netlist: %s\nlayout: %s\nscope: %s\n\n" % (
            args.released, args.changed, args.layout_def, " ".join(args.scope)))
        out.write("tied spares left out: %d\n" % len(tied))
        out.write("scan ports left out: %s\n\n" % (" ".join(sorted(set(args.scan_port))) or "none"))

        out.write("output ports with another structure: %d, all equal\n" % len(ports))
        for port in ports:
            out.write("    %s equal\n" % port)
        out.write("\n")

        out.write("register inputs with another structure: %d, changed %d\n" % (len(compared), verdicts.count(False)))
        for (name, master, pin, net, before), equal in zip(compared, verdicts):
            out.write("    %s %s %s\n" % (name, pin, "equal" if equal else "changed"))
        out.write("\n")

        out.write("added registers: %d\n" % len(added))
        for name in added:
            out.write("    %s %s\n" % (name, new.cells[name][0]))
        out.write("\n")

        out.write("copied cells: %d\n" % len(order))
        for name in order:
            out.write("    %s %s\n" % (args.prefix + name, copies[name][0]))
        out.write("\n")

        held = sorted(reads)
        out.write("layout cells and ports that the copies read: %d\n" % len(held))
        for kind, pin in held:
            if kind in ("port", "const"):
                out.write("    %s %s\n" % (kind, pin))
            else:
                spare = " used spare" if SPARE.match(kind) else ""
                out.write("    %s %s %s%s\n" % (kind, pin, old.cells[kind][0], spare))
        out.write("\n")

        cones = {(name, pin): released_cone(old, before)
                 for (name, master, pin, net, before), equal in zip(compared, verdicts) if not equal}
        dead = swept(old, set().union(*cones.values()), set(cones))
        out.write("released gates left without loads by the rewiring: %d\n\n" % len(dead))
        out.write("used spares in the released cones of the changed inputs, and whether the rewiring frees them\n")
        for (name, pin), cone in cones.items():
            spares = sorted(cell for cell in cone if SPARE.match(cell))
            out.write("    %s %s: %s\n" % (name, pin, "%d" % len(spares) if spares else "none"))
            for spare in spares:
                master, pins = old.cells[spare]
                nets = " ".join(n for p, n in sorted(pins.items()) if p in old.output_pins[master])
                out.write("        %s %s %s\n" % (spare, nets, "freed" if spare in dead else "kept"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("layout_def")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--scope", action="append", required=True, help="name prefix of the changed modules")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the copied cells")
    parser.add_argument("--layout-netlist", action="store_true",
                        help="the released netlist is written from the layout: tied spares are left out and "
                             "registers pair by function after the scan swap")
    parser.add_argument("--scan-port", action="append", default=[],
                        help="port that scan insertion drives, left out of the port comparison and never read by a copy")
    parser.add_argument("--report", help="comparison report")
    args = parser.parse_args()

    outputs = lef_directions(args.lef)
    old = Netlist(args.released, outputs)
    new = Netlist(args.changed, outputs)
    for netlist in (old, new):
        netlist.output_pins = {master: pins for master, pins in outputs.items()}
    layout = def_components(args.layout_def)
    tied = old.leave_out_tied_spares(outputs) if args.layout_netlist else []
    scan_ports = set(args.scan_port)
    missing = sorted(scan_ports - {port.split("[")[0] for port in old.inputs | old.outputs})
    if missing:
        sys.exit("no scan port %s in the released netlist" % " ".join(missing))

    # where the released layout holds each digest
    held = {}
    for net in old.driver:
        value = old.digest(net)
        name, pin = old.driver[net]
        master = old.cells[name][0]
        if TRANSPARENT.match(master) or name not in layout:
            continue
        if re.sub(r"_\d+$", "", layout[name]) != re.sub(r"_\d+$", "", master.replace("__df", "__sdf")) \
                and not FLOP.match(master):
            continue
        held.setdefault(value, (name, pin))
    for port in old.inputs:
        held.setdefault(old.digest(port), ("port", port))
    held.setdefault("const 0", ("const", "0"))
    held.setdefault("const 1", ("const", "1"))

    # Registers outside the changed modules keep their functions: their RTL is the same, and they
    # read the changed modules only through registers. Inside them, and at the output ports, an input
    # whose structure differs is put to the solver.
    solver = Solver(old, new, liberty_functions(args.lib))
    candidates = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not FLOP.match(master) or not name.startswith(tuple(args.scope)):
            continue
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin, outputs) or pin == "CLK":
                continue
            if args.layout_netlist and name in old.cells and scan_function(old.cells[name][0]) != scan_function(master):
                sys.exit("register %s is a %s in the layout and a %s in the change" % (name, old.cells[name][0], master))
            before = old.cells[name][1].get(pin) if name in old.cells else None
            if before is None:
                candidates.append((name, master, pin, net, None))
            elif old.digest(before) != new.digest(net):
                candidates.append((name, master, pin, net, before))
    ports = [port for port in sorted(new.outputs & old.outputs)
             if port.split("[")[0] not in scan_ports and new.digest(port) != old.digest(port)]
    proofs = solver.equal([(port, port) for port in ports] + [(c[4], c[3]) for c in candidates if c[4] is not None])
    if not all(proofs[:len(ports)]):
        sys.exit("output ports change their logic, which this stage does not rewire")
    compared = [c for c in candidates if c[4] is not None]
    verdicts = proofs[len(ports):]
    changed = [c[:4] for c in candidates if c[4] is None] + [c[:4] for c, equal in zip(compared, verdicts) if not equal]
    print("register inputs of the changed modules with another structure: %d, of which the solver found %d changed"
          % (len(compared), verdicts.count(False)))
    added = sorted({name for name, master, pin, net in changed if name not in old.cells})
    removed = sorted(name for name, (master, pins) in old.cells.items() if FLOP.match(master) and name not in new.cells)
    if removed:
        sys.exit("registers removed by the change, which this stage does not handle: %s" % " ".join(removed))

    # registers of the same clock and reset as each new one, for its place on the chain and the tree
    partners = {}
    for name in added:
        master, pins = new.cells[name]
        reset = {p: new.digest(n) for p, n in pins.items() if p in ("RESET_B", "SET_B")}
        clock = new.digest(pins["CLK"])
        if args.layout_netlist:
            partners[name] = layout_partners(old, new, solver, layout, held, master, pins, clock)
        else:
            partners[name] = sorted(
                other for other, (other_master, other_pins) in old.cells.items()
                if FLOP.match(other_master) and other in layout and other_master == master
                and old.digest(other_pins["CLK"]) == clock
                and all(p in other_pins and old.digest(other_pins[p]) == v for p, v in reset.items()))
        if not partners[name]:
            sys.exit("no register of the released layout shares the clock and reset of %s" % name)

    # copy the cones
    copies = {}
    order = []
    reads = set()

    def source(net):
        value = new.digest(net)
        if value in held:
            kind, pin = held[value]
            reads.add((kind, pin))
            if kind == "port":
                if pin.split("[")[0] in scan_ports:
                    sys.exit("the cone of %s reads scan port %s" % (net, pin))
                return "port " + tcl_word(pin)
            if kind == "const":
                return "const " + pin
            return "pin %s %s" % (tcl_word(kind), pin)
        if value.startswith("register"):
            name, pin = new.driver[net]
            return "pin %s %s" % (tcl_word(name), pin)
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if TRANSPARENT.match(master):
            return source(pins["A"])
        if value.startswith(("open", "macro")):
            sys.exit("the cone reaches %s, which the released layout does not hold" % value)
        if name not in copies:
            if args.prefix + name in layout:
                sys.exit("the copy %s of %s takes a name that the released layout holds" % (args.prefix + name, name))
            copies[name] = None
            inputs = {p: source(n) for p, n in sorted(pins.items()) if not new.is_output(master, p, outputs)}
            copies[name] = (master, inputs)
            order.append(name)
        return "pin %s %s" % (tcl_word(args.prefix + name), pin)

    connections = [(name, pin, source(net)) for name, master, pin, net in changed]

    with open(args.output, "w") as out:
        out.write("# generated by flow/eco_cones.py from %s and %s; do not edit\n" % (args.released, args.changed))
        out.write("set eco_added {\n")
        for name in added:
            master = new.cells[name][0].replace("sky130_fd_sc_hd__df", "sky130_fd_sc_hd__sdf")
            out.write("    %s %s\n" % (tcl_word(name), master))
        out.write("}\n")
        out.write("set eco_partners {\n")
        for name in added:
            out.write("    %s {%s}\n" % (tcl_word(name), " ".join(tcl_word(p) for p in partners[name])))
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in order:
            master, inputs = copies[name]
            out.write("    %s %s {\n" % (tcl_word(args.prefix + name), master))
            for pin, text in inputs.items():
                out.write("        %s {%s}\n" % (pin, text))
            out.write("    }\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for name, pin, text in connections:
            out.write("    %s %s {%s}\n" % (tcl_word(name), pin, text))
        out.write("}\n")
    if args.report:
        write_report(args, old, new, tied, ports, compared, verdicts, added, copies, order, reads)
    print("registers with a changed input: %d (%s)" % (len({c[0] for c in changed}), ", ".join(sorted({c[0] for c in changed}))))
    print("registers added: %d" % len(added))
    print("cells copied: %d" % len(order))


if __name__ == "__main__":
    main()
