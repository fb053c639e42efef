#!/usr/bin/env python3
"""Supply feed points of ratid for sign-off."""

import re
import sys

# A parent joins the block's M8 supply straps from M9 straps, one pair every 21.6 um across the die.
PARENT_PITCH = 21.6
PARENT_OFFSET = {"VDD": 5.4, "VSS": 16.2}


def m8_straps(def_path):
    """Return {net: [(y, x_from, x_to)]} of the M8 stripes in a DEF, in microns."""
    straps = {}
    net = None
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"M8 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if shape and net:
                    _, x1, y1, x2, y2 = (int(value) / 1000.0 for value in shape.groups())
                    if y1 == y2:
                        straps.setdefault(net, []).append((y1, min(x1, x2), max(x1, x2)))
    return straps


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py FINAL.def")
    straps = m8_straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"power_sources: no M8 stripes of {net} in {sys.argv[1]}")
        points = []
        for y, x_from, x_to in sorted(straps[net]):
            x = PARENT_OFFSET[net]
            while x < x_to:
                if x > x_from + 0.8:
                    points.append(f'["M8", {x:.2f}, {y:.2f}]')
                x += PARENT_PITCH
        print(f"sources.{net} = [{', '.join(points)}]")
        print(f"power_sources: {net} fed at {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
