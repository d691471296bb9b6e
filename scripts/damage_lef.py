#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=["shift", "delete"])
    parser.add_argument("pin")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--shift", type=Decimal, default=Decimal("0.48"))
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().splitlines(keepends=True)
    pin = re.escape(arguments.pin)
    starts = [index for index, line in enumerate(lines) if re.fullmatch(rf"\s*PIN {pin}\s*", line)]
    ends = [index for index, line in enumerate(lines) if re.fullmatch(rf"\s*END {pin}\s*", line)]
    if len(starts) != 1 or len(ends) != 1:
        sys.exit(f"damage_lef: pin {arguments.pin} not found once in {arguments.source}")
    start, end = starts[0], ends[0]

    if arguments.damage == "delete":
        del lines[start:end + 1]
    else:
        # First RECT of the pin moves in x
        rects = [index for index in range(start, end) if lines[index].split()[:1] == ["RECT"]]
        if not rects:
            sys.exit(f"damage_lef: pin {arguments.pin} has no RECT")
        indent, x1, y1, x2, y2 = re.fullmatch(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s*", lines[rects[0]]).groups()
        x1, x2 = (Decimal(value) + arguments.shift for value in (x1, x2))
        lines[rects[0]] = f"{indent}RECT  {x1} {y1} {x2} {y2} ;\n"

    with open(arguments.target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
