"""Finds the registers whose inputs a functional change alters and writes the cones to copy.

Synthesis restructures logic that the change does not touch, so registers are compared by function:
each input of a register in the changed modules is proved equal or unequal to its released function
by an SMT solver, over the outputs of registers, ports and macros. A changed input is rewired to a
copy of its new cone. The copy stops at registers and ports, and wherever a net has the same
structure (a digest of the gates behind it, buffers seen through) as a net that the released layout
still holds.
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


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("layout_def")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--scope", action="append", required=True, help="name prefix of the changed modules")
    args = parser.parse_args()

    outputs = lef_directions(args.lef)
    old = Netlist(args.released, outputs)
    new = Netlist(args.changed, outputs)
    for netlist in (old, new):
        netlist.output_pins = {master: pins for master, pins in outputs.items()}
    layout = def_components(args.layout_def)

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
            before = old.cells[name][1].get(pin) if name in old.cells else None
            if before is None:
                candidates.append((name, master, pin, net, None))
            elif old.digest(before) != new.digest(net):
                candidates.append((name, master, pin, net, before))
    ports = [port for port in sorted(new.outputs & old.outputs) if new.digest(port) != old.digest(port)]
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

    # copy the cones
    copies = {}
    order = []

    def source(net):
        value = new.digest(net)
        if value in held:
            kind, pin = held[value]
            if kind == "port":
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
            copies[name] = None
            inputs = {p: source(n) for p, n in sorted(pins.items()) if not new.is_output(master, p, outputs)}
            copies[name] = (master, inputs)
            order.append(name)
        return "pin %s %s" % (tcl_word("eco_" + name), pin)

    connections = [(name, pin, source(net)) for name, master, pin, net in changed]

    # registers of the same clock and reset as each new one, for its place on the chain and the tree
    partners = {}
    for name in added:
        master, pins = new.cells[name]
        reset = {p: new.digest(n) for p, n in pins.items() if p in ("RESET_B", "SET_B")}
        clock = new.digest(pins["CLK"])
        partners[name] = sorted(
            other for other, (other_master, other_pins) in old.cells.items()
            if FLOP.match(other_master) and other in layout and other_master == master
            and old.digest(other_pins["CLK"]) == clock
            and all(p in other_pins and old.digest(other_pins[p]) == v for p, v in reset.items()))
        if not partners[name]:
            sys.exit("no register of the released layout shares the clock and reset of %s" % name)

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
            out.write("    %s %s {\n" % (tcl_word("eco_" + name), master))
            for pin, text in inputs.items():
                out.write("        %s {%s}\n" % (pin, text))
            out.write("    }\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for name, pin, text in connections:
            out.write("    %s %s {%s}\n" % (tcl_word(name), pin, text))
        out.write("}\n")
    print("registers with a changed input: %d (%s)" % (len({c[0] for c in changed}), ", ".join(sorted({c[0] for c in changed}))))
    print("registers added: %d" % len(added))
    print("cells copied: %d" % len(order))


if __name__ == "__main__":
    main()
