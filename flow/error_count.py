"""Counts the spare cells that the terms of release 1.5 need, and the reach of their input nets.

Each term is synthesized exactly from the spare cell types: a solver looks for a circuit of k cells,
for k = 1, 2 and so on, whose inputs are the nets of release 1.4's layout that carry the term's
variables and the tie cell's outputs, and reports the least k. The reach table predicts the slow
corner slew of each input net with a branch to the next cluster, from the net's extracted load, the
Manhattan distance and the driver's Liberty table.
"""

import argparse
import bisect
import itertools
import multiprocessing
import re
import sys

import z3

# variables of the terms, and pairs that never hold together
VARIABLES = ["pslverr", "error", "enable", "status_write", "enable_write", "wdata2", "irq_terms", "offset0",
             "offset8", "offset9", "read_terms", "rate_terms"]
EXCLUSIVE = [("status_write", "enable_write"), ("offset0", "offset8"), ("offset0", "offset9"), ("offset8", "offset9")]

# nets of release 1.4's layout near the register file, with the function that each carries
NETS = {
    "net7079": ("pslverr", lambda v: v["pslverr"]),
    "spare_01_flop_a/Q": ("ERROR", lambda v: v["error"]),
    "spare_01_flop_b/Q": ("INT_ENABLE bit 2", lambda v: v["enable"]),
    "_15224_": ("not a write of INT_STATUS with pstrb bit 0", lambda v: 1 - v["status_write"]),
    "_15221_": ("a write of INT_ENABLE with pstrb bit 0", lambda v: v["enable_write"]),
    "_15220_": ("not a write of INT_ENABLE with pstrb bit 0", lambda v: 1 - v["enable_write"]),
    "net6991": ("pwdata bit 2", lambda v: v["wdata2"]),
    "_20102_": ("irq's next value in release 1.4", lambda v: v["irq_terms"]),
    "eco_net_33164": ("offset 0x0", lambda v: v["offset0"]),
    "eco_net_33155": ("offset 0x8", lambda v: v["offset8"]),
    "eco_net_33153": ("not offset 0x9", lambda v: 1 - v["offset9"]),
    "eco_net_33170": ("inverse of read bit 2 in release 1.4", lambda v: 1 - v["read_terms"]),
    "eco_net_33168": ("INTERVAL and INT_RATE terms of read bit 2", lambda v: v["rate_terms"]),
    "spare_01_hi": ("tie high", lambda v: 1),
    "spare_01_lo": ("tie low", lambda v: 0),
}

# each term: the net that takes it, its inputs and its function
TERMS = {
    "error": ("D of spare_01_flop_a", ["net7079", "spare_01_flop_a/Q", "_15224_", "net6991"],
              lambda v: v["pslverr"] | (v["error"] & (1 - (v["status_write"] & v["wdata2"])))),
    "enable": ("D of spare_01_flop_b", ["spare_01_flop_b/Q", "_15221_", "_15220_", "net6991"],
               lambda v: v["wdata2"] if v["enable_write"] else v["enable"]),
    "irq": ("D of u_regs.irq", ["_20102_", "spare_01_flop_a/Q", "spare_01_flop_b/Q"],
            lambda v: v["irq_terms"] | (v["error"] & v["enable"])),
    "read": ("A1 of eco__34211_ (prdata[2])",
             ["eco_net_33170", "eco_net_33164", "eco_net_33155", "eco_net_33153", "spare_01_flop_a/Q", "spare_01_flop_b/Q"],
             lambda v: 1 - (v["read_terms"] | v["offset0"] | (v["offset8"] & v["error"]) | (v["offset9"] & v["enable"]))),
    "read at B1": ("B1 of eco__34208_ (prdata[2])",
                   ["eco_net_33168", "eco_net_33164", "eco_net_33155", "eco_net_33153", "spare_01_flop_a/Q", "spare_01_flop_b/Q"],
                   lambda v: v["rate_terms"] | v["offset0"] | (v["offset8"] & v["error"]) | (v["offset9"] & v["enable"])),
}

ARITY = {"inv": 1, "nand2": 2, "nor2": 2, "a21oi": 3, "o21ai": 3, "xor2": 2, "mux2": 3}
CLUSTER = ["inv", "inv", "nand2", "nand2", "nor2", "nor2", "a21oi", "o21ai", "mux2", "xor2"]
FREE = ["inv", "nand2", "nor2", "a21oi", "xor2"]


def gate(kind, x):
    if kind == "inv":
        return z3.Not(x[0])
    if kind == "nand2":
        return z3.Not(z3.And(x[0], x[1]))
    if kind == "nor2":
        return z3.Not(z3.Or(x[0], x[1]))
    if kind == "a21oi":
        return z3.Not(z3.Or(z3.And(x[0], x[1]), x[2]))
    if kind == "o21ai":
        return z3.Not(z3.And(z3.Or(x[0], x[1]), x[2]))
    if kind == "xor2":
        return z3.Xor(x[0], x[1])
    return z3.If(x[0], x[2], x[1])


