#!/usr/bin/env python3
"""Writes odb commands that copy the input cones of the listed registers from a synthesized netlist into a database."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
import netlist  # noqa: E402


def fail(message):
    print(f"cones: {message}", file=sys.stderr)
    sys.exit(2)


def read_lefs(paths):
    """Pin directions of every LEF macro, and the names of those that end a cone."""
    directions = {}
    stops = set()
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "PAD"):
                stops.add(macro)
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and words[:2] == ["USE", "CLOCK"]:
                stops.add(macro)
    return directions, stops


def tcl_word(text):
    return "{" + text + "}"


def database_name(name):
    """The database escapes the brackets of a bus bit in an instance name."""
    return name.replace("[", "\\[").replace("]", "\\]")


def local_name(name, prefix):
    """The copy's name: the unit path is kept and the leaf name gets the prefix."""
    unit, _, leaf = name.rpartition(".")
    leaf = prefix + re.sub(r"[\[\]$]", "_", leaf).strip("_")
    return f"{unit}.{leaf}" if unit else leaf


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="flat synthesized netlist")
    parser.add_argument("--registers", type=Path, required=True, help="register names, one a line, '#' comments")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--prefix", default="eco_", help="start of the leaf names of new cells and nets")
    parser.add_argument("--out", type=Path, required=True, help="Tcl patch")
    args = parser.parse_args()

    directions, stops = read_lefs(args.lef)
    modules = netlist.parse(args.netlist)
    if len(modules) != 1:
        fail(f"{args.netlist} is not flat")
    design = next(iter(modules.values()))
    if design.assigns:
        fail(f"{args.netlist} has assign statements, which the copy does not follow")

    # drivers and connections of every net bit
    drivers = {}
    cells = {}
    for master, name, connections in design.instances:
        if master not in directions:
            fail(f"no LEF for {master} of {name}")
        pins = {}
        for bus, expression in connections.items():
            bits = design.expand(expression)
            for index, bit in enumerate(bits):
                pin = f"{bus}[{len(bits) - 1 - index}]" if len(bits) > 1 else bus
                if pin not in directions[master]:
                    fail(f"{master} has no pin {pin} ({name})")
                pins[pin] = bit
                if directions[master][pin] == "OUTPUT":
                    drivers[bit] = (name, pin)
        cells[name] = (master, pins)
    inputs = {bit for port, direction in design.directions.items() if direction == "input" for bit in design.bits(port)}

    # registers to change
    wanted = [line.strip() for line in args.registers.read_text().splitlines()
              if line.strip() and not line.strip().startswith("#")]
    registers = []
    for register in wanted:
        pattern = re.compile(re.escape(register) + r"(\[\d+\])?(\$.*)?$")
        found = [name for name, (master, _) in cells.items() if master in stops and pattern.match(name)]
        if not found:
            fail(f"no register {register} in {args.netlist}")
        registers.extend(sorted(found))

    # cones, from each D pin back to registers, blocks and ports
    cone = []
    boundary = {}
    seen = set()
    work = []
    ends = []
    for register in registers:
        master, pins = cells[register]
        if "D" not in pins:
            fail(f"{register} ({master}) has no D pin")
        ends.append((register, pins["D"]))
        work.append(pins["D"])
    while work:
        bit = work.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ("0", "1"):
            fail(f"a cone reads the constant {bit}, which needs a tie cell")
        if bit in drivers:
            name, pin = drivers[bit]
            master, pins = cells[name]
            if master in stops:
                boundary[bit] = ("pin", name, pin)
                continue
            if name in cone:
                continue
            cone.append(name)
            for input_pin, input_bit in pins.items():
                if directions[master].get(input_pin) == "INPUT":
                    work.append(input_bit)
        elif bit in inputs:
            boundary[bit] = ("port", bit, None)
        else:
            fail(f"net {bit} has no driver")

    # numbered nets, then cells, then the registers' D pins
    number = {}
    lines = [f"# input cones of {' '.join(wanted)} from {args.netlist.name}: {len(cone)} cells", ""]
    lines.append("# nets of start cells that the cones read")
    for bit in sorted(boundary):
        number[bit] = len(number)
        kind, name, pin = boundary[bit]
        if kind == "pin":
            lines.append(f"set cone_net({number[bit]}) [eco_source_net {tcl_word(database_name(name))} {pin}]")
        else:
            lines.append(f"set cone_net({number[bit]}) [eco_port_net {tcl_word(name)}]")
    lines.append("")
    lines.append("# new nets")
    for name in sorted(cone):
        master, pins = cells[name]
        for pin, bit in pins.items():
            if directions[master].get(pin) == "OUTPUT" and bit not in number:
                number[bit] = len(number)
                lines.append(f"set cone_net({number[bit]}) [odb::dbNet_create $block {tcl_word(local_name(bit, args.prefix))}]")
    lines.append("")
    lines.append("# new cells")
    for name in sorted(cone):
        master, pins = cells[name]
        lines.append(f"set cell [eco_cell {master} {tcl_word(local_name(name, args.prefix))}]")
        for pin, bit in sorted(pins.items()):
            if bit in number:
                lines.append(f"[$cell findITerm {pin}] connect $cone_net({number[bit]})")
    lines.append("")
    lines.append("# changed registers")
    for register, bit in ends:
        lines.append(f"eco_connect_input {tcl_word(database_name(register))} D $cone_net({number[bit]})")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"cones: {len(registers)} registers, {len(cone)} cells, {len(boundary)} start nets read")


if __name__ == "__main__":
    main()
