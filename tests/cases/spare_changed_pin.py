#!/usr/bin/env python3
import argparse
import re


def connection(instance, pin):
    return re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swapped", "unlisted"])
    parser.add_argument("def_file")
    parser.add_argument("changes")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.changes) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#") and line.strip()]
    spares = [row[1] for row in rows if row[0] == "spare"]
    pins = [row[1:] for row in rows if row[0] == "pin" and row[1] in spares]
    with open(args.def_file) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    # swapped: the first two inputs that the change list moves on one used spare trade nets
    # unlisted: the first spare off the list on the first used spare's tie net moves to that spare's output net
    if args.fault == "swapped":
        moved = {}
        for instance, pin, before, after in pins:
            if before != "-":
                moved.setdefault(instance, []).append(pin)
        instance, (first, second) = next((name, names[:2]) for name, names in moved.items() if len(names) >= 2)
        for pin in (first, second):
            if len(connection(instance, pin).findall(nets)) != 1:
                raise SystemExit(f"{instance} {pin} is on {len(connection(instance, pin).findall(nets))} nets, one expected")
        nets = connection(instance, first).sub(f"( {instance} @ )", nets)
        nets = connection(instance, second).sub(f"( {instance} {first} )", nets)
        nets = nets.replace(f"( {instance} @ )", f"( {instance} {second} )")
        victim = f"{instance} {first}"
    else:
        cluster = re.match(r"spare_(\d+)_", spares[0]).group(1)
        tie_net = f"spare_{cluster}_lo"
        target = next(after for instance, pin, before, after in pins if before == "-")
        statement = re.search(r"^    - %s (.*?);$" % tie_net, nets, re.M | re.S)
        found = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.group(1))
                 if instance.startswith("spare_") and instance not in spares and instance != f"spare_{cluster}_tie"]
        if not found:
            raise SystemExit(f"{tie_net} reaches no spare off the change list")
        instance, pin = found[0]
        nets = connection(instance, pin).sub("", nets, count=1)
        head = f"\n    - {target} "
        if nets.count(head) != 1:
            raise SystemExit(f"{args.def_file} has {nets.count(head)} nets {target}")
        nets = nets.replace(head, f"{head}( {instance} {pin} ) ")
        victim = f"{instance} {pin}"

    with open(args.output, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(victim)


if __name__ == "__main__":
    main()
