#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--cell", default="nand2_b")
    parser.add_argument("--pin", default="B")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    # one input of the lowest cluster's cell leaves its tie net and stays on no net
    nets = text.index("\nNETS ")
    clusters = sorted(re.findall(r"^    - spare_(\d+)_lo ", text[nets:], re.M))
    if not clusters:
        raise SystemExit(f"{args.def_file} has no spare tie nets")
    instance = f"spare_{clusters[0]}_{args.cell}"
    connection = re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(args.pin)))
    found = connection.findall(text, nets)
    if len(found) != 1:
        raise SystemExit(f"{instance} {args.pin} is on {len(found)} nets, one expected")
    start = connection.search(text, nets)
    text = text[:start.start()] + text[start.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{instance} {args.pin}")


if __name__ == "__main__":
    main()
