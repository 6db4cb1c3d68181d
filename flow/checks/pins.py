#!/usr/bin/env python3
"""Compares the signal pins and size of two abstracts of one level, such as a speed grade's top against release 1.x's."""

import argparse
import re
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    shapes = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin, use, shapes = words[1], "SIGNAL", []
            elif pin is not None and words[0] == "USE":
                use = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None:
                    sys.exit(f"pins: {path}:{number}: RECT outside a LAYER")
                shapes.append((layer, tuple(words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    if not shapes:
                        sys.exit(f"pins: {path}: pin {pin} has no shape")
                    pins[pin] = sorted(shapes)
                pin = None
    if size is None or not pins:
        sys.exit(f"pins: {path}: no SIZE or no signal pin read")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the abstract under test")
    parser.add_argument("--reference", required=True, help="the abstract whose pins it must keep")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    reference_size, reference_pins = read_lef(args.reference)
    faults = []
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(reference_pins)):
        if pins[name] != reference_pins[name]:
            faults.append(f"pin {name} moved: {pins[name]} against {reference_pins[name]}")

    for fault in faults[:20]:
        print(f"pins: {fault}")
    if faults:
        print(f"pins: FAIL, {len(faults)} differences in {len(reference_pins)} signal pins of {args.reference}")
        return 1
    print(f"pins: PASS, {len(pins)} signal pins and the size {size[0]} x {size[1]} equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
