#!/usr/bin/env python3
import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "COUT", "SUM", "dout0", "dout1"}
PASS_THROUGH = re.compile(r"^(clk)?(buf|inv|dlygate|dlymetal|dlybuf)\w*_\d+$")
CLOCK_GATE = re.compile(r"^s?dlclkp_\d+$")
STORAGE = re.compile(r"^(s?e?df\w*|dlx\w*|dlr\w*)_\d+$")
SPARE = re.compile(r"^spare_(\d+)_")

TOKEN = re.compile(
    r"""\s*(?:
        (?P<escaped>\\\S+)
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>[()\[\]{},;.=:])
    )""",
    re.VERBOSE,
)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise SystemExit(f"FAIL netlist: cannot read near '{text[position:position + 60]}'")
            return
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.read(path)

    # nets joined by assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def read(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        self.stream = stream
        self.position = 0
        modules = 0
        while self.position < len(stream):
            kind, value = self.next()
            if value == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit("FAIL netlist: more than one module, the netlist must be flat")
                self.skip_statement()
            elif value in ("input", "output", "inout"):
                self.declaration(value)
            elif value in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif value == "assign":
                self.assignment()
            elif value == "endmodule":
                pass
            elif kind == "name":
                self.instance(value)
            else:
                raise SystemExit(f"FAIL netlist: unexpected '{value}'")
        del self.stream

    def next(self):
        item = self.stream[self.position]
        self.position += 1
        return item

    def peek(self):
        return self.stream[self.position][1]

    def expect(self, value):
        found = self.next()[1]
        if found != value:
            raise SystemExit(f"FAIL netlist: expected '{value}', found '{found}'")

    def skip_statement(self):
        while self.next()[1] != ";":
            pass

    def declaration(self, direction):
        bits = None
        if self.peek() == "[":
            self.next()
            high = int(self.next()[1])
            self.expect(":")
            low = int(self.next()[1])
            self.expect("]")
            step = 1 if low >= high else -1
            bits = list(range(high, low + step, step))
        while True:
            name = self.next()[1]
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction
            if self.next()[1] == ";":
                return

    def net(self):
        """Reads one net expression and returns its bits, most significant first."""
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.net())
                if self.next()[1] == "}":
                    return bits
        if kind == "number":
            return ["'const"]
        if self.peek() == "[":
            self.next()
            index = self.next()[1]
            self.expect("]")
            return [f"{value}[{index}]"]
        return [value]

    def assignment(self):
        left = self.net()
        self.expect("=")
        right = self.net()
        self.expect(";")
        for target, source in zip(left, right):
            if source != "'const":
                self.join(target, source)

    def instance(self, master):
        name = self.next()[1]
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            bits = [] if self.peek() == ")" else self.net()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)

    # connectivity
    def build(self):
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net == "'const":
                    continue
                net = self.find(net)
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        master = self.instances[name][0]
        return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else None

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net in (None, "'const") else self.find(net)


def source_port(netlist, net, through_gates):
    """Follows a net back through buffers, inverters and, if asked, clock gates to an input port."""
    for _ in range(256):
        if net is None:
            return None
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            return pin
        cell = netlist.cell(name)
        if cell is None:
            return None
        if PASS_THROUGH.match(cell):
            net = netlist.pin_net(name, "A")
        elif through_gates and CLOCK_GATE.match(cell):
            net = netlist.pin_net(name, "CLK")
        else:
            return None
    return None


