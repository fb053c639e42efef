#!/usr/bin/env python3
"""Damaged copy of a parasitics folder: one memory's clock net made a hundred times slower.

Copies SS.spef, TT.spef and FF.spef from SOURCE to TARGET. In each, the net that reaches the clock pin
of the first capture memory (u_capture ... u_ram, pin clk) gets every resistance and every capacitance
multiplied by 100, so that the memory's clock arrives far later than any register's.
"""

import re
import sys
from pathlib import Path

FACTOR = 100.0
MEMORY = re.compile(r"^u_capture\..*\.u_ram$")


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
    memories = sorted(key for key, name in names.items() if MEMORY.match(name))
    if not memories:
        raise SystemExit("damage: no capture memory in the name map")
    memory = memories[0]
    pin = f"{memory}:clk"

    lines = text.split("\n")
    out = []
    index = 0
    damaged = None
    while index < len(lines):
        line = lines[index]
        if line.startswith("*D_NET") and damaged is None:
            end = index
            while not lines[end].startswith("*END"):
                end += 1
            block = lines[index:end + 1]
            conn = [entry for entry in block if entry.startswith("*I ")]
            if any(entry.split()[1] == pin for entry in conn):
                damaged = names.get(block[0].split()[1], block[0].split()[1])
                section = ""
                for entry in block:
                    words = entry.split()
                    if entry.startswith("*D_NET"):
                        words[2] = f"{float(words[2]) * FACTOR:g}"
                        entry = " ".join(words)
                    elif entry.startswith("*"):
                        section = words[0]
                    elif section in ("*CAP", "*RES") and words:
                        words[-1] = f"{float(words[-1]) * FACTOR:g}"
                        entry = " ".join(words)
                    out.append(entry)
                index = end + 1
                continue
        out.append(line)
        index += 1
    if damaged is None:
        raise SystemExit(f"damage: no net reaches {names[memory]}/clk")
    return "\n".join(out), f"{damaged} (to {names[memory]}/clk)"


def main() -> None:
    if len(sys.argv) != 3:
        raise SystemExit("usage: damage_spef.py SOURCE_DIR TARGET_DIR")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for corner in ("SS", "TT", "FF"):
        path = source / f"{corner}.spef"
        if not path.is_file():
            raise SystemExit(f"damage: missing {path}")
        text, net = damage(path.read_text())
        (target / f"{corner}.spef").write_text(text)
        print(f"damage: {corner}: net {net}: resistance and capacitance times {FACTOR:g}")


if __name__ == "__main__":
    main()
