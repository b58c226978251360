import sys

before, after, output = sys.argv[1:4]

# release 1.2's clock pin slews at the typical and slow corners, and the band that hold on the new
# paths keeps under release 1.4's worst hold
TYPICAL_LIMIT = 0.135
SLOW_LIMIT = 0.45
HOLD_BAND = 0.020


def rows(path):
    with open(path) as lines:
        return [line.rstrip("\n").split("\t") for line in lines if line.strip()]


def arrivals(prefix):
    table = {name: (float(late), float(early)) for name, late, early in rows(prefix + ".arrival.tsv")}
    if not table:
        sys.exit(f"FAIL timing: no pclk register in {prefix}.arrival.tsv")
    return table


old, new = arrivals(before), arrivals(after)
common = sorted(set(old) & set(new))
added = sorted(set(new) - set(old))
gone = sorted(set(old) - set(new))
with open(output, "w") as report:
    report.write("# pclk clock arrival in ns, late at ss_100C_1v60 and early at ff_n40C_1v95, before and after release 1.5\n")
    for label, table in (("before", old), ("after", new)):
        late = [value[0] for value in table.values()]
        early = [value[1] for value in table.values()]
        report.write(f"pclk {label} registers {len(table)} insertion {max(late):.3f} skew_slow {max(late) - min(late):.3f} "
                     f"skew_fast {max(early) - min(early):.3f}\n")
    shifts = sorted(((abs(new[name][0] - old[name][0]), abs(new[name][1] - old[name][1]), name) for name in common), reverse=True)
    report.write(f"worst arrival change {max(s[0] for s in shifts) * 1000:.1f} ps late, {max(s[1] for s in shifts) * 1000:.1f} ps early, "
                 f"over {len(common)} registers on both layouts\n")
    report.write(f"registers added {len(added)}, removed {len(gone)}\n")
    report.write("register late_before late_after early_before early_after\n")
    for name in common:
        report.write(f"{name} {old[name][0]:.4f} {new[name][0]:.4f} {old[name][1]:.4f} {new[name][1]:.4f}\n")
    for name in added:
        report.write(f"{name} - {new[name][0]:.4f} - {new[name][1]:.4f}\n")
    report.write("# slack in ns at the pins of the changed and new registers and of the new scan links' ends\n")
    report.write("register pin setup_before setup_after hold_before hold_after\n")
    slack_old = {(r[0], r[1]): r[2:] for r in rows(before + ".slack.tsv") if r[1] != "-"}
    for name, pin, setup, hold in rows(after + ".slack.tsv"):
        if setup == "-":
            sys.exit(f"FAIL timing: {name} is not in release 1.5's layout")
        old_setup, old_hold = slack_old.get((name, pin), ("-", "-"))
        report.write(f"{name} {pin} {old_setup} {setup} {old_hold} {hold}\n")
    report.write("# worst clock pin slew in ns of the leaves that the new flops joined, typical and slow corners\n")
    report.write("leaf loads_before loads_after typical_before typical_after slow_before slow_after\n")
    leaves_old = {r[0]: r[1:] for r in rows(before + ".leaves.tsv")}
    leaves_new = rows(after + ".leaves.tsv")
    for name, loads, typical, slow in leaves_new:
        old_loads, old_typical, old_slow = leaves_old[name]
        report.write(f"leaf {name} {old_loads} {loads} {old_typical} {typical} {old_slow} {slow}\n")

    # limits
    failures = []
    if not leaves_new:
        failures.append("no leaf of a new flop was measured")
    for name, loads, typical, slow in leaves_new:
        if float(typical) > TYPICAL_LIMIT or float(slow) > SLOW_LIMIT:
            failures.append(f"leaf {name} slew {typical} ns typical, {slow} ns slow, over {TYPICAL_LIMIT} and {SLOW_LIMIT}")
    worst_hold = float(rows(before + ".worst.tsv")[0][1])
    for name, pin, setup, hold in rows(after + ".slack.tsv"):
        if float(setup) < 0:
            failures.append(f"{name} {pin} setup slack {setup} ns")
        if float(hold) < worst_hold - HOLD_BAND:
            failures.append(f"{name} {pin} hold slack {hold} ns, under release 1.4's worst {worst_hold:.4f} less {HOLD_BAND}")
    for failure in failures:
        report.write(f"FAIL timing: {failure}\n")
    if not failures:
        report.write(f"PASS timing: leaf slews within {TYPICAL_LIMIT} and {SLOW_LIMIT} ns, hold on the listed pins at or above "
                     f"{worst_hold - HOLD_BAND:.4f} ns, setup met\n")
print(f"wrote {output}: {len(common)} pclk registers on both layouts, {len(added)} added")
for failure in failures:
    print(f"FAIL timing: {failure}")
sys.exit(1 if failures else 0)