def rows(names):
    used = sorted({variable for name in names for variable in support(name)})
    for bits in itertools.product([0, 1], repeat=len(used)):
        values = dict.fromkeys(VARIABLES, 0)
        values.update(zip(used, bits))
        if any(values[a] and values[b] for a, b in EXCLUSIVE):
            continue
        yield values


def support(name):
    if name in TERMS:
        return {variable for net in TERMS[name][1] for variable in support(net)}
    low = dict.fromkeys(VARIABLES, 0)
    return {variable for variable in VARIABLES if NETS[name][1](low) != NETS[name][1](dict(low, **{variable: 1}))}


class WrongCircuit(Exception):
    pass


def solve(terms, kinds):
    """The solver's inputs, pin choices and outputs of a circuit of the given cells, or None."""
    inputs = []
    for term in terms:
        inputs += [net for net in TERMS[term][1] if net not in inputs]
    inputs += ["spare_01_hi", "spare_01_lo"]
    solver = z3.Solver()
    select = [[z3.Int("s%d_%d" % (index, pin)) for pin in range(ARITY[kind])] for index, kind in enumerate(kinds)]
    output = [z3.Int("out%d" % index) for index in range(len(terms))]
    for index, pins in enumerate(select):
        for pin in pins:
            solver.add(pin >= 0, pin < len(inputs) + index)
    for value in output:
        solver.add(value >= 0, value < len(kinds))
    for values in rows(terms):
        known = [z3.BoolVal(bool(NETS[net][1](values))) for net in inputs]
        made = []
        for index, kind in enumerate(kinds):
            pins = []
            for pin in select[index]:
                signal = known[0]
                for choice, candidate in enumerate(known + made):
                    signal = z3.If(pin == choice, candidate, signal)
                pins.append(signal)
            made.append(gate(kind, pins))
        for position, term in enumerate(terms):
            wanted = bool(TERMS[term][2](values))
            solver.add(z3.Or(*[z3.And(output[position] == index, made[index] == wanted) for index in range(len(kinds))]))
    if solver.check() != z3.sat:
        return None
    model = solver.model()
    chosen = [[model.eval(pin).as_long() for pin in pins] for pins in select]
    outputs = [model.eval(value).as_long() for value in output]
    return inputs, chosen, outputs


def circuit(terms, kinds):
    """A circuit of the given cells, in this order, that makes every term, or None."""
    found = solve(terms, kinds)
    if found is None:
        return None
    inputs, chosen, outputs = found

    # the solver's circuit, evaluated again without it
    for values in rows(terms):
        signals = [NETS[net][1](values) for net in inputs]
        for kind, pins in zip(kinds, chosen):
            signals.append(evaluate(kind, [signals[pin] for pin in pins]))
        for position, term in enumerate(terms):
            if signals[len(inputs) + outputs[position]] != TERMS[term][2](values):
                raise WrongCircuit("the circuit found for %s is wrong at %s" % (term, values))
    names = inputs + ["c%d" % index for index in range(len(kinds))]
    return ["c%d = %s(%s)" % (index, kind, ", ".join(names[pin] for pin in pins)) for index, (kind, pins) in enumerate(zip(kinds, chosen))]


def evaluate(kind, x):
    return {"inv": lambda: 1 - x[0], "nand2": lambda: 1 - (x[0] & x[1]), "nor2": lambda: 1 - (x[0] | x[1]),
            "a21oi": lambda: 1 - ((x[0] & x[1]) | x[2]), "o21ai": lambda: 1 - ((x[0] | x[1]) & x[2]),
            "xor2": lambda: x[0] ^ x[1], "mux2": lambda: x[2] if x[0] else x[1]}[kind]()


def least(job):
    terms, mix, limit = job
    for size in range(1, limit + 1):
        for kinds in sorted(set(itertools.permutations(mix, size))):
            found = circuit(terms, list(kinds))
            if found:
                return job, size, found
    return job, None, None


# Liberty of the slow corner
def liberty_cell(text, name):
    start = text.find('cell ("%s")' % name)
    if start < 0:
        sys.exit("no cell %s in the Liberty" % name)
    end = text.find("\n    cell (", start + 10)
    return text[start:end]


def liberty_pin(block, pin):
    start = block.find('pin ("%s")' % pin)
    if start < 0:
        sys.exit("no pin %s in the Liberty" % pin)
    following = re.search(r"\n\s*pin \(", block[start + 10:])
    return block[start:start + 10 + following.start()] if following else block[start:]


