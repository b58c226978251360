import re
import sys

SPARE_CELLS = {
    "inv_a": "inv_2", "inv_b": "inv_2", "nand2_a": "nand2_2", "nand2_b": "nand2_2",
    "nor2_a": "nor2_2", "nor2_b": "nor2_2", "a21oi": "a21oi_2", "o21ai": "o21ai_2",
    "mux2": "mux2_2", "xor2": "xor2_2", "buf": "buf_4", "delay": "dlygate4sd3_1",
    "flop_a": "sdfrtp_1", "flop_b": "sdfrtp_1", "clock": "clkbuf_4", "tie": "conb_1",
}
CELL_PREFIX = "sky130_fd_sc_hd__"
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf)\w*$")
LEAF = re.compile(r"^sky130_fd_sc_hd__clkbuf_\d+$")
PASS_THROUGH = re.compile(r"__(clk)?(buf|inv|dlygate|clkdlybuf)")
CLOCK_GATE = re.compile(r"dlclkp")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
REACH = 200.0
SLEW_LIMIT = 0.150
TOLERANCE = 1.0
SHOWN = 10


class Unreadable(Exception):
    pass


def read_lef(path):
    masters = {}
    master = pin = None
    in_port = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": None, "pins": {}})
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "box": None})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word != ";" and not word.startswith("MASK")]
                xs, ys = values[0::2], values[1::2]
                box = pin["box"]
                pin["box"] = (min(xs), min(ys), max(xs), max(ys)) if box is None else \
                    (min(box[0], *xs), min(box[1], *ys), max(box[2], *xs), max(box[3], *ys))
            elif words[0] == "END" and in_port and len(words) == 1:
                in_port = False
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in master["pins"]:
                pin = None
    return masters


def is_output(masters, master, pin):
    entry = masters[master]["pins"].get(pin) if master in masters else None
    return entry is not None and entry["direction"] == "OUTPUT"


