#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist: instances and cell area by Vt flavour, from the cell names."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = (("R", "_ASAP7_75t_R"), ("L", "_ASAP7_75t_L"), ("SL", "_ASAP7_75t_SL"))
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
MACRO = re.compile(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", re.DOTALL | re.MULTILINE)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.MULTILINE)


def flavour_of(cell):
    for name, suffix in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return None


def cell_counts(netlist):
    counts = {}
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        for match in MACRO.finditer(path.read_text()):
            size = SIZE.search(match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", default=[], help="cell LEF of every flavour, for the area columns")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share of the instances in percent")
    args = parser.parse_args()

    counts = cell_counts(args.netlist)
    instances = {name: 0 for name, _ in FLAVOURS}
    area = {name: 0.0 for name, _ in FLAVOURS}
    others = 0
    areas = cell_areas(args.lef) if args.lef else {}
    missing = []
    for cell, count in counts.items():
        name = flavour_of(cell)
        if name is None:
            others += count
            continue
        instances[name] += count
        if args.lef:
            if cell not in areas:
                missing.append(cell)
                continue
            area[name] += count * areas[cell]

    total = sum(instances.values())
    if total == 0:
        print(f"vt_mix: no kit cell found in {args.netlist}", file=sys.stderr)
        return 2
    if missing:
        print(f"vt_mix: no LEF size for {', '.join(sorted(missing)[:10])}", file=sys.stderr)
        return 2
    total_area = sum(area.values())

    # table, with the area columns where LEF was given
    rule = "=====  =========  ======" + ("  ==========  ======" if args.lef else "")
    print(f"Vt mix of {args.netlist}, {others} macro and partition instances left out")
    print()
    print(rule)
    print("Vt     instances  share" + ("   area (um2)  share" if args.lef else ""))
    print(rule)
    for name, _ in FLAVOURS + (("total", None),):
        count = total if name == "total" else instances[name]
        line = f"{name:5s}  {count:9d}  {share(count, total):5.1f}%"
        if args.lef:
            cells = total_area if name == "total" else area[name]
            line += f"  {cells:10.2f}  {share(cells, total_area):5.1f}%"
        print(line)
    print(rule)
    print()

    slvt = share(instances["SL"], total)
    if slvt > args.max_slvt:
        print(f"vt_mix: FAIL, SL is {slvt:.1f}% of the instances (at most {args.max_slvt}%)")
        return 1
    print(f"vt_mix: PASS, SL is {slvt:.1f}% of the instances (at most {args.max_slvt}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
