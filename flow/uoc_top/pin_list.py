#!/usr/bin/env python3
"""Writes the signal pin shapes of a placed level's DEF as a list that the floorplan can place again."""

import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ .*\+ USE (\S+)")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"^\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_list.py DEF LIST")
    pins = []
    inside = False
    name = shape = None
    with open(sys.argv[1]) as design:
        for line in design:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif not inside:
                continue
            elif match := PIN.match(line):
                name, shape = (match.group(1), None) if match.group(2) == "SIGNAL" else (None, None)
            elif name and (match := LAYER.match(line)):
                if shape is not None:
                    sys.exit(f"pin_list: {name} has more than one shape")
                shape = (match.group(1), *map(int, match.groups()[1:]))
            elif name and line.strip().startswith("+ PLACED"):
                match = PLACED.match(line)
                if not match or shape is None:
                    sys.exit(f"pin_list: {name} is not placed as one shape facing north: {line.strip()}")
                x, y = map(int, match.groups())
                layer, x1, y1, x2, y2 = shape
                pins.append(f"{name} {layer} {x + x1} {y + y1} {x + x2} {y + y2}")
                name = None
    if not pins:
        sys.exit(f"pin_list: no signal pin in {sys.argv[1]}")
    with open(sys.argv[2], "w") as out:
        out.write(f"# signal pins of release 1.x's top, in database units: name, layer and box;\n")
        out.write(f"# written by flow/uoc_top/pin_list.py from the top's floorplan DEF (make uoc_top-pin-list)\n")
        out.write("\n".join(pins) + "\n")
    print(f"pin_list: {len(pins)} signal pins")


if __name__ == "__main__":
    main()
