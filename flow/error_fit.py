"""Fits release 1.5's four terms, as the spare count defines them, together into one pool of spare cells.

Each term takes its own cells, so a joint assignment is one least kind set a term whose sum the pool
holds. The count's own solver and evaluation build and check the circuit of every set.
"""

import argparse
import collections
import itertools
import multiprocessing
import re
import sys

import z3

import error_count as count

TERMS = ["error", "enable", "irq", "read"]

# cells of each mix by instance suffix, as the layout names them
FREE_CELLS = ["inv_b", "nand2_b", "nor2_b", "a21oi", "xor2"]
CLUSTER_CELLS = ["inv_a", "inv_b", "nand2_a", "nand2_b", "nor2_a", "nor2_b", "a21oi", "o21ai", "mux2", "xor2"]
MIXES = {"free": FREE_CELLS, "cluster": CLUSTER_CELLS}


def kind(cell):
    return re.sub(r"_[ab]$", "", cell)


def ordered(term, kinds):
    """The kinds in an order in which their cells make the term, or None when no order does."""
    inputs = list(count.TERMS[term][1]) + ["spare_01_hi", "spare_01_lo"]
    solver = z3.Solver()
    select = [[z3.Int("s%d_%d" % (index, pin)) for pin in range(count.ARITY[name])] for index, name in enumerate(kinds)]
    level = [z3.Int("level%d" % index) for index in range(len(kinds))]
    output = z3.Int("out")
    solver.add(output >= 0, output < len(kinds))

    # any cell may drive any other, and a cell's level is above the level of every cell it reads
    for index, pins in enumerate(select):
        for pin in pins:
            solver.add(pin >= 0, pin < len(inputs) + len(kinds), pin != len(inputs) + index)
            for other in range(len(kinds)):
                if other != index:
                    solver.add(z3.Implies(pin == len(inputs) + other, level[other] < level[index]))

    # Only sets whose smaller subsets all fail come here, so every cell feeds the output, which is
    # then the one top cell. Distinct levels, rising among cells of one kind, cut the search without
    # losing a circuit.
    solver.add(z3.Distinct(*level))
    for index, name in enumerate(kinds):
        solver.add(level[index] >= 0, level[index] < len(kinds))
        solver.add(z3.Implies(output == index, level[index] == len(kinds) - 1))
        solver.add(z3.Or(output == index, *[pin == len(inputs) + index for pins in select for pin in pins]))
        if index and kinds[index - 1] == name:
            solver.add(level[index - 1] < level[index])

    for row, values in enumerate(count.rows([term])):
        known = [z3.BoolVal(bool(count.NETS[net][1](values))) for net in inputs]
        made = [z3.Bool("made%d_%d" % (row, index)) for index in range(len(kinds))]
        for index, name in enumerate(kinds):
            pins = []
            for pin in select[index]:
                signal = known[0]
                for choice, candidate in enumerate(known + made):
                    signal = z3.If(pin == choice, candidate, signal)
                pins.append(signal)
            solver.add(made[index] == count.gate(name, pins))
        wanted = bool(count.TERMS[term][2](values))
        solver.add(z3.Or(*[z3.And(output == index, made[index] == wanted) for index in range(len(kinds))]))

    if solver.check() != z3.sat:
        return None
    model = solver.model()
    return [name for _, name in sorted((model.eval(level[index], model_completion=True).as_long(), name) for index, name in enumerate(kinds))]


def attempt(job):
    term, kinds = job
    order = ordered(term, list(kinds))
    if order is None:
        return job, None
    found = count.circuit((term,), order)
    if found is None:
        raise count.WrongCircuit("the count's solver finds no circuit for %s in the order %s" % (term, " ".join(order)))

    # the circuit as written, with its last cell on the term's net
    for values in count.rows([term]):
        signals = {net: count.NETS[net][1](values) for net in count.NETS}
        for line in found:
            name, cell, pins = re.fullmatch(r"(c\d+) = (\w+)\((.*)\)", line).groups()
            signals[name] = count.evaluate(cell, [signals[pin] for pin in pins.split(", ")])
        if signals[name] != count.TERMS[term][2](values):
            raise count.WrongCircuit("the last cell of the circuit for %s is wrong at %s" % (term, values))
    return job, (order, found)


