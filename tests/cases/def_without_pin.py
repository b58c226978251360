#!/usr/bin/env python3
import re
import sys


def main():
    source, pin, output = sys.argv[1:4]
    lines = open(source).read().split("\n")
    start = next(index for index, line in enumerate(lines) if re.match(r"^PINS \d+ ;$", line))
    first = next(index for index, line in enumerate(lines) if line.strip().startswith(f"- {pin} + NET "))
    last = next(index for index in range(first, len(lines)) if lines[index].rstrip().endswith(";"))
    count = int(lines[start].split()[1])
    lines[start] = f"PINS {count - 1} ;"
    del lines[first:last + 1]
    open(output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
