#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist: instances by Vt flavour, from the cell names."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def mix(netlist):
    counts = {name: 0 for name, _ in FLAVOURS}
    other = 0
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        for name, suffix in FLAVOURS:
            if cell.endswith(suffix):
                counts[name] += 1
                break
        else:
            other += 1
    return counts, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts, other = mix(args.netlist)
    total = sum(counts.values())
    if total == 0:
        print(f"vt_mix: no kit cell found in {args.netlist}", file=sys.stderr)
        return 1
    for name, _ in FLAVOURS:
        print(f"{name:5s} {counts[name]:7d} {100.0 * counts[name] / total:6.1f}%")
    print(f"total {total:7d} kit cells, {other} macros and blocks")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt:
        print(f"vt_mix: FAIL, SLVT is {share:.1f}% of the kit cells (at most {args.max_slvt}%)")
        return 1
    print("vt_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