def subsets(pool, size):
    kinds = sorted(pool)
    for counts in itertools.product(*[range(min(pool[name], size) + 1) for name in kinds]):
        if sum(counts) == size:
            yield tuple(name for name, number in zip(kinds, counts) for _ in range(number))


def holds(larger, smaller):
    return not collections.Counter(smaller) - collections.Counter(larger)


def least_sets(pool, limit, jobs):
    """Every least kind set of each term, with the ordered kinds and the checked circuit of each."""
    found = {term: {} for term in TERMS}
    # A fresh worker for each set keeps the solver's circuits, and so the report, the same from run
    # to run, as the solver's answer depends on the queries that its process saw before.
    with multiprocessing.Pool(jobs, maxtasksperchild=1) as workers:
        for size in range(1, limit + 1):
            tried = [(term, kinds) for term in TERMS for kinds in subsets(pool, size)
                     if not any(holds(kinds, smaller) for smaller in found[term])]
            for (term, kinds), result in workers.imap_unordered(attempt, tried):
                if result:
                    found[term][kinds] = result
    return found


def assignments(found, pool):
    """Every choice of one least set a term whose cells the pool holds together."""
    def choose(position, left, chosen):
        if position == len(TERMS):
            yield list(chosen)
            return
        for kinds in sorted(found[TERMS[position]]):
            need = collections.Counter(kinds)
            if not need - left:
                yield from choose(position + 1, left - need, chosen + [kinds])
    yield from choose(0, collections.Counter(pool), [])


def splits(kinds, left):
    """Every way to take the kinds from the clusters' cells left, as one kind count a cluster."""
    names = sorted(set(kinds))

    def take(position, left, taken):
        if position == len(names):
            yield list(taken)
            return
        name = names[position]
        for shares in itertools.product(*[range(min(cluster[name], kinds.count(name)) + 1) for cluster in left]):
            if sum(shares) == kinds.count(name):
                yield from take(position + 1, left, [dict(share, **{name: number}) for share, number in zip(taken, shares)])
    yield from take(0, left, [{} for _ in left])


