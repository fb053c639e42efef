#!/usr/bin/env python3
"""Static drop map of one rail

Reads the voltage of every supply terminal from sign-off's static drop run (the rail's voltage CSV) and
prints, for each square of the die, its worst drop as a share of the supply in tenths of a percent
('.' below 0.5%, digits 5 to 9 for 0.5% to 0.9%, letters from A for 1.0%, 1.1%, ...), top row first,
with the worst terminal. Fails on an unread row or an empty file.
"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--width", type=float, default=215.838)
    parser.add_argument("--height", type=float, default=143.910)
    parser.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()

    columns = int(args.width // args.bin) + 1
    rows = int(args.height // args.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    peak = (0.0, None)
    count = 0

    # Drop of each terminal
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"drop-map: FAIL unread row in {args.voltages}: {row}")
            drop = args.supply - voltage if args.rail == "VDD" else voltage
            share = 100.0 * drop / args.supply
            cell = (min(rows - 1, int(y // args.bin)), min(columns - 1, int(x // args.bin)))
            if worst[cell[0]][cell[1]] is None or share > worst[cell[0]][cell[1]]:
                worst[cell[0]][cell[1]] = share
            if share > peak[0]:
                peak = (share, f"{row['Instance']} at ({x:.1f}, {y:.1f}) um")
            count += 1
    if not count:
        sys.exit(f"drop-map: FAIL no terminal in {args.voltages}")

    # One character a square
    def mark(share):
        if share is None:
            return " "
        tenths = int(share * 10)
        if tenths < 5:
            return "."
        if tenths < 10:
            return str(tenths)
        return chr(ord("A") + tenths - 10)

    print(f"drop-map: {args.rail} {count} terminals, worst {peak[0]:.2f}% at {peak[1]}, "
          f"{args.bin:g} um squares, top row first")
    for row in reversed(worst):
        print("  " + "".join(mark(share) for share in row))


if __name__ == "__main__":
    main()
