#!/usr/bin/env python3
"""Spare cells of a level: the list with places, the rules of the pool and its reach from the logic."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = (
    ("inverter", re.compile(r"^INVx")),
    ("buffer", re.compile(r"^BUFx")),
    ("nand2", re.compile(r"^NAND2x")),
    ("nor2", re.compile(r"^NOR2x")),
    ("xnor2", re.compile(r"^XNOR2x")),
    ("xor2", re.compile(r"^XOR2x")),
    ("aoi21", re.compile(r"^AOI21x")),
    ("oai21", re.compile(r"^OAI21x")),
    ("ao22", re.compile(r"^AO22x")),
    ("flop", re.compile(r"^SDFH")),
    ("tie", re.compile(r"^TIE(LO|HI)")),
)
GATE_KINDS = [name for name, _ in KINDS if name not in ("flop", "tie")]
SPARE = re.compile(r"^spare_([a-z_]+?\d+)_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TREE_CELL = re.compile(r"^(clkbuf|clk_)")


class CheckError(Exception):
    pass


def kind_of(master):
    for name, pattern in KINDS:
        if pattern.match(master):
            return name
    return None


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "CORE", "size": (0.0, 0.0), "inputs": [], "outputs": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    masters[name]["outputs" if pin["direction"] == "OUTPUT" else "inputs"].append(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        raise CheckError("no MACRO in the LEF files")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.DOTALL | re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    scale = float(units.group(1))
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not area:
        raise CheckError(f"{path}: no rectangular DIEAREA")
    die = [int(value) / scale for value in area.groups()]

    components = {}
    declared, body = section(text, "COMPONENTS", path)
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component {entry.strip()[:60]}")
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components[words[1]] = {
            "master": words[2],
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
            "status": placed.group(1) if placed else "UNPLACED",
        }
    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")

    nets = {}
    pins_of = {}
    declared, body = section(text, "NETS", path)
    count = 0
    for entry in body.split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)$", entry, re.DOTALL)
        if not match:
            raise CheckError(f"{path}: unparsed net {entry.strip()[:60]}")
        count += 1
        connections = match.group(2).split("+", 1)[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        nets[match.group(1)] = members
        for instance, pin in members:
            pins_of[(instance, pin)] = match.group(1)
    if count != declared:
        raise CheckError(f"{path}: NETS declares {declared}, {count} read")
    return die, components, nets, pins_of


def read_settings(paths):
    """set NAME VALUE lines, a braced value over several lines too"""
    settings = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text, re.MULTILINE):
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(share * len(ordered))) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--settings", type=Path, nargs="+", required=True, help="the level's settings, grade file last")
    parser.add_argument("--cells", type=Path, required=True, help="approved cell list")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--max-chain", type=int, default=600)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    masters = read_lefs(args.lef)
    die, components, nets, pins_of = read_def(args.def_path)
    settings = read_settings(args.settings)
    approved = set(args.cells.read_text().split())
    for key in ("spare_share", "spare_mix", "spare_flop", "spare_focus"):
        if key not in settings:
            raise CheckError(f"the settings give no {key}")
    share_target = float(settings["spare_share"][0])
    mix = dict(zip(settings["spare_mix"][0::2], map(int, settings["spare_mix"][1::2])))
    mix[settings["spare_flop"][0]] = 1
    focus = settings["spare_focus"][0::2]

    def size(name):
        master = components[name]["master"]
        if master not in masters:
            raise CheckError(f"{name}: master {master} is in no LEF")
        return masters[master]["size"]

    def centre(name):
        x, y = components[name]["location"]
        width, height = size(name)
        return x + width / 2, y + height / 2

    def driver(net):
        found = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif pin in masters.get(components[instance]["master"], {}).get("outputs", []):
                found.append((instance, pin))
        return found

    def through_buffers(instance, pin, port, cells=None):
        """None where the port drives the pin through buffers and inverters, else the reason"""
        for _ in range(64):
            net = pins_of.get((instance, pin))
            if net is None:
                return f"{instance}/{pin} is open"
            drivers = [entry for entry in driver(net) if not (entry[0] == "PIN" and entry[1] != port)]
            if len(drivers) != 1:
                return f"net {net} of {instance}/{pin} has {len(drivers)} drivers"
            instance, _ = drivers[0]
            if instance == "PIN":
                return None
            master = components[instance]["master"]
            if cells is not None:
                cells.append(instance)
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return f"net {net} is driven by {instance} ({master})"
            pin = "A"
        return f"{instance}/{pin} is more than 64 cells from {port}"

    # spares and logic
    spares = {}
    logic = []
    for name, component in components.items():
        master = component["master"]
        if SPARE.match(name):
            if kind_of(master) is None:
                fail(f"{name} ({master}) is of no spare kind")
                continue
            spares[name] = {"master": master, "kind": kind_of(master), "cluster": SPARE.match(name).group(1)}
        elif not PHYSICAL.match(master) and masters.get(master, {}).get("class") != "BLOCK":
            if component["location"] is None:
                raise CheckError(f"{name} is not placed")
            logic.append(name)
    if not logic:
        raise CheckError(f"{args.def_path}: no logic cells")

    # the list for the hand-off
    with args.output.open("w") as listing:
        listing.write(f"# spare cells of {args.level} in {args.def_path.name}: instance, master, kind, cluster, x and y in um, orientation\n")
        for name in sorted(spares, key=lambda item: (spares[item]["cluster"], item)):
            spare = spares[name]
            component = components[name]
            if component["location"] is None:
                fail(f"{name} is not placed")
                continue
            x, y = component["location"]
            listing.write(f"{plain(name)} {spare['master']} {spare['kind']} {spare['cluster']} {x:.3f} {y:.3f} {component['orient']}\n")

    pool = [name for name, spare in spares.items() if spare["kind"] != "tie"]
    clusters = sorted({spares[name]["cluster"] for name in pool})
    if not pool:
        fail(f"{args.level} holds no spare cells")
        print(f"spares: FAIL {args.level}, no spare cells among {len(logic)} logic cells")
        return 1

    # cells of the approved list, RVT, and the mix in every cluster
    for name, spare in spares.items():
        if spare["master"] not in approved:
            fail(f"{name} ({spare['master']}) is not on the approved list")
        if not spare["master"].endswith("_ASAP7_75t_R"):
            fail(f"{name} ({spare['master']}) is not RVT")
    for cluster in clusters:
        found = {}
        for name in pool:
            if spares[name]["cluster"] == cluster:
                found[spares[name]["master"]] = found.get(spares[name]["master"], 0) + 1
        if found != mix:
            missing = {master: count - found.get(master, 0) for master, count in mix.items() if found.get(master, 0) != count}
            extra = {master: count for master, count in found.items() if master not in mix}
            fail(f"cluster {cluster} differs from the mix: short {missing}, not in the mix {extra}")

    # pool against the rules
    share = len(pool) / len(logic)
    low, high = share_target * 2 / 3, share_target * 4 / 3
    if not low <= share <= high:
        fail(f"{len(pool)} spares are {share:.2%} of {len(logic)} logic cells, outside {low:.1%} to {high:.1%}")
    kinds = {}
    for name in pool:
        kinds.setdefault(spares[name]["kind"], []).append(name)
    inverters = len(kinds.get("inverter", [])) / len(pool)
    if not 0.45 <= inverters <= 0.55:
        fail(f"inverters are {inverters:.0%} of the spares, not about half")
    for kind in GATE_KINDS + ["flop"]:
        if kind not in kinds:
            fail(f"no spare {kind}")

    # flops: one a cluster, clocked from the tree, on scan_en and a chain, D tied
    tree = any(TREE_CELL.match(name) for name in components)
    flops = {}
    for name in kinds.get("flop", []):
        flops.setdefault(spares[name]["cluster"], []).append(name)
    for cluster in clusters:
        if len(flops.get(cluster, [])) != 1:
            fail(f"cluster {cluster} holds {len(flops.get(cluster, []))} flops")
    for name in kinds.get("flop", []):
        buffers = []
        reason = through_buffers(name, "CLK", args.clock, buffers)
        if reason:
            fail(f"{name} is not clocked from {args.clock}: {reason}")
        elif tree and not buffers:
            fail(f"{name} hangs on the {args.clock} port net, not on the tree")
        reason = through_buffers(name, "SE", "scan_en")
        if reason:
            fail(f"{name} is not on scan_en: {reason}")

    # chains from every scan_in port, through buffers, inverters and scan flops
    chain_of = {}
    lengths = {}
    for net, members in nets.items():
        for instance, port in members:
            if instance != "PIN" or not port.startswith("scan_in"):
                continue
            frontier = [net]
            seen = set()
            length = 0
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for load, pin in nets.get(current, []):
                    if load == "PIN":
                        continue
                    master = components[load]["master"]
                    next_net = None
                    if master.startswith("SDFH") and pin == "SI":
                        length += 1
                        chain_of[load] = port
                        next_net = pins_of.get((load, "QN"))
                    elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                        next_net = pins_of.get((load, "Y"))
                    if next_net:
                        frontier.append(next_net)
            lengths[port] = length
    for name in kinds.get("flop", []):
        if name not in chain_of:
            fail(f"{name} is on no scan chain")
    longest = max(lengths.values(), default=0)
    if longest > args.max_chain:
        fail(f"the longest chain holds {longest} flops, over {args.max_chain}")

    # inputs tied, outputs open
    ties = {}
    for name in pool:
        master = masters.get(spares[name]["master"])
        if master is None:
            raise CheckError(f"{spares[name]['master']} is in no LEF")
        inputs = ["D"] if spares[name]["kind"] == "flop" else master["inputs"]
        for pin in inputs:
            net = pins_of.get((name, pin))
            drivers = driver(net) if net else []
            if not net or len(drivers) != 1 or drivers[0][0] == "PIN" or kind_of(components[drivers[0][0]]["master"]) != "tie":
                fail(f"{name}/{pin} is not tied: {'open' if not net else f'net {net}'}")
            elif spares.get(drivers[0][0], {}).get("cluster") != spares[name]["cluster"]:
                fail(f"{name}/{pin} was tied again, to {drivers[0][0]}")
            else:
                ties[drivers[0][0]] = True
        if spares[name]["kind"] != "flop":
            for pin in master["outputs"]:
                net = pins_of.get((name, pin))
                if net and len(nets[net]) > 1:
                    fail(f"{name}/{pin} drives net {net}")

    # Reach from the logic. Spread evenly, the spread clusters would each serve
    # a square of side sqrt(area / clusters) of the standard-cell area, whose
    # corners lie that far from its middle in Manhattan distance. A kind with
    # one cell to a cluster stands up to the cluster's own radius off its
    # middle, so the bound for nine cells in ten of a region is that pitch
    # and the widest cluster's radius. The focus clusters are not counted,
    # since they serve their own units.
    centres = {name: centre(name) for name in logic + pool}
    spread = [cluster for cluster in clusters if re.fullmatch(r"core\d+", cluster)]
    tile = 10.0
    filled = {(int(centres[name][0] // tile), int(centres[name][1] // tile)) for name in logic}
    cell_area = len(filled) * tile * tile
    pitch = math.sqrt(cell_area / max(1, len(spread)))
    radius = 0.0
    for cluster in clusters:
        members = [centres[name] for name in pool if spares[name]["cluster"] == cluster]
        middle_x = sum(x for x, _ in members) / len(members)
        middle_y = sum(y for _, y in members) / len(members)
        radius = max(radius, max(abs(x - middle_x) + abs(y - middle_y) for x, y in members))
    bound = pitch + radius
    places = {kind: [centres[name] for name in names] for kind, names in kinds.items()}
    nearest = {}
    for name in logic:
        x, y = centres[name]
        reach = {}
        for kind, points in places.items():
            reach[kind] = min(abs(x - px) + abs(y - py) for px, py in points)
        nearest[name] = reach

    regions = {}
    for name in logic:
        text = plain(name)
        unit = text.split(".")[0] if "." in text else "(top)"
        regions.setdefault(unit, []).append(name)
        for pattern in focus:
            label = pattern.rstrip("*").rstrip(".")
            if label != unit and fnmatch.fnmatchcase(text, pattern):
                regions.setdefault(label, []).append(name)
    left, bottom, right, top = die
    columns = max(1, round((right - left) / pitch))
    rows = max(1, round((top - bottom) / pitch))
    for name in logic:
        x, y = centres[name]
        column = min(columns - 1, int((x - left) / (right - left) * columns))
        row = min(rows - 1, int((y - bottom) / (top - bottom) * rows))
        regions.setdefault(f"tile {column},{row}", []).append(name)

    owner = {}
    for name in pool:
        x, y = centres[name]
        owner[name] = min(logic, key=lambda cell: abs(centres[cell][0] - x) + abs(centres[cell][1] - y))

    print(f"{args.level}: {len(pool)} spares in {len(clusters)} clusters ({len(spread)} spread), "
          f"{len(ties)} ties, {len(logic)} logic cells, {share:.2%}; "
          f"{', '.join(f'{len(kinds.get(kind, []))} {kind}' for kind in GATE_KINDS + ['flop'])}")
    print(f"{args.level}: longest chain {longest} flops; standard-cell area {cell_area:.0f} um2 in {tile:.0f} um tiles, "
          f"spread pitch {pitch:.1f} um, cluster radius up to {radius:.1f} um, so 90% of the cells of every unit, and of every tile that holds 1% of the logic, must reach each kind within {bound:.1f} um")
    print(f"{'region':24s} {'cells':>6s} {'spares':>6s} {'per 100':>7s}   "
          f"{'inverter':>13s} {'other gates':>13s} {'flop':>13s}   (90% / max, um)")
    for region, names in regions.items():
        own = set(names)
        near = sum(1 for name in pool if owner[name] in own)
        figures = []
        for group in (["inverter"], [kind for kind in GATE_KINDS if kind != "inverter"], ["flop"]):
            values = [max(nearest[name].get(kind, math.inf) for kind in group) for name in names]
            figures.append((percentile(values, 0.9), max(values)))
        judged = not region.startswith("tile") or len(names) >= 0.01 * len(logic)
        line = f"{region:24s} {len(names):6d} {near:6d} {100.0 * near / len(names):7.1f}   " + \
            " ".join(f"{p90:6.1f} /{worst:5.0f}" for p90, worst in figures)
        print(line + ("" if judged else "   (under 1% of the logic, not judged)"))
        for (p90, _), group in zip(figures, ("inverter", "other gate", "flop")):
            if judged and p90 > bound:
                fail(f"{region}: 90% of its cells reach a spare {group} only within {p90:.1f} um, over {bound:.1f} um")

    if failures:
        print(f"spares: FAIL {args.level}, {len(failures)} faults, first: {failures[0]}")
        return 1
    print(f"spares: PASS {args.level}, {len(pool)} spares in {len(clusters)} clusters, {share:.2%} of {len(logic)} logic cells, "
          f"{len(flops)} flops on chains of at most {longest}, reach within {bound:.1f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"spares: FAIL {error}")
        sys.exit(2)
