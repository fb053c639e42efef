#!/usr/bin/env python3
"""Damaged copy of a LEF abstract, with two pins swapped in file order, or one pin's direction or layer changed"""

import argparse
import re
import sys


def pin_blocks(text):
    return {found.group(1): found for found in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)}


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a LEF abstract")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--swap", nargs=2, metavar="PIN", help="swap two pins in file order")
    parser.add_argument("--direction", nargs=2, metavar=("PIN", "DIRECTION"), help="give a pin another direction")
    parser.add_argument("--layer", nargs=2, metavar=("PIN", "LAYER"), help="put every shape of a pin on another layer")
    arguments = parser.parse_args()
    with open(arguments.source) as lef:
        text = lef.read()
    blocks = pin_blocks(text)
    names = (arguments.swap or []) + [pair[0] for pair in (arguments.direction, arguments.layer) if pair]
    for name in names:
        if name not in blocks:
            sys.exit(f"damage: FAIL no pin {name} in {arguments.source}")

    # Swap two pin blocks in the file
    if arguments.swap:
        first, second = sorted((blocks[name] for name in arguments.swap), key=lambda block: block.start())
        text = (text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0)
                + text[second.end():])
        print(f"damage: pins {first.group(1)} and {second.group(1)} swapped in order")

    # Change one direction
    if arguments.direction:
        name, direction = arguments.direction
        block = pin_blocks(text)[name]
        changed, count = re.subn(r"DIRECTION \S+ ;", f"DIRECTION {direction} ;", block.group(0), count=1)
        if not count:
            sys.exit(f"damage: FAIL pin {name} has no DIRECTION line")
        text = text[:block.start()] + changed + text[block.end():]
        print(f"damage: pin {name} made {direction}")

    # Move one pin's shapes to another layer
    if arguments.layer:
        name, layer = arguments.layer
        block = pin_blocks(text)[name]
        changed, count = re.subn(r"LAYER \S+ ;", f"LAYER {layer} ;", block.group(0))
        if not count:
            sys.exit(f"damage: FAIL pin {name} has no shape")
        text = text[:block.start()] + changed + text[block.end():]
        print(f"damage: pin {name} put on {layer}")

    with open(arguments.target, "w") as lef:
        lef.write(text)
    print(f"damage: written to {arguments.target}")


if __name__ == "__main__":
    main()
