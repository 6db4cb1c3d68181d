#!/usr/bin/env python3
"""Report of an ECO against its start: cells and nets from the DEFs, slack from the timing files."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    print(f"eco report: {message}", file=sys.stderr)
    sys.exit(2)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.DOTALL | re.MULTILINE)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_def(path):
    """Cells by name (master, place) without fill, and nets by name (pins, wiring)."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(str(error))
    cells = {}
    for entry in section(text, "COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or FILL.match(words[2]):
            continue
        place = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        cells[unescape(words[1])] = (words[2], place.groups()[1:] if place else None)
    nets = {}
    for entry in re.split(r"^\s*- ", section(text, "NETS"), flags=re.MULTILINE):
        if not entry.strip():
            continue
        name, _, rest = entry.partition(" ")
        head, _, wiring = rest.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", head))
        segments = frozenset(" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring.rstrip().rstrip(";")))
        nets[unescape(name)] = (pins, segments)
    return cells, nets


def unescape(name):
    return name.replace("\\", "")


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--patch", required=True, help="DEF after the copied cones")
    parser.add_argument("--final", required=True, help="DEF after the timing ECO")
    parser.add_argument("--timing-changes", required=True, help="changes of the timing ECO (tsv)")
    parser.add_argument("--before", required=True, help="timing figures of the start")
    parser.add_argument("--after", required=True, help="timing figures of the final stage")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    patch_cells, _ = read_def(args.patch)
    final_cells, final_nets = read_def(args.final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(final_cells) & set(start_cells)
    resized = sorted(name for name in common if final_cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in common if final_cells[name][1] != start_cells[name][1])
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    rewired = sorted(name for name in set(final_nets) & set(start_nets) if final_nets[name] != start_nets[name])
    cone = [name for name in added if name in patch_cells]
    timing_added = [name for name in added if name not in patch_cells]
    before = read_figures(args.before)
    after = read_figures(args.after)

    lines = ["ECO uop_busy_fill_line on release 1.0's bank (build/uoc_bank/6_1_eco against the ECO's 8_2_eco)", ""]
    lines.append(f"{'cells added':<28}{len(added):>6}   {len(cone)} copied from the patched synthesis, {len(timing_added)} by the timing ECO")
    lines.append(f"{'cells removed':<28}{len(removed):>6}")
    lines.append(f"{'cells resized':<28}{len(resized):>6}")
    lines.append(f"{'cells moved':<28}{len(moved):>6}")
    lines.append(f"{'nets rerouted':<28}{len(rewired) + len(new_nets):>6}   {len(rewired)} start nets, {len(new_nets)} new")
    lines.append(f"{'nets removed':<28}{len(gone_nets):>6}")
    lines.append("")
    lines.append("setup at SS and hold at FF in mode func, ps, with sign-off's extraction of each database")
    lines.append(f"{'':<44}{'before':>10}{'after':>10}")
    for key, label in (("tag_data_setup", "tag to data address, setup at SS"),
                       ("cone_setup", "changed registers' inputs, setup at SS"),
                       ("cone_hold", "changed registers' inputs, hold at FF"),
                       ("bank_setup", "bank, setup at SS"),
                       ("bank_hold", "bank, hold at FF")):
        lines.append(f"{label:<44}{before.get(key, '-').split()[0]:>10}{after.get(key, '-').split()[0]:>10}")
    lines.append("")
    for key in ("tag_data_setup", "cone_setup", "cone_hold"):
        if key in after:
            lines.append(f"after, worst {key}: {after[key]}")
    lines.append("")

    lines.append("cells added")
    for name in added:
        lines.append(f"  {name:<44} {final_cells[name][0]}")
    lines.append("cells removed")
    for name in removed:
        lines.append(f"  {name:<44} {start_cells[name][0]}")
    lines.append("cells resized")
    for name in resized:
        lines.append(f"  {name:<44} {start_cells[name][0]} -> {final_cells[name][0]}")
    lines.append("cells moved")
    for name in moved:
        lines.append(f"  {name}")
    lines.append("nets rerouted")
    for name in sorted(rewired + new_nets):
        lines.append(f"  {name}")
    lines.append("nets removed")
    for name in gone_nets:
        lines.append(f"  {name}")
    lines.append("")
    lines.append("changes of the timing ECO")
    lines.extend("  " + line for line in Path(args.timing_changes).read_text().splitlines())
    print("\n".join(lines))


if __name__ == "__main__":
    main()
