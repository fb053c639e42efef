#!/usr/bin/env python3
"""Damaged copy of a block's reference file: core_clk's pin swapped for the register farthest from the mean.

Usage: damage_references.py REFERENCE_SDC ARRIVALS_FUNC_SS COPY
ARRIVALS_FUNC_SS is the SS arrival list (clock, pin, early, late) that scripts/reference_pins.tcl wrote for the
functional mode; the pin farthest from the mean late arrival is taken.
"""

import re
import sys
from pathlib import Path


def main() -> None:
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, arrivals, copy = (Path(arg) for arg in sys.argv[1:])
    times = {}
    for line in arrivals.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "core_clk":
            times[words[1].strip("{}")] = float(words[3])
    if not times:
        raise SystemExit(f"damage: no core_clk arrival in {arrivals}")
    mean = sum(times.values()) / len(times)
    pin = max(sorted(times), key=lambda name: abs(times[name] - mean))
    text = source.read_text()
    damaged, count = re.subn(r"^set ::ratid_core_reference .*$", f"set ::ratid_core_reference {{{pin}}}", text,
                             flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"damage: no core_clk reference in {source}")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(damaged)
    print(f"damage: core_clk reference {pin}, {times[pin] - mean:+.1f} ps from the SS mean late arrival")


if __name__ == "__main__":
    main()
