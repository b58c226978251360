#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("patch_report")
    parser.add_argument("changes")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.patch_report) as handle:
        freed = sorted(line.split()[1] for line in handle if line.startswith("freed "))
    with open(args.changes) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#") and line.strip()]
    outputs = {row[1]: (row[2], row[4]) for row in rows if row[0] == "pin" and row[3] == "-"}
    victim = next((name for name in freed if name in outputs), None)
    if victim is None:
        raise SystemExit(f"no spare freed in {args.patch_report} has an output row in {args.changes}")
    pin, net = outputs[victim]

    with open(args.def_file) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    if re.search(r"\(\s*%s\s+%s\s*\)" % (re.escape(victim), re.escape(pin)), nets):
        raise SystemExit(f"{victim} {pin} is on a net already")

    # The freed output goes back on its release 1.4 net, which is made again where the patch deleted it.
    head = f"\n    - {net} "
    if nets.count(head) > 1:
        raise SystemExit(f"{args.def_file} has {nets.count(head)} nets {net}")
    if head in nets:
        nets = nets.replace(head, f"{head}( {victim} {pin} ) ")
    else:
        count = re.match(r"\nNETS (\d+) ;", nets)
        nets = f"\nNETS {int(count.group(1)) + 1} ;" + nets[count.end():] + f"\n    - {net} ( {victim} {pin} ) + USE SIGNAL ;"

    with open(args.output, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(f"{victim} {pin}")


if __name__ == "__main__":
    main()
