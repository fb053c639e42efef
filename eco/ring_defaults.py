#!/usr/bin/env python3
# Changed reset defaults of the configuration ring

import argparse
import re
import sys


def defaults(path):
    """Return the DEFAULTS localparam of a ring source as an integer and its width."""
    text = open(path).read()
    match = re.search(r"localparam\s*\[(\d+):0\]\s*DEFAULTS\s*=\s*\{(.*?)\};", text, re.S)
    if not match:
        sys.exit(f"ring_defaults: FAIL no DEFAULTS in {path}")
    width = int(match.group(1)) + 1
    value = 0
    total = 0
    for field in re.sub(r"//[^\n]*", "", match.group(2)).split(","):
        term = re.fullmatch(r"\s*(\d+)'d(\d+)\s*", field)
        if not term:
            sys.exit(f"ring_defaults: FAIL unreadable field '{field.strip()}' in {path}")
        bits, number = int(term.group(1)), int(term.group(2))
        if number >= 1 << bits:
            sys.exit(f"ring_defaults: FAIL {field.strip()} does not fit in {path}")
        value = (value << bits) | number
        total += bits
    if total != width:
        sys.exit(f"ring_defaults: FAIL fields of {path} give {total} bits, not {width}")
    return value, width


parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--plan", required=True)
args = parser.parse_args()

old, width = defaults(args.released)
new, new_width = defaults(args.patched)
if width != new_width:
    sys.exit(f"ring_defaults: FAIL the patch changes the width from {width} to {new_width}")

# Write one line per changed bit
changed = [bit for bit in range(width) if (old ^ new) >> bit & 1]
with open(args.plan, "w") as plan:
    plan.write(f"# Changed ring defaults, written by eco/ring_defaults.py from {args.patched}\n")
    for bit in changed:
        plan.write(f"eco_default {bit} {old >> bit & 1} {new >> bit & 1}\n")
for bit in changed:
    print(f"ring_defaults: bit {bit} from {old >> bit & 1} to {new >> bit & 1}")
print(f"ring_defaults: {len(changed)} changed bits")
if not changed:
    sys.exit("ring_defaults: FAIL the patch changes no default")
