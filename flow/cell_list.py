#!/usr/bin/env python3
"""Approved cell list for ASAP7, generated from the installed Liberty and LEF views."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CELL_NAME = re.compile(
    r"^(?P<base>[A-Za-z0-9_]+?)"
    r"(?:x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[A-Za-z]*))?"
    r"_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$"
)
CELL_GROUP = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.MULTILINE)
SEQUENTIAL = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank)\s*\(|clock_gating_integrated_cell", re.MULTILINE)
COMPLEX_GATE = re.compile(r"^(AOI|OAI|AO|OA)(\d+)$|^([AO]\d+)+I?$")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}


def fail(message):
    print(f"cell_list: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(lib_dir):
    cells = {}
    files = sorted(p for p in lib_dir.iterdir() if p.name.startswith("asap7sc7p5t_") and ".lib" in p.name)
    if not files:
        fail(f"no ASAP7 standard-cell Liberty in {lib_dir}")
    for path in files:
        text = read_text(path)
        starts = list(CELL_GROUP.finditer(text))
        if not starts:
            fail(f"no cell groups in {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            sequential = bool(SEQUENTIAL.search(text, match.end(), end))
            name = match.group(1)
            cells[name] = cells.get(name, False) or sequential
    return cells, files


def physical_cells(lef_dir):
    cells = set()
    files = sorted(lef_dir.glob("asap7sc7p5t_*.lef"))
    if not files:
        fail(f"no ASAP7 standard-cell LEF in {lef_dir}")
    for path in files:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 3 and words[0] == "CLASS" and words[1] == "CORE":
                if words[2].rstrip(";") in PHYSICAL_CLASSES:
                    cells.add(macro)
                macro = None
    return cells


def group_sizes(base):
    if not COMPLEX_GATE.match(base):
        return []
    return [int(digit) for digit in re.findall(r"\d", base)]


def drive_strength(text):
    if text is None:
        return None
    if text.startswith("p"):
        return float("0." + text[1:])
    return float(text.replace("p", "."))


def reason_to_drop(name, sequential, physical):
    match = CELL_NAME.match(name)
    if not match:
        fail(f"cell name {name} does not follow the kit's pattern")
    if physical:
        return None
    drive = drive_strength(match.group("drive"))
    if drive is not None and drive < 1.0:
        return "below unit drive"
    if any(size >= 3 for size in group_sizes(match.group("base"))):
        return "three-input group"
    if sequential and match.group("vt") == "SL":
        return "SLVT sequential"
    return None


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--lib-dir", type=Path, default=platform / "lib" / "NLDM")
    parser.add_argument("--lef-dir", type=Path, default=platform / "lef")
    args = parser.parse_args()

    sequential, lib_files = liberty_cells(args.lib_dir)
    physical = physical_cells(args.lef_dir)

    approved = []
    dropped = []
    reasons = {}
    for name in sorted(set(sequential) | physical):
        reason = reason_to_drop(name, sequential.get(name, False), name in physical)
        if reason:
            dropped.append(name)
            reasons[reason] = reasons.get(reason, 0) + 1
        else:
            approved.append(name)

    for needed in ("DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"):
        if needed not in approved:
            fail(f"{needed} missing from the approved list, so the libraries look incomplete")

    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / "cells.txt").write_text("\n".join(approved) + "\n")
    (args.out_dir / "dont_use.txt").write_text("\n".join(dropped) + "\n")

    print(f"cell_list: {len(lib_files)} Liberty files, {len(approved)} approved, {len(dropped)} dropped")
    for reason, count in sorted(reasons.items()):
        print(f"cell_list:   {count:4d} {reason}")


if __name__ == "__main__":
    main()
