#!/usr/bin/env python3
"""Fails on any instance in a netlist or DEF whose cell is neither a macro nor on the approved list."""

import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402


def fail(message):
    print(f"check_cells: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def verilog_instances(path):
    try:
        modules = netlist.parse(path)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))
    return [(f"{module.name}/{name}", cell)
            for module in modules.values()
            for cell, name, _ in module.instances
            if cell not in modules]


def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not section:
        fail("no COMPONENTS section in the DEF")
    instances = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component: {entry.strip()[:80]!r}")
        instances.append((words[1], words[2]))
    if len(instances) != int(section.group(1)):
        fail(f"COMPONENTS declares {section.group(1)} entries, {len(instances)} read")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="Verilog netlist or DEF")
    parser.add_argument("--cells", type=Path, required=True, help="approved list, one cell a line")
    parser.add_argument("--macro", action="append", default=[], help="glob for macro and partition cells")
    args = parser.parse_args()

    approved = {line.strip() for line in read_text(args.cells).splitlines() if line.strip()}
    if not approved:
        fail(f"{args.cells} is empty")
    macros = args.macro or ["fakeram*", "fakeregfile*"]

    if ".def" in args.design.suffixes:
        instances = def_instances(read_text(args.design))
    else:
        instances = verilog_instances(args.design)
    if not instances:
        fail(f"no instances in {args.design}")

    offending = []
    macro_count = 0
    for name, cell in instances:
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
            macro_count += 1
        elif cell not in approved:
            offending.append((name, cell))

    for name, cell in offending:
        print(f"  {cell:32s} {name}")
    print(f"check_cells: {args.design}: {len(instances)} instances, {macro_count} macros, "
          f"{len(offending)} outside the approved list")
    sys.exit(1 if offending else 0)


if __name__ == "__main__":
    main()
