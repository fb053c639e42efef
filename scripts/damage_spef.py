#!/usr/bin/env python3
"""Damaged copy of a parasitics folder: one memory's write clock pin reached through 300 kohm.

Copies SS.spef, TT.spef and FF.spef from SOURCE to TARGET. In each, the resistor that ends at the
write clock pin (wclk) of the first bin memory (u_prefix.u_bin_memory ... u_macro) is set to 300,000 ohm,
so that this one pin's clock arrives far later than any register's. The memory's read clock pin, on the
same net, keeps its own arrival: the pin is one that is not a register clock pin in the timer.
"""

import re
import sys
from pathlib import Path

OHMS = 300000.0
MEMORY = re.compile(r"^u_prefix\.u_bin_memory\..*\.u_macro$")


def damage(text: str) -> tuple[str, str]:
    names = {}
    in_map = False
    for line in text.splitlines():
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if not line.strip():
                continue
            if not line.startswith("*") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            key, _, name = line.partition(" ")
            names[key] = name.strip().replace("\\", "")
    memories = sorted((name, key) for key, name in names.items() if MEMORY.match(name))
    if not memories:
        raise SystemExit("damage: no bin memory in the name map")
    memory_name, memory = memories[0]
    pin = f"{memory}:wclk"

    lines = text.split("\n")
    section = ""
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if line.startswith("*D_NET") or line.startswith("*END"):
            section = ""
        elif line.startswith("*"):
            section = words[0]
        elif section == "*RES" and len(words) == 4 and pin in words[1:3]:
            words[3] = f"{OHMS:g}"
            lines[index] = " ".join(words)
            changed += 1
    if not changed:
        raise SystemExit(f"damage: no resistor ends at {memory_name}/wclk")
    return "\n".join(lines), f"{memory_name}/wclk, {changed} resistor"


def main() -> None:
    if len(sys.argv) != 3:
        raise SystemExit("usage: damage_spef.py SOURCE_DIR TARGET_DIR")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for corner in ("SS", "TT", "FF"):
        path = source / f"{corner}.spef"
        if not path.is_file():
            raise SystemExit(f"damage: missing {path}")
        text, where = damage(path.read_text())
        (target / f"{corner}.spef").write_text(text)
        print(f"damage: {corner}: {where} set to {OHMS:g} ohm")


if __name__ == "__main__":
    main()
