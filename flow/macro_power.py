#!/usr/bin/env python3
"""Write a run-time copy of a kit macro's Liberty view whose internal power tables are zero.

The kit's fake SRAM views carry placeholder energies. Sign-off adds each macro's specified power
(power.macro_mw) to what its Liberty gives, so the drop analysis uses the specified figure alone
once the placeholder energies are gone. Timing, pins and every other table stay as the kit has them.
"""

import argparse
import re
import sys
from pathlib import Path

POWER_GROUP = re.compile(r"^(\s*)(rise_power|fall_power)\s*\(")
VALUES = re.compile(r'values\s*\((.*?)\)', re.S)


def zero_values(text):
    """Every number inside a values(...) statement replaced by 0."""
    return VALUES.sub(lambda match: "values (" + re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", "0", match.group(1)) + ")", text)


def strip_energy(lines):
    out = []
    group = []
    depth = 0
    changed = 0
    for line in lines:
        if depth == 0 and POWER_GROUP.match(line):
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        if depth > 0:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                out.append(zero_values("".join(group)))
                changed += 1
            continue
        out.append(line)
    if depth != 0:
        raise ValueError("unbalanced braces in a power group")
    return "".join(out), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text, changed = strip_energy(args.liberty.read_text().splitlines(keepends=True))
    if changed == 0:
        print(f"macro_power: no rise_power or fall_power table in {args.liberty}", file=sys.stderr)
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"macro_power: {args.output}, {changed} energy tables set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