def transitions(text, cell, pin):
    block = liberty_pin(liberty_cell(text, cell), pin)
    tables = []
    for match in re.finditer(r'(?:rise|fall)_transition \("[^"]*"\) \{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                             r'\s*values\s*\((.*?)\);', block, re.S):
        slews = [float(x) for x in match.group(1).split(",")]
        loads = [float(x) for x in match.group(2).split(",")]
        values = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
        tables.append((slews, loads, values))
    if not tables:
        sys.exit("no transition table for %s/%s" % (cell, pin))
    limit = re.search(r"max_capacitance : ([0-9.]+)", block)
    return tables, float(limit.group(1)) if limit else None


def lookup(table, slew, load):
    slews, loads, values = table

    def place(axis, value):
        index = max(0, min(bisect.bisect(axis, value) - 1, len(axis) - 2))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_part = place(slews, slew)
    column, column_part = place(loads, load)
    low = values[row][column] + (values[row][column + 1] - values[row][column]) * column_part
    high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_part
    return low + (high - low) * row_part


def smallest_input(text, cells):
    found = []
    for cell in cells:
        for match in re.finditer(r'pin \("(\w+)"\) \{(.*?)\n\s*\}', liberty_cell(text, "sky130_fd_sc_hd__%s_2" % cell), re.S):
            if 'direction : "input"' in match.group(2):
                found.append(float(re.search(r"\n\s*capacitance : ([0-9.]+)", match.group(2)).group(1)))
    return min(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("loads", help="driver, place and load of each input net, from the reach stage")
    parser.add_argument("spare_report", help="release 1.4's spare report")
    parser.add_argument("liberty", help="Liberty of the slow corner")
    parser.add_argument("report")
    parser.add_argument("--wire-pf-per-um", type=float, default=0.0002)
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    centres = {}
    for line in open(arguments.spare_report):
        fields = line.split()
        if fields[:1] == ["cluster"]:
            centres[fields[1]] = (float(fields[5]), float(fields[6]))
    if "01" not in centres or "02" not in centres:
        sys.exit("no clusters 01 and 02 in %s" % arguments.spare_report)
    liberty = open(arguments.liberty).read()
    pin_load = smallest_input(liberty, ["inv", "nand2", "nor2", "a21oi", "o21ai", "mux2", "xor2"])

    lines = ["# spare cells for release 1.5 on release 1.4's layout: reach of the input nets and the least cells of each term", ""]
    lines.append("clusters: 01 at %.2f %.2f um, 02 at %.2f %.2f um, %.1f um apart" % (
        *centres["01"], *centres["02"], abs(centres["01"][0] - centres["02"][0]) + abs(centres["01"][1] - centres["02"][1])))
    lines.append("branch to cluster 02: Manhattan distance from the driver to the cluster's centre at %.2f fF/um, and "
                 "one spare input of %.2f fF" % (arguments.wire_pf_per_um * 1000, pin_load * 1000))
    lines.append("")
    lines.append("reach net cell distance_um load_ff branch_load_ff load_limit_ff slew_ns branch_slew_ns")
    beyond = 0
    header = None
    for line in open(arguments.loads):
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        tables, limit = transitions(liberty, row["cell"], row["pin"])
        distance = abs(float(row["x_um"]) - centres["02"][0]) + abs(float(row["y_um"]) - centres["02"][1])
        load = float(row["load_pf"])
        branch = load + distance * arguments.wire_pf_per_um + pin_load
        slew = max(lookup(table, float(row["input_slew_ns"]), branch) for table in tables)
        beyond += slew > 0.75 or (limit is not None and branch > limit)
        lines.append("reach %s %s %.1f %.2f %.2f %s %.3f %.3f" % (
            row["net"], row["cell"].replace("sky130_fd_sc_hd__", ""), distance, load * 1000, branch * 1000,
            "%.1f" % (limit * 1000) if limit else "-", float(row["slew_ns"]), slew))
    if header is None:
        sys.exit("no rows in %s" % arguments.loads)
    lines.append("beyond 0.75 ns or the driver's limit with a branch to cluster 02: %d nets" % beyond)
    lines.append("")

    jobs = []
    for term in ["error", "enable", "irq", "read", "read at B1"]:
        jobs.append(((term,), CLUSTER, 4))
        jobs.append(((term,), FREE, 5 if term.startswith("read") else 4))
    jobs.append((("error", "enable"), FREE, 5))
    jobs.append((("error", "enable"), CLUSTER, 4))
    # A wrong circuit raises in its worker and ends the pool at once. A sys.exit there would leave
    # the pool waiting for a task that never returns.
    results = []
    try:
        with multiprocessing.Pool(arguments.jobs) as pool:
            results.extend(pool.imap_unordered(least, jobs))
    except WrongCircuit as error:
        sys.exit("FAIL spare count: %s" % error)
    results.sort(key=lambda result: jobs.index(result[0]))
    lines.append("least term cells mix circuit")
    for (terms, mix, limit), size, found in results:
        kind = "cluster" if mix == CLUSTER else "free"
        lines.append("least %s %s %s %s" % ("+".join(terms).replace(" ", "_"), size if size else "more_than_%d" % limit, kind,
                                           "; ".join(found) if found else "-"))
    lines.append("")
    lines.append("mix cluster: %s" % " ".join(CLUSTER))
    lines.append("mix free: %s (cluster 01 once release 1.4's ID gates are freed)" % " ".join(FREE))
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