def scan_loads(netlist, net):
    """Returns the SCD pins and output ports that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                found.append(("port", pin))
                continue
            cell = netlist.cell(name) or ""
            if pin == "SCD":
                found.append((name, pin))
            elif PASS_THROUGH.match(cell) and pin == "A":
                pending.append(netlist.pin_net(name, "X") or netlist.pin_net(name, "Y"))
    return found


def trace(netlist, chain, failures):
    flops = []
    on_chain = set()
    net = netlist.find(f"scan_in[{chain}]")
    while True:
        ends = [end for end in scan_loads(netlist, net) if end[0] != "port" or end[1].startswith("scan_out[")]
        where = f"after {flops[-1]}" if flops else "at scan_in"
        if not ends:
            failures.append(f"chain {chain}: broken {where} ({len(flops)} flops)")
            return flops, False
        if len(ends) > 1:
            names = ", ".join(end[1] if end[0] == "port" else end[0] for end in ends[:4])
            failures.append(f"chain {chain}: forks {where} into {names}")
            return flops, False
        name, pin = ends[0]
        if name == "port":
            if pin != f"scan_out[{chain}]":
                failures.append(f"chain {chain}: ends on {pin}")
                return flops, False
            return flops, True
        if name in on_chain:
            failures.append(f"chain {chain}: loops back to {name}")
            return flops, False
        flops.append(name)
        on_chain.add(name)
        net = netlist.pin_net(name, "Q")
        if net is None:
            failures.append(f"chain {chain}: {name} has no Q net")
            return flops, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clocks", default="clk,pclk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--include", help="SystemVerilog include to write")
    parser.add_argument("--report", help="chain table to write")
    args = parser.parse_args()
    clocks = args.clocks.split(",")

    netlist = Netlist(args.netlist)
    netlist.build()
    failures = []

    unknown = sorted({master for master, _ in netlist.instances.values()
                      if not master.startswith(CELL_PREFIX) and not master.startswith("sky130_sram_")})
    if unknown:
        failures.append(f"netlist: unknown cells {', '.join(unknown[:5])}")

    storage = sorted(name for name in netlist.instances
                     if STORAGE.match(netlist.cell(name) or ""))
    if not storage:
        failures.append("netlist: no flip-flops found")

    # chains
    owner = {}
    rows = []
    for chain in range(args.chains):
        if f"scan_in[{chain}]" not in netlist.ports or f"scan_out[{chain}]" not in netlist.ports:
            failures.append(f"chain {chain}: no scan_in or scan_out port")
            rows.append((chain, 0, "-", "-", "-", False))
            continue
        flops, complete = trace(netlist, chain, failures)
        for flop in flops:
            if flop in owner:
                failures.append(f"{flop}: on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        sources = {source_port(netlist, netlist.pin_net(flop, "CLK"), True) for flop in flops}
        if None in sources:
            failures.append(f"chain {chain}: a clock pin that no clock port drives")
        sources.discard(None)
        if len(sources) > 1:
            failures.append(f"chain {chain}: flops of clocks {', '.join(sorted(sources))}")
        clock = sources.pop() if len(sources) == 1 else "-"
        if clock != "-" and clock not in clocks:
            failures.append(f"chain {chain}: clocked by {clock}, not one of {args.clocks}")
        rows.append((chain, len(flops), clock, flops[0] if flops else "-", flops[-1] if flops else "-",
                     complete))

    # flops off every chain
    # A spare flop stays off the chains only while its clock pin is on its cluster's tie net.
    spares = set()
    for name in storage:
        match = SPARE.match(name)
        if match and name not in owner and netlist.pin_net(name, "CLK") == netlist.find(f"spare_{match.group(1)}_lo"):
            spares.add(name)
    missing = [name for name in storage if name not in owner and name not in spares]
    for name in missing[:10]:
        failures.append(f"{name}: {netlist.instances[name][0]} on no chain")
    if len(missing) > 10:
        failures.append(f"{len(missing) - 10} more flip-flops on no chain")

    # scan enable of flops and clock gates
    gates = [name for name in netlist.instances if CLOCK_GATE.match(netlist.cell(name) or "")]
    enable_bad = [name for name in storage + gates if name not in spares and "SCE" in netlist.instances[name][1]
                  and source_port(netlist, netlist.pin_net(name, "SCE"), False) != args.scan_enable]
    for name in enable_bad[:10]:
        failures.append(f"{name}: SCE not driven from {args.scan_enable}")
    if len(enable_bad) > 10:
        failures.append(f"{len(enable_bad) - 10} more cells with SCE not driven from {args.scan_enable}")

    lines = [f"{'chain':>5}  {'length':>6}  {'clock':<5}  first / last"]
    for chain, length, clock, first, last, complete in rows:
        lines.append(f"{chain:>5}  {length:>6}  {clock:<5}  {first} / {last}{'' if complete else '  (incomplete)'}")
    lines.append(f"flip-flops {len(storage)}, on chains {len(owner)}; clock gates {len(gates)}"
                 + (f"; spare flip-flops with a tied clock {len(spares)}" if spares else ""))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if args.include:
        with open(args.include, "w") as handle:
            handle.write(f"localparam int CHAINS = {args.chains};\n\n")
            handle.write("function automatic int chain_length(int chain);\n  case (chain)\n")
            for row in rows:
                handle.write(f"    {row[0]}: return {row[1]};\n")
            handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
            handle.write("function automatic int chain_clock(int chain);\n  case (chain)\n")
            for row in rows:
                handle.write(f"    {row[0]}: return {clocks.index(row[2]) if row[2] in clocks else 0};\n")
            handle.write("    default: return 0;\n  endcase\nendfunction\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS scan structure: {args.chains} chains, {len(owner)} flip-flops"
          + (f", {len(spares)} spare flip-flops with a tied clock left out" if spares else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
