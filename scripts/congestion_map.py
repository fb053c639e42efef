#!/usr/bin/env python3
"""Congestion map of a global route

Bins the congested gcells of the global router's congestion report into squares of the die and prints
one character per square: '.' for none, a digit for the count of congested gcell edges (9 for nine or
more), so that two layouts can be set side by side. Fails on a report with an unread entry.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--width", type=float, default=215.838)
    parser.add_argument("--height", type=float, default=143.910)
    parser.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()

    columns = int(args.width // args.bin) + 1
    rows = int(args.height // args.bin) + 1
    counts = [[0] * columns for _ in range(rows)]
    entries = 0
    directions = {"Horizontal": 0, "Vertical": 0}

    # Read each violation with its box
    with open(args.report) as report:
        kind = None
        for line in report:
            found = re.match(r"violation type: (\w+) congestion", line)
            if found:
                kind = found.group(1)
                continue
            found = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                if kind not in directions:
                    sys.exit(f"congestion-map: FAIL box without a violation type in {args.report}")
                x = (float(found.group(1)) + float(found.group(3))) / 2
                y = (float(found.group(2)) + float(found.group(4))) / 2
                counts[min(rows - 1, int(y // args.bin))][min(columns - 1, int(x // args.bin))] += 1
                directions[kind] += 1
                entries += 1
                kind = None
                continue
            if line.strip() and not re.match(r"\s*(srcs|comment):", line):
                sys.exit(f"congestion-map: FAIL unread line in {args.report}: {line.strip()}")

    # Print the top row first
    print(f"congestion-map: {entries} congested gcell edges ({directions['Horizontal']} horizontal, "
          f"{directions['Vertical']} vertical) in {args.bin:g} um squares, top row first")
    for row in reversed(counts):
        print("  " + "".join("." if count == 0 else str(min(count, 9)) for count in row))


if __name__ == "__main__":
    main()
