#!/usr/bin/env python3
"""Holds a placed or final level and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

TARGETS = {
    "uoc_bank": {
        "aspect": 1.3,
        "utilization": 0.54,
        "top_layer": 6,
        "pins": [
            ("east", "upper", ["clk", "rst_n", "lookup_*", "fill_*", "inval_*"]),
            ("east", "lower", ["resp_*"]),
            ("east", None, ["scan_*"]),
        ],
    },
    "uoc_top": {
        "aspect": 1.5,
        "utilization": None,
        "top_layer": 7,
        "channel_um": 12.0,
        "pins": [
            ("north", None, ["clk", "rst_n", "fetch_*"]),
            ("south", None, ["uop_*", "build_*"]),
            ("east", None, ["snoop_*", "apb_*"]),
            ("west", None, ["scan_*"]),
        ],
    },
}
ASPECT_TOLERANCE = 0.05
UTILIZATION_TOLERANCE = 0.05
MAX_CHAIN = 600
MAX_SLVT = 0.35
ORIENTATIONS = {"N", "FN"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, passed, name, text):
        print(f"{'pass' if passed else 'FAIL'}  {name:22s} {text}")
        if not passed:
            self.failures += 1


def fail(message):
    print(f"targets: {message}", file=sys.stderr)
    sys.exit(2)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "CORE", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path}: no UNITS")
    scale = float(units.group(1))

    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not area:
        fail(f"{path}: no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]

    components = []
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not section:
        fail(f"{path}: no COMPONENTS")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components.append({
            "name": words[1],
            "master": words[2],
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
        })
    if len(components) != int(section.group(1)):
        fail(f"{path}: COMPONENTS declares {section.group(1)}, {len(components)} read")

    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.DOTALL | re.MULTILINE)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
        pins.append({
            "name": words[1],
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "layer": layer.group(1) if layer else None,
        })

    layers = set()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.DOTALL | re.MULTILINE)
    if section:
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)))
    return points, components, pins, layers


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def edge_of(point, box, tolerance=1.0):
    x, y = point
    (left, bottom), (right, top) = box
    if abs(x - left) <= tolerance:
        return "west"
    if abs(x - right) <= tolerance:
        return "east"
    if abs(y - bottom) <= tolerance:
        return "south"
    if abs(y - top) <= tolerance:
        return "north"
    return "inside"


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(report, target, points):
    if len(points) != 2:
        report.line(False, "outline", f"die is a polygon of {len(points)} points, not a rectangle")
        return None
    (left, bottom), (right, top) = points
    width, height = right - left, top - bottom
    aspect = width / height
    low, high = target["aspect"] * (1 - ASPECT_TOLERANCE), target["aspect"] * (1 + ASPECT_TOLERANCE)
    report.line(low <= aspect <= high, "outline",
                f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 (target {target['aspect']}:1, {low:.3f} to {high:.3f})")
    return points


def check_utilization(report, target, points, components, masters):
    (left, bottom), (right, top) = points
    used = 0.0
    for component in components:
        if PHYSICAL.match(component["master"]) and not component["master"].startswith("TAPCELL"):
            continue
        width, height = masters[component["master"]]["size"]
        used += width * height
    share = used / ((right - left) * (top - bottom))
    if target["utilization"] is None:
        report.line(True, "utilization", f"{share:.1%} of the die (no target at this level)")
        return
    low, high = target["utilization"] - UTILIZATION_TOLERANCE, target["utilization"] + UTILIZATION_TOLERANCE
    report.line(low <= share <= high, "utilization",
                f"{share:.1%} of the die, macros and cells (target {target['utilization']:.0%}, {low:.0%} to {high:.0%})")


def check_macros(report, components, masters, settings):
    blocks = [c for c in components if masters[c["master"]]["class"] == "BLOCK"]
    cells = [c for c in components if masters[c["master"]]["class"] != "BLOCK" and c["location"]
             and not PHYSICAL.match(c["master"])]
    unplaced = [c["name"] for c in blocks if c["location"] is None]
    report.line(not unplaced, "macros placed", f"{len(blocks)} macros" + (f", unplaced: {unplaced[:5]}" if unplaced else ""))
    turned = [f"{c['name']} {c['orient']}" for c in blocks if c["location"] and c["orient"] not in ORIENTATIONS]
    report.line(not turned, "macro orientation",
                "every macro N or FN" if not turned else f"{len(turned)} not N or FN: {turned[:5]}")

    if "macro_halo" not in settings:
        report.line(False, "macro keep-out", "the level's settings give no macro_halo")
        return blocks
    halo = float(settings["macro_halo"])
    intruders = []
    boxes = [footprint(c, masters) for c in blocks if c["location"]]
    for cell in cells:
        box = footprint(cell, masters)
        for left, bottom, right, top in boxes:
            if overlap(box, (left - halo, bottom - halo, right + halo, top + halo)):
                intruders.append(cell["name"])
                break
    report.line(halo > 0 and not intruders, "macro keep-out",
                f"{halo} um halo, {len(intruders)} cells inside it" + (f": {intruders[:5]}" if intruders else ""))
    return blocks


def check_channels(report, target, points, blocks, masters):
    (left, bottom), (right, top) = points
    partitions = [c for c in blocks if not c["master"].startswith("fake") and c["location"]]
    if not partitions:
        report.line(False, "channels", "no partition instances found")
        return
    middle = (left + right) / 2
    widest = 0.0
    faults = []
    spine = []
    boxes = {c["name"]: footprint(c, masters) for c in partitions}
    for name, box in boxes.items():
        for side in ("north", "south", "east", "west"):
            if side == "north":
                gap = top - box[3]
                facing = [other[1] - box[3] for other in boxes.values() if other is not box
                          and other[1] >= box[3] and other[0] < box[2] and box[0] < other[2]]
            elif side == "south":
                gap = box[1] - bottom
                facing = [box[1] - other[3] for other in boxes.values() if other is not box
                          and other[3] <= box[1] and other[0] < box[2] and box[0] < other[2]]
            elif side == "east":
                gap = right - box[2]
                facing = [other[0] - box[2] for other in boxes.values() if other is not box
                          and other[0] >= box[2] and other[1] < box[3] and box[1] < other[3]]
            else:
                gap = box[0] - left
                facing = [box[0] - other[2] for other in boxes.values() if other is not box
                          and other[2] <= box[0] and other[1] < box[3] and box[1] < other[3]]
            gap = min([gap] + facing)
            faces_spine = (side == "east" and box[2] <= middle) or (side == "west" and box[0] >= middle)
            if faces_spine:
                spine.append(gap)
                continue
            widest = max(widest, gap)
            if gap > target["channel_um"] + 1e-3:
                faults.append(f"{name} {side} {gap:.2f} um")
    report.line(not faults, "channels",
                f"widest {widest:.2f} um (at most {target['channel_um']:.0f}), spine {min(spine, default=0):.2f} um"
                + (f"; {faults[:6]}" if faults else ""))


def check_pins(report, target, points, pins):
    if not pins:
        report.line(False, "pin sides", "no pins in the DEF")
        return
    (left, bottom), (right, top) = points
    half = (bottom + top) / 2
    faults = []
    for side, half_name, patterns in target["pins"]:
        members = [p for p in pins if any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", p["name"]))
                                          for pattern in patterns)]
        if not members:
            faults.append(f"no pin matches {patterns}")
        for pin in members:
            if pin["location"] is None:
                faults.append(f"{pin['name']} unplaced")
                continue
            edge = edge_of(pin["location"], points)
            if edge != side:
                faults.append(f"{pin['name']} on {edge}")
            elif half_name == "upper" and pin["location"][1] < half:
                faults.append(f"{pin['name']} in the lower half")
            elif half_name == "lower" and pin["location"][1] > half:
                faults.append(f"{pin['name']} in the upper half")
    report.line(not faults, "pin sides", f"{len(pins)} signal pins" + (f"; {len(faults)} misplaced: {faults[:6]}" if faults else ""))


def check_layers(report, target, settings, pins, routed):
    limit = target["top_layer"]
    faults = []
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            faults.append(f"settings give no {key}")
            continue
        highest = max(layer_number(name) or 0 for name in settings[key].split("-"))
        if highest > limit:
            faults.append(f"{key} {settings[key]}")
    pin_layers = {pin["layer"] for pin in pins if pin["layer"]}
    faults += [f"pin layer {name}" for name in sorted(pin_layers) if (layer_number(name) or 0) > limit]
    faults += [f"wires on {name}" for name in sorted(routed) if (layer_number(name) or 0) > limit]
    wiring = f"wires on {', '.join(sorted(routed, key=lambda n: layer_number(n) or 0))}" if routed else "not routed yet"
    report.line(not faults, "routing layers",
                f"M1 to M{limit}: settings {settings.get('signal_layers')}, {wiring}" + (f"; {faults}" if faults else ""))


def check_vt(report, components, masters):
    cells = [c for c in components if masters[c["master"]]["class"] != "BLOCK" and not PHYSICAL.match(c["master"])]
    slvt = sum(1 for c in cells if c["master"].endswith("_ASAP7_75t_SL"))
    share = slvt / len(cells) if cells else 0.0
    report.line(bool(cells) and share <= MAX_SLVT, "SLVT share",
                f"{slvt} of {len(cells)} cells, {share:.1%} (at most {MAX_SLVT:.0%})")


def check_chains(report, level, netlist_path, partition_paths):
    try:
        partitions = scan_chains.partition_views(partition_paths)
        modules = netlist.parse(netlist_path)
        if level not in modules:
            raise scan_chains.ScanError(f"no module {level} in {netlist_path}")
        chains, flops, faults = scan_chains.audit(modules[level], partitions)
    except (scan_chains.ScanError, netlist.NetlistError, OSError) as error:
        report.line(False, "scan chains", str(error))
        return
    lengths = [length for length, _, _ in chains.values()]
    long_chains = [f"{chain}: {length}" for chain, (length, _, _) in sorted(chains.items()) if length > MAX_CHAIN]
    report.line(bool(chains) and not long_chains and not faults, "scan chains",
                f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops (at most {MAX_CHAIN})"
                + (f"; too long {long_chains}" if long_chains else "")
                + (f"; {len(faults)} faults: {faults[:4]}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the same stage")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--partition", type=Path, action="append", default=[], help="netlist of a hardened partition")
    args = parser.parse_args()

    for path in [args.def_path, args.netlist, args.settings] + args.lef + args.partition:
        if not path.is_file():
            fail(f"no file {path}")
    target = TARGETS[args.level]
    masters = read_lefs(args.lef)
    points, components, pins, routed = read_def(args.def_path)
    unknown = sorted({c["master"] for c in components if c["master"] not in masters})
    if unknown:
        fail(f"masters without LEF: {unknown[:10]}")
    settings = read_settings(args.settings)

    print(f"targets: {args.level}, {args.def_path}")
    report = Report()
    if check_outline(report, target, points):
        check_utilization(report, target, points, components, masters)
        blocks = check_macros(report, components, masters, settings)
        if "channel_um" in target:
            check_channels(report, target, points, blocks, masters)
        check_pins(report, target, points, pins)
    check_layers(report, target, settings, pins, routed)
    check_vt(report, components, masters)
    check_chains(report, args.level, args.netlist, args.partition)

    if report.failures:
        print(f"targets: FAIL, {report.failures} targets missed")
        sys.exit(1)
    print("targets: PASS")


if __name__ == "__main__":
    main()