def placements(chosen, clusters):
    """Every way to place the chosen kind sets in the clusters, one split a term."""
    def place(position, left, taken):
        if position == len(chosen):
            yield list(taken)
            return
        for split in splits(list(chosen[position]), left):
            yield from place(position + 1, [cluster - collections.Counter(share) for cluster, share in zip(left, split)],
                             taken + [split])
    yield from place(0, clusters, [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("loads", help="driver, place and load of each input net, from the reach stage")
    parser.add_argument("spare_report", help="release 1.4's spare report")
    parser.add_argument("liberty", help="Liberty of the slow corner")
    parser.add_argument("report")
    parser.add_argument("--pool", action="append", metavar="CLUSTER=CELLS",
                        help="a cluster and its cells for the terms: free, cluster, or instance suffixes joined by commas")
    parser.add_argument("--limit", type=int, default=5, help="most cells of one term")
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    # pool
    pools = []
    for text in arguments.pool or ["01=free", "69=cluster"]:
        name, _, cells = text.partition("=")
        cells = MIXES.get(cells, cells.split(","))
        unknown = [cell for cell in cells if kind(cell) not in count.ARITY]
        if not name or not cells or unknown:
            sys.exit("FAIL spare fit: pool %s has no cells or cells of no known kind: %s" % (text, " ".join(unknown)))
        if len(set(cells)) != len(cells) or name in [cluster for cluster, _ in pools]:
            sys.exit("FAIL spare fit: pool %s names a cell twice" % text)
        pools.append((name, cells))
    pool = collections.Counter(kind(cell) for _, cells in pools for cell in cells)

    # the count's mixes, by kind
    if sorted(map(kind, FREE_CELLS)) != sorted(count.FREE) or sorted(map(kind, CLUSTER_CELLS)) != sorted(count.CLUSTER):
        sys.exit("FAIL spare fit: the mixes differ from the count's")

    # inputs of the count
    centres = {}
    for line in open(arguments.spare_report):
        fields = line.split()
        if fields[:1] == ["cluster"]:
            centres[fields[1]] = (float(fields[5]), float(fields[6]))
    for name, cells in pools:
        if cells == FREE_CELLS and name not in centres:
            sys.exit("FAIL spare fit: free cells of cluster %s, which %s does not hold" % (name, arguments.spare_report))
    header = None
    for line in open(arguments.loads):
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
        elif dict(zip(header, fields)).get("net") not in count.NETS:
            sys.exit("FAIL spare fit: %s holds net %s, which no term reads" % (arguments.loads, fields[0]))
    if header is None or "net" not in header:
        sys.exit("FAIL spare fit: no rows in %s" % arguments.loads)
    liberty = open(arguments.liberty).read()
    for name in pool:
        count.liberty_cell(liberty, "sky130_fd_sc_hd__%s_2" % name)

    # least sets and the joint assignments
    limit = min(arguments.limit, sum(pool.values()))
    try:
        found = least_sets(pool, limit, arguments.jobs)
    except count.WrongCircuit as error:
        sys.exit("FAIL spare fit: %s" % error)
    joint = list(assignments(found, pool))
    least = {term: min(map(len, found[term])) if found[term] else None for term in TERMS}
    summary = ", ".join("%s %s" % (term, least[term] or "more than %d" % limit) for term in TERMS)
    if not joint:
        pools_text = " ".join(arguments.pool or ["01=free", "69=cluster"])
        sys.exit("FAIL spare fit: no joint assignment of the four terms in %d pool cells (%s) with at most %d cells a "
                 "term, least cells of each term: %s" % (sum(pool.values()), pools_text, limit, summary))
    # Of the assignments with the fewest cells, the report takes the one with the fewest terms whose
    # cells lie in both clusters, as each such term adds a wire between them.
    fewest = min(sum(map(len, chosen)) for chosen in joint)
    clusters = [collections.Counter(map(kind, cells)) for _, cells in pools]
    best, split = min(((chosen, split) for chosen in joint if sum(map(len, chosen)) == fewest
                       for split in placements(chosen, clusters)),
                      key=lambda pair: sum(sum(1 for share in term if sum(share.values())) > 1 for term in pair[1]))
    spanning = sum(sum(1 for share in term if sum(share.values())) > 1 for term in split)
    lines = ["# release 1.5's terms in one pool of spare cells, each cell used at most once, from the count's exact synthesis", ""]
    for name, cells in pools:
        place = "at %.2f %.2f um" % centres[name] if name in centres else "new in release 1.5"
        lines.append("pool %s %s: %s" % (name, place, " ".join("spare_%s_%s" % (name, cell) for cell in cells)))
    lines.append("flops: ERROR and INT_ENABLE bit 2 take two sdfrtp spares of either cluster, named spare_01_flop_a and "
                 "spare_01_flop_b in the circuits, and the tie nets stand for the tie cell of each cell's cluster")
    lines.append("search: every least kind set of each term with at most %d cells, each circuit checked again without "
                 "the solver, its last cell on the term's net" % limit)
    lines.append("")
    lines.append("term name least sets")
    for term in TERMS:
        lines.append("term %s %d %d" % (term, least[term], len(found[term])))
    lines.append("")
    lines.append("fit term net cells circuit")
    left = [(name, list(cells)) for name, cells in pools]
    for term, kinds, shares in zip(TERMS, best, split):
        order, circuit = found[term][kinds]
        shares = [dict(share) for share in shares]
        names = []
        for name in order:
            position = next(position for position, share in enumerate(shares) if share.get(name))
            shares[position][name] -= 1
            cluster, cells = left[position]
            cell = next(cell for cell in cells if kind(cell) == name)
            cells.remove(cell)
            names.append("spare_%s_%s" % (cluster, cell))
        text = re.sub(r"\bc(\d+)\b", lambda match: names[int(match.group(1))], "; ".join(circuit))
        lines.append("fit %s %s %s %s" % (term, count.TERMS[term][0].replace(" ", "_"), ",".join(names), text))
    lines.append("")
    for name, cells in left:
        lines.append("left %s %d %s" % (name, len(cells), " ".join("spare_%s_%s" % (name, cell) for cell in cells) or "-"))
    used = sum(map(len, best))
    lines.append("verdict: fit, the four terms take %d of the %d pool cells with %d left over, cells of both clusters "
                 "in %d of the terms, one of %d joint assignments of least sets" % (
                     used, sum(pool.values()), sum(pool.values()) - used, spanning, len(joint)))
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