def read_def(path):
    design = {"units": None, "components": {}, "nets": {}, "pin_net": {}}
    section = None
    statement = []
    net = None
    in_connections = False
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    words = text.split()
                    if len(words) < 3 or words[0] != "-":
                        raise Unreadable(f"{path}: component statement '{text.strip()[:80]}'")
                    place = PLACEMENT.search(text)
                    design["components"][words[1]] = (
                        words[2], (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)
                continue

            stripped = line.lstrip()
            if stripped.startswith("- "):
                name, _, rest = stripped[2:].partition(" ")
                net = design["nets"].setdefault(name, [])
                in_connections = True
                line = rest
            if not in_connections:
                continue
            head, plus, _ = line.partition("+")
            for instance, pin in CONNECTION.findall(head):
                net.append((instance, pin))
                design["pin_net"][(instance, pin)] = name
            if plus or line.rstrip().endswith(";"):
                in_connections = False
    if design["units"] is None or not design["components"] or not design["nets"]:
        raise Unreadable(f"{path}: no units, components or nets")
    return design


def cell_box(design, masters, name):
    master, place = design["components"][name]
    if place is None:
        raise Unreadable(f"{name} is not placed")
    if master not in masters:
        raise Unreadable(f"{name}: {master} is not in the cell LEF")
    x, y, orient = place
    width, height = masters[master]["size"]
    if orient not in ("N", "S", "FN", "FS"):
        raise Unreadable(f"{name}: orientation {orient} is not handled")
    x, y = x / design["units"], y / design["units"]
    return x, y, x + width, y + height


def pin_centre(design, masters, name, pin):
    master, (x, y, orient) = design["components"][name]
    width, height = masters[master]["size"]
    x1, y1, x2, y2 = masters[master]["pins"][pin]["box"]
    px, py = (x1 + x2) / 2, (y1 + y2) / 2
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return x / design["units"] + px, y / design["units"] + py


def clusters_of(design, masters):
    clusters = {}
    for name in design["components"]:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append(name)
    centres = {}
    for cluster, cells in clusters.items():
        boxes = [cell_box(design, masters, name) for name in cells]
        centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return clusters, centres


def registers_of(design, masters):
    found = []
    for name, (master, place) in design["components"].items():
        if REGISTER.match(master) and not name.startswith("spare_"):
            x1, y1, x2, y2 = cell_box(design, masters, name)
            found.append((name, (x1 + x2) / 2, (y1 + y2) / 2))
    return found


def nearest(centres, x, y):
    return sorted((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())


def clock_kind(design, masters, net):
    """Traces a clock net up to its port: ("clk", "-"), ("pclk", "-"), ("gate", key) or None."""
    gate = None
    for _ in range(64):
        connections = design["nets"].get(net, [])
        ports = [pin for instance, pin in connections if instance == "PIN"]
        for port in ("clk", "pclk"):
            if port in ports:
                return ("gate", re.sub(r"_clone_\d+$", "", gate)) if gate else (port, "-")
        drivers = [(instance, pin) for instance, pin in connections if instance != "PIN"
                   and is_output(masters, design["components"][instance][0], pin)]
        if len(drivers) != 1:
            return None
        instance = drivers[0][0]
        master = design["components"][instance][0]
        if CLOCK_GATE.search(master):
            gate = gate or instance
            net = design["pin_net"].get((instance, "CLK"))
        elif PASS_THROUGH.search(master):
            net = design["pin_net"].get((instance, "A"))
        else:
            return None
    return None


def read_report(path):
    report = {"spares": [], "cluster": [], "source": [], "need": [], "farthest": [], "untestable": [], "used": [],
              "free": [], "freed": []}
    shapes = {
        "spares": r"spares (\d+)",
        "used": r"used (\S+) cell (\S+) output((?: \S+ \S+)+) inputs((?: \S+ \S+)*)",
        "free": r"free (\d+)",
        "freed": r"freed (\S+) cell (\S+)",
        "cluster": r"cluster (\d+) region (\d+|reach|regs) centre (\S+) (\S+) tie (\S+) cells (\d+)",
        "source": r"source (\d+) (clk -|gate \S+|pclk -) net (\S+) leaf (\S+) distance (\S+) slew (\S+) room (\S+)",
        "need": r"need (\d+) (clk -|gate \S+|pclk -)",
        "farthest": r"farthest (\S+) (\S+) (\S+) cluster (\d+) distance (\S+)",
        "untestable": r"untestable (\d+)",
    }
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            kind = line.split(" ")[0]
            match = re.fullmatch(shapes[kind], line) if kind in shapes else None
            if not match:
                raise Unreadable(f"{path} line {number}: '{line[:100]}'")
            fields = list(match.groups())
            try:
                if kind == "cluster":
                    fields[2:4] = float(fields[2]), float(fields[3])
                elif kind == "source":
                    fields[4:7] = float(fields[4]), float(fields[5]), float(fields[6])
                elif kind == "farthest":
                    fields[1:3] = float(fields[1]), float(fields[2])
                    fields[4] = float(fields[4])
                elif kind == "used":
                    words = (fields[2] + fields[3]).split()
                    fields[2:4] = [dict(zip(words[0::2], words[1::2]))]
            except ValueError:
                raise Unreadable(f"{path} line {number}: a number does not read in '{line[:100]}'")
            report[kind].append(fields)
    for kind in ("spares", "farthest", "untestable"):
        if len(report[kind]) != 1:
            raise Unreadable(f"{path}: {len(report[kind])} {kind} lines, one expected")
    for kind in ("cluster", "source", "need"):
        if not report[kind]:
            raise Unreadable(f"{path}: no {kind} lines")
    return report


def read_changes(path):
    changes = {"spares": {}, "pins": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "spare" and len(fields) == 4 and SPARE.match(fields[1]):
                if fields[1] in changes["spares"]:
                    raise Unreadable(f"{path} line {number}: {fields[1]} is listed twice")
                changes["spares"][fields[1]] = fields[2]
            elif fields[0] == "pin" and len(fields) == 5 and all(fields[1:]):
                if (fields[1], fields[2]) in changes["pins"]:
                    raise Unreadable(f"{path} line {number}: {fields[1]} {fields[2]} is listed twice")
                changes["pins"][(fields[1], fields[2])] = (None if fields[3] == "-" else fields[3],
                                                           None if fields[4] == "-" else fields[4])
            else:
                raise Unreadable(f"{path} line {number}: '{line[:100]}'")
    if not changes["spares"]:
        raise Unreadable(f"{path}: no spare rows")
    return changes


def tied_net(masters, name, master, pin):
    """Returns the net that a spare's pin has in the base layout: its cluster's tie net, or None."""
    entry = masters[master]["pins"][pin]
    cluster = SPARE.match(name).group(1)
    if entry["direction"] == "INPUT" or (name == f"spare_{cluster}_tie" and pin == "LO"):
        return f"spare_{cluster}_lo"
    return None


def verdict(name, problems, detail):
    for problem in problems[:SHOWN]:
        print(f"FAIL {name}: {problem}")
    if len(problems) > SHOWN:
        print(f"FAIL {name}: {len(problems) - SHOWN} more")
    if not problems:
        print(f"PASS {name}: {detail}")
    return not problems


def check(def_path, lef_path, report_path, changes_path=None):
    masters = read_lef(lef_path)
    design = read_def(def_path)
    report = read_report(report_path)
    changes = read_changes(changes_path) if changes_path else {"spares": {}, "pins": {}}
    used = changes["spares"]
    clusters, centres = clusters_of(design, masters)
    if not clusters:
        raise Unreadable(f"{def_path}: no spare cells")
    ok = True

    # cells and masters
    problems = []
    for cluster, cells in sorted(clusters.items()):
        roles = {SPARE.match(name).group(2): name for name in cells}
        for role, master in SPARE_CELLS.items():
            name = f"spare_{cluster}_{role}"
            if role not in roles:
                problems.append(f"{name} is missing")
            elif design["components"][name][0] != CELL_PREFIX + master:
                problems.append(f"{name} is {design['components'][name][0]}, not {CELL_PREFIX + master}")
        problems += [f"{name} is not a spare cell of the cluster" for role, name in roles.items()
                     if role not in SPARE_CELLS]
    ok &= verdict("spare cells", problems, f"{len(clusters)} clusters of {len(SPARE_CELLS)} cells with their masters")

    # ties
    # A spare of the change list has the nets of its pin rows, and its other pins keep their tie net or
    # stay open. Its tie cell's LO and HI may then reach it.
    problems = []
    changed = []
    expected_nets = {}
    for cluster, cells in sorted(clusters.items()):
        tie_net = f"spare_{cluster}_lo"
        for name in sorted(cells):
            master = design["components"][name][0]
            if master not in masters:
                problems.append(f"{name}: {master} is not in the cell LEF")
                continue
            for pin, entry in sorted(masters[master]["pins"].items()):
                if entry["use"] in ("POWER", "GROUND"):
                    continue
                net = design["pin_net"].get((name, pin))
                expected = tied_net(masters, name, master, pin)
                if name in used:
                    expected = changes["pins"].get((name, pin), (None, expected))[1]
                    changed.append((name, pin, net, expected))
                elif net != expected and expected is None:
                    problems.append(f"output {name} {pin} is on net {net}")
                elif net != expected:
                    problems.append(f"{name} {pin} is on {'net ' + net if net else 'no net'}, not {expected}")
                if expected is not None:
                    expected_nets.setdefault(expected, set()).add((name, pin))
        tie_nets = [tie_net] + [net for (name, pin), (_, net) in changes["pins"].items()
                                if name == f"spare_{cluster}_tie" and pin == "HI" and net]
        for net in tie_nets:
            others = [f"{instance} {pin}" for instance, pin in design["nets"].get(net, [])
                      if (instance, pin) not in expected_nets.get(net, set())]
            if others:
                problems.append(f"{net} also reaches {', '.join(others[:4])}")
    count = sum(map(len, clusters.values()))
    detail = f"{count} spare cells" if not used else f"the {count - len(used)} spare cells off the change list"
    ok &= verdict("spare ties", problems, f"every input of {detail} on its cluster's spare_<c>_lo, driven by its "
                  "tie's LO alone; no spare output connected" + (" but those of the change list" if used else ""))

    # used spares
    if changes_path:
        problems = []
        for name, master in sorted(used.items()):
            if name not in design["components"]:
                problems.append(f"{name} of the change list is not in the DEF")
            elif design["components"][name][0] != master:
                problems.append(f"{name} is {design['components'][name][0]}, the change list gives {master}")
        for name, pin, net, expected in changed:
            if net != expected:
                problems.append(f"{name} {pin} is on {'net ' + net if net else 'no net'}, "
                                f"the change list gives {'net ' + expected if expected else 'no net'}")
        for (name, pin), (before, after) in sorted(changes["pins"].items()):
            if SPARE.match(name) and name not in used:
                problems.append(f"the change list moves {name} {pin} without a spare row for {name}")
            elif SPARE.match(name):
                master = design["components"].get(name, (None,))[0]
                if master in masters and pin not in masters[master]["pins"]:
                    problems.append(f"{name} has no pin {pin}")
                elif master in masters and before != tied_net(masters, name, master, pin):
                    problems.append(f"the change list gives {name} {pin} as on {before or 'no net'} in the base layout")
            elif name not in design["components"]:
                problems.append(f"{name} of the change list is not in the DEF")
            elif design["pin_net"].get((name, pin)) != after:
                net = design["pin_net"].get((name, pin))
                problems.append(f"{name} {pin} is on {'net ' + net if net else 'no net'}, "
                                f"the change list gives {'net ' + after if after else 'no net'}")

        # the report's rows of the used spares
        rows = {row[0]: row for row in report["used"]}
        for name, master in sorted(used.items()):
            if name not in rows:
                problems.append(f"the report has no used row for {name}")
                continue
            _, cell, reported = rows[name]
            listed = {pin: expected or "-" for spare, pin, net, expected in changed if spare == name}
            if cell != master or reported != listed:
                problems.append(f"the report's used row for {name} differs from the change list")
        problems += [f"the report has a used row for {name}, which the change list does not name"
                     for name in sorted(rows) if name not in used]
        ok &= verdict("used spares", problems, f"{len(used)} spares with the nets of the change list, "
                      f"{len(changes['pins'])} changed pins in the DEF, and the report's used rows alike")
    elif report["used"]:
        ok &= verdict("used spares", [f"the report has {len(report['used'])} used rows, and no change list is given"], "")

    # freed spares
    # A freed spare is off the change list, so the spare ties above hold it to its tie net with its
    # outputs open.
    if report["freed"] or report["free"]:
        problems = []
        seen = set()
        for name, master in report["freed"]:
            if name in seen:
                problems.append(f"{name} is reported freed twice")
            seen.add(name)
            if name not in design["components"]:
                problems.append(f"freed {name} is not in the DEF")
            elif design["components"][name][0] != master:
                problems.append(f"freed {name} is {design['components'][name][0]}, the report gives {master}")
            if name in used:
                problems.append(f"{name} is reported freed, and the change list uses it")
        free = sum(map(len, clusters.values())) - len(used)
        if len(report["free"]) != 1:
            problems.append(f"the report has {len(report['free'])} free lines, one expected")
        elif int(report["free"][0][0]) != free:
            problems.append(f"the report counts {report['free'][0][0]} spares free, the DEF less the change list {free}")
        ok &= verdict("freed spares", problems, f"{len(report['freed'])} freed spares off the change list, "
                      f"{free} spares free")

    # clusters of the report
    problems = []
    reported = {}
    for cluster, region, x, y, tie, cells in report["cluster"]:
        if cluster in reported:
            problems.append(f"cluster {cluster} is listed twice")
        reported[cluster] = (x, y)
        if cluster not in clusters:
            problems.append(f"cluster {cluster} is not in the DEF")
            continue
        cx, cy = centres[cluster]
        if abs(x - cx) > TOLERANCE or abs(y - cy) > TOLERANCE:
            problems.append(f"cluster {cluster} centre ({x:.3f} {y:.3f}), the DEF's ({cx:.3f} {cy:.3f})")
        if tie != f"spare_{cluster}_lo":
            problems.append(f"cluster {cluster} tie {tie}, not spare_{cluster}_lo")
        if region not in ("reach", "regs") and not 1 <= int(region) <= 64:
            problems.append(f"cluster {cluster} region {region}")
        if int(cells) != len(clusters[cluster]):
            problems.append(f"cluster {cluster} has {cells} cells, the DEF {len(clusters[cluster])}")
    problems += [f"cluster {cluster} of the DEF is not in the report" for cluster in sorted(clusters)
                 if cluster not in reported]
    ok &= verdict("report clusters", problems, f"{len(reported)} clusters as in the DEF, centres within {TOLERANCE:g} um")

    # reach
    registers = registers_of(design, masters)
    if not registers:
        raise Unreadable(f"{def_path}: no registers")
    reach = [(nearest(centres, x, y)[0], name, x, y) for name, x, y in registers]
    beyond = sorted(((distance, name, cluster) for (distance, cluster), name, x, y in reach if distance > REACH),
                    reverse=True)
    (distance, cluster), name, x, y = max(reach)
    ok &= verdict("reach", [f"{name} is {far:.1f} um from the nearest centre, of cluster {near}"
                            for far, name, near in beyond],
                  f"{len(registers)} registers within {REACH:g} um of a cluster centre")
    problems = []
    far_name, far_x, far_y, far_cluster, far_distance = report["farthest"][0]
    if far_name != name or abs(far_distance - distance) > TOLERANCE:
        problems.append(f"the report names {far_name} at {far_distance:.1f} um, the DEF gives {name} "
                        f"at {distance:.1f} um from cluster {cluster}")
    elif abs(far_x - x) > TOLERANCE or abs(far_y - y) > TOLERANCE:
        problems.append(f"the report places {far_name} at ({far_x:.3f} {far_y:.3f}), the DEF at ({x:.3f} {y:.3f})")
    elif far_cluster not in centres or abs(abs(x - centres[far_cluster][0]) + abs(y - centres[far_cluster][1])
                                           - distance) > TOLERANCE:
        problems.append(f"the report's cluster {far_cluster} is not the nearest to {name}, cluster {cluster} is")
    ok &= verdict("farthest", problems, f"{name} at {distance:.1f} um from cluster {cluster}, as reported")

    # clock sources
    problems = []
    found = {}
    for cluster, kind, net, leaf, distance, slew, room in report["source"]:
        where = f"source {cluster} {kind} {leaf}"
        if cluster not in centres:
            problems.append(f"{where}: cluster {cluster} is not in the DEF")
            continue
        if net not in design["nets"]:
            problems.append(f"{where}: no net {net} in the DEF")
            continue
        if leaf not in design["components"] or not LEAF.match(design["components"][leaf][0]):
            problems.append(f"{where}: no clkbuf instance {leaf}")
            continue
        if design["pin_net"].get((leaf, "A")) != net:
            problems.append(f"{where}: {leaf} A is not on {net}")
            continue
        output = design["pin_net"].get((leaf, "X"))
        if not any(pin == "CLK" and instance in design["components"] and REGISTER.match(design["components"][instance][0])
                   for instance, pin in design["nets"].get(output, [])):
            problems.append(f"{where}: {leaf} drives no register clock pin")
            continue
        traced = clock_kind(design, masters, net)
        if traced is None or " ".join(traced) != kind:
            problems.append(f"{where}: {net} traces to {' '.join(traced) if traced else 'no clock port'}")
            continue
        px, py = pin_centre(design, masters, leaf, "A")
        actual = abs(px - centres[cluster][0]) + abs(py - centres[cluster][1])
        if abs(actual - distance) > TOLERANCE:
            problems.append(f"{where}: distance {distance:.1f} um, the DEF gives {actual:.1f} um")
            continue
        if abs(SLEW_LIMIT - slew - room) > 0.0015:
            problems.append(f"{where}: room {room:.4f} ns is not {SLEW_LIMIT:.3f} less slew {slew:.4f} ns")
            continue
        found.setdefault((cluster, kind), []).append((actual, room, leaf))
    ok &= verdict("clock sources", problems, f"{len(report['source'])} sources on leaves of the kind traced in the DEF, "
                  f"at the distance that it gives")

    # clock needs
    problems = []
    needs = {(cluster, kind) for cluster, kind in report["need"]}
    for cluster, kind in sorted(needs):
        sources = sorted(found.get((cluster, kind), []))
        if cluster not in centres:
            problems.append(f"need {cluster} {kind}: cluster {cluster} is not in the DEF")
        elif not sources:
            problems.append(f"need {cluster} {kind}: no source")
        elif not any(distance <= REACH and room > 0 for distance, room, leaf in sources):
            distance, room, leaf = sources[0]
            problems.append(f"need {cluster} {kind}: nearest source {leaf} at {distance:.1f} um, room {room:.4f} ns")
    ok &= verdict("clock needs", problems, f"{len(needs)} needs of {len(clusters)} clusters, each met by a source within "
                  f"{REACH:g} um with room")

    # served registers
    # Every register needs a cluster within reach with a usable source of the register's own clock.
    usable = {key for key, sources in found.items()
              if any(distance <= REACH and room > 0 for distance, room, leaf in sources)}
    problems = []
    for name, x, y in registers:
        traced = clock_kind(design, masters, design["pin_net"].get((name, "CLK")))
        kind = " ".join(traced) if traced else "no clock port"
        if not any((cluster, kind) in usable and abs(x - cx) + abs(y - cy) <= REACH
                   for cluster, (cx, cy) in centres.items()):
            problems.append(f"{name} ({kind}) has no cluster within {REACH:g} um with a usable source of its clock")
    ok &= verdict("served registers", problems, f"{len(registers)} registers each within {REACH:g} um of a cluster "
                  "with a usable source of its clock")

    # count
    count = sum(map(len, clusters.values()))
    reported_count = int(report["spares"][0][0])
    ok &= verdict("spare count", [f"the report counts {reported_count}, the DEF {count}"] if reported_count != count else [],
                  f"{count} spare cells, {report['untestable'][0][0]} stuck-at faults reported untestable")
    return ok


def main():
    if len(sys.argv) not in (4, 5):
        print("FAIL usage: spare_check.py final.def cell.lef spare_report.rpt [changes.tsv]")
        return 2
    try:
        ok = check(*sys.argv[1:])
    except (OSError, Unreadable) as error:
        print(f"FAIL input: {error}")
        return 2
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
