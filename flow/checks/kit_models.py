#!/usr/bin/env python3
"""Simulation models of the kit cells that a design uses, one file, every Vt made from the RVT text."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT_CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL|SRAM))\b")


def write_models(model_dir, cells, out_path):
    texts = [path.read_text() for path in sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))]
    if not texts:
        raise ValueError(f"no kit models in {model_dir}")
    source = "\n".join(texts)

    # The kit repeats its primitives in every file; one copy of each is kept.
    primitives = {}
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", source, re.DOTALL | re.MULTILINE):
        primitives.setdefault(match.group(1), match.group(0))
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", source, re.DOTALL | re.MULTILINE):
        modules.setdefault(match.group(1), match.group(0))

    lines = ["`timescale 1ns/1ps"]
    lines.extend(primitives.values())
    missing = []
    for cell in sorted(cells):
        match = re.match(r"^(.*)_ASAP7_75t_(R|L|SL|SRAM)$", cell)
        if not match:
            continue
        base = match.group(1)
        if re.match(r"^(TAPCELL|FILLER|DECAP)", base):
            lines.append(f"module {cell};\nendmodule")
            continue
        if base not in modules:
            missing.append(cell)
            continue
        lines.append(modules[base].replace(f"{base}_ASAP7_75t_R", cell, 1))
    if missing:
        raise ValueError("no kit model for " + ", ".join(missing[:10]))
    Path(out_path).write_text("\n\n".join(lines) + "\n")


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("sources", type=Path, nargs="+")
    parser.add_argument("--models", type=Path, default=platform / "verilog" / "stdcell")
    args = parser.parse_args()

    cells = set()
    for source in args.sources:
        cells.update(KIT_CELL.findall(source.read_text()))
    try:
        write_models(args.models, cells, args.out)
    except (OSError, ValueError) as error:
        print(f"kit_models: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"kit_models: {len(cells)} kit cells")


if __name__ == "__main__":
    main()
