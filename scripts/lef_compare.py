#!/usr/bin/env python3
"""Outline and pins of two LEF abstracts

Compares the macro's class, origin, size and symmetry, and every pin in file order with its
direction, use and shapes, leaving out the obstructions. With --pins, for a block of another
outline, only the pins' names, order, direction and use are compared, and each signal pin of the
second file must have shapes, all on M7 or below. Prints each difference and exits with 1 when there
is one, or when a file holds no macro or no pin.
"""

import argparse
import re
import sys

SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}


def read_abstract(path):
    header = []
    pins = []
    pin = None
    in_macro = False
    in_obstruction = False
    try:
        lef = open(path)
    except OSError as error:
        sys.exit(f"lef-compare: FAIL cannot read {path}: {error.strerror}")
    with lef:
        for line in lef:
            text = line.strip()
            if text.startswith("MACRO "):
                in_macro = True
                header.append(text)
                continue
            if not in_macro:
                continue
            if text == "OBS":
                in_obstruction = True
                continue
            if in_obstruction:
                if text == "END":
                    in_obstruction = False
                continue
            found = re.match(r"PIN (\S+)", text)
            if found:
                pin = [found.group(1)]
                pins.append(pin)
                continue
            if pin is not None:
                if re.match(rf"END {re.escape(pin[0])}$", text):
                    pin = None
                else:
                    pin.append(text)
                continue
            if re.match(r"END \S+$", text) and not text.startswith("END LIBRARY"):
                in_macro = False
                continue
            if text and not text.startswith("END"):
                header.append(text)
    if not header or not pins:
        sys.exit(f"lef-compare: FAIL no macro or no pin in {path}")
    return header, pins


def pin_attribute(pin, keyword):
    for text in pin[1:]:
        found = re.match(rf"{keyword} (\S+) ;$", text)
        if found:
            return found.group(1)
    return None


def pin_layers(pin):
    return {found.group(1) for text in pin[1:] for found in [re.match(r"LAYER (\S+) ;$", text)] if found}


def compare_pins(reference, other, pins_a, pins_b):
    differences = []
    for index, (pin_a, pin_b) in enumerate(zip(pins_a, pins_b)):
        if pin_a[0] != pin_b[0]:
            differences.append(f"pin {index}: {pin_a[0]} against {pin_b[0]}")
            continue
        for keyword in ("DIRECTION", "USE"):
            value_a, value_b = pin_attribute(pin_a, keyword), pin_attribute(pin_b, keyword)
            if value_a is None or value_b is None:
                differences.append(f"pin {pin_a[0]}: no {keyword} line")
            elif value_a != value_b:
                differences.append(f"pin {pin_a[0]}: {keyword} {value_a} against {value_b}")
    if len(pins_a) != len(pins_b):
        differences.append(f"pins: {len(pins_a)} against {len(pins_b)}")

    # Signal shapes within the block's routing layers
    for pin in pins_b:
        if pin_attribute(pin, "USE") in ("POWER", "GROUND"):
            continue
        layers = pin_layers(pin)
        if not layers:
            differences.append(f"pin {pin[0]}: no shape")
        elif layers - SIGNAL_LAYERS:
            differences.append(f"pin {pin[0]}: shapes on {' '.join(sorted(layers - SIGNAL_LAYERS))}, above M7")

    print(f"lef-compare: {reference} against {other}: {len(pins_a)} and {len(pins_b)} pins, names, order, direction and use")
    for difference in differences[:20]:
        print(f"lef-compare: {difference}")
    if differences:
        print(f"lef-compare: FAIL {len(differences)} differences in the pins, outline and places left out")
        sys.exit(1)
    print("lef-compare: PASS every pin in the same order with the same direction and use, each signal pin on M7 or below, outline and places left out")


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts")
    parser.add_argument("--pins", action="store_true", help="compare pin names, order, direction and use only")
    parser.add_argument("reference")
    parser.add_argument("other")
    arguments = parser.parse_args()
    reference, other = arguments.reference, arguments.other
    header_a, pins_a = read_abstract(reference)
    header_b, pins_b = read_abstract(other)
    if arguments.pins:
        compare_pins(reference, other, pins_a, pins_b)
        return
    differences = []

    # Outline and class
    for line_a, line_b in zip(header_a, header_b):
        if line_a != line_b:
            differences.append(f"macro: '{line_a}' against '{line_b}'")
    if len(header_a) != len(header_b):
        differences.append(f"macro: {len(header_a)} header lines against {len(header_b)}")

    # Pins in order, with their shapes
    for index, (pin_a, pin_b) in enumerate(zip(pins_a, pins_b)):
        if pin_a[0] != pin_b[0]:
            differences.append(f"pin {index}: {pin_a[0]} against {pin_b[0]}")
        elif pin_a != pin_b:
            differences.append(f"pin {pin_a[0]}: shapes or direction differ")
    if len(pins_a) != len(pins_b):
        differences.append(f"pins: {len(pins_a)} against {len(pins_b)}")

    size = next((line for line in header_a if line.startswith("SIZE")), "no size")
    print(f"lef-compare: {reference} against {other}: {len(pins_a)} and {len(pins_b)} pins, {size}")
    for difference in differences[:20]:
        print(f"lef-compare: {difference}")
    if differences:
        print(f"lef-compare: FAIL {len(differences)} differences, obstructions left out")
        sys.exit(1)
    print("lef-compare: PASS outline, class and every pin in the same order with the same shapes, obstructions left out")


if __name__ == "__main__":
    main()
