#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes the shift testbench that checks them."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from kit_models import write_models  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
FIRST_STAGE = re.compile(r"(^|[./])stage1(\[\d+\])?([$_./]|$)")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class ScanError(Exception):
    pass


class Graph:
    """Driver and loads of every net of one module, with assigns merged."""

    def __init__(self, module, partitions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(module.expand(left), module.expand(right)):
                self.join(target, source)
        self.loads = {}
        self.driver = {}
        self.cells = {}
        self.connections = {}
        for cell, name, connections in module.instances:
            self.cells[name] = cell
            self.connections[name] = connections
            outputs = partitions.get(cell, {}).get("outputs")
            for pin, expression in connections.items():
                bits = module.expand(expression)
                width = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    net = self.find(bit)
                    is_output = pin in outputs if outputs is not None else pin in OUTPUT_PINS
                    if is_output:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.port_of = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def pin_net(self, instance, pin):
        connections = self.connections[instance]
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in connections:
            bits = self.module.expand(connections[match.group(1)])
            return self.find(bits[len(bits) - 1 - int(match.group(2))])
        if pin not in connections:
            return None
        return self.find(self.module.expand(connections[pin])[0])


def next_stages(graph, net, partitions):
    """Scan stages that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in graph.port_of.get(current, []):
            if graph.module.directions.get(PORT_BIT.sub(r"\1", port)) == "output" and port.startswith("scan_out"):
                found.append(("port", port, inversions))
        for instance, pin in graph.loads.get(current, []):
            cell = graph.cells[instance]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell in partitions and pin.startswith("scan_in["):
                found.append(("partition", (instance, pin), inversions))
            elif BUFFER.match(cell) and pin == "A":
                output = graph.pin_net(instance, "Y")
                if output:
                    frontier.append((output, inversions))
            elif INVERTER.match(cell) and pin == "A":
                output = graph.pin_net(instance, "Y")
                if output:
                    frontier.append((output, inversions + 1))
    return found


def trace(module, partitions):
    """Chains of a module as {chain: (length, inversions, flops)}, and the module's flops by name."""
    graph = Graph(module, partitions)
    chains = {}
    on_chains = set()
    for port in module.ports:
        if port != "scan_in":
            continue
        for bit in module.bits(port):
            chain = int(PORT_BIT.match(bit).group(2))
            net = graph.find(bit)
            length = 0
            inversions = 0
            flops = []
            while True:
                stages = next_stages(graph, net, partitions)
                if len(stages) != 1:
                    where = f"after {flops[-1]}" if flops else "at its scan_in"
                    names = ", ".join(str(stage[1]) for stage in stages) or "nothing"
                    raise ScanError(f"chain {chain} reaches {names} {where}")
                kind, target, extra = stages[0]
                inversions += extra
                if kind == "port":
                    end = int(PORT_BIT.match(target).group(2))
                    if end != chain:
                        raise ScanError(f"chain {chain} ends on scan_out[{end}]")
                    break
                if kind == "flop":
                    if target in on_chains:
                        raise ScanError(f"chain {chain} loops at {target}")
                    on_chains.add(target)
                    flops.append(target)
                    length += 1
                    inversions += 1
                    net = graph.pin_net(target, "QN")
                    if net is None:
                        raise ScanError(f"chain {chain} stops at {target}, whose QN is open")
                    continue
                instance, pin = target
                inner = partitions[graph.cells[instance]]["chains"]
                index = int(PORT_BIT.match(pin).group(2))
                inner_length, inner_inversions, _ = inner[index]
                flops.append(f"{instance}/chain{index}")
                length += inner_length
                inversions += inner_inversions
                net = graph.pin_net(instance, f"scan_out[{index}]")
                if net is None:
                    raise ScanError(f"chain {chain} stops at {instance}/scan_out[{index}]")
            chains[chain] = (length, inversions, flops)

    flops = {name: cell for name, cell in graph.cells.items() if FLOP.match(cell)}
    return chains, flops, on_chains, graph


def scan_enable_reaches(graph, instance):
    """Whether the SE pin of a flop is driven from the scan_en port through buffers and pairs of inverters."""
    net = graph.pin_net(instance, "SE")
    inverted = False
    for depth in range(64):
        if net is None:
            return False
        if "scan_en" in graph.port_of.get(net, []):
            return not inverted
        driver = graph.driver.get(net)
        if driver is None:
            return False
        cell = graph.cells[driver[0]]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            return False
        net = graph.pin_net(driver[0], "A")
    return False


def audit(module, partitions):
    """Chains, and the faults of the scan structure: flops off the chains, first stages on them, loose enables."""
    chains, flops, on_chains, graph = trace(module, partitions)
    faults = []
    for name, cell in sorted(flops.items()):
        first_stage = bool(FIRST_STAGE.search(name))
        if first_stage and name in on_chains:
            faults.append(f"synchroniser first stage {name} is on a chain")
        elif not first_stage and name not in on_chains:
            faults.append(f"{name} ({cell}) is on no chain")
        if cell.startswith("SDFH") and not scan_enable_reaches(graph, name):
            faults.append(f"SE of {name} is not driven from scan_en")
    return chains, flops, faults


def partition_views(paths):
    """Chains and output pins of each hardened partition netlist."""
    views = {}
    for path in paths:
        modules = netlist.parse(path)
        for name, module in modules.items():
            if not any(port == "scan_in" for port in module.ports):
                continue
            chains, _, faults = audit(module, {})
            if faults:
                raise ScanError(f"{name}: " + "; ".join(faults[:10]))
            outputs = {port for port, direction in module.directions.items() if direction == "output"}
            views[name] = {"chains": chains, "outputs": outputs, "path": path}
    return views


def testbench(module, chains, out_path):
    ports = []
    for port in module.ports:
        high, low = module.ranges.get(port, (0, 0))
        width = abs(high - low) + 1
        ports.append((port, module.directions[port], width))
    length = max(value[0] for value in chains.values())
    cycles = length + 32
    count = max(chains) + 1
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += [
        "",
        f"  {module.name} dut (",
        connections,
        "  );",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        "  int length [CHAINS];",
        "  bit invert [CHAINS];",
        "  bit pattern [CHAINS][CYCLES];",
        "  logic seen [CHAINS][CYCLES];",
        "  int failures = 0;",
        "",
        "  initial begin",
    ]
    for chain in range(count):
        chain_length, inversions, _ = chains.get(chain, (0, 0, []))
        lines.append(f"    length[{chain}] = {chain_length};")
        lines.append(f"    invert[{chain}] = {inversions % 2};")
    clocks = [name for name, direction, _ in ports if direction == "input" and name in {"clk", "apb_clk"}]
    lines += [
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      automatic bit [31:0] state = 32'h2545f491 ^ (c * 32'h9e3779b9);",
        "      for (int t = 0; t < CYCLES; t++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        pattern[c][t] = state[7];",
        "      end",
        "    end",
        "  end",
        "",
        "  initial begin",
    ]
    for name, direction, width in ports:
        if direction != "input":
            continue
        value = "1'b1" if name == "scan_en" else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][t];",
        "      #5;",
    ]
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines += ["      #5;"]
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines += [
        "      for (int c = 0; c < CHAINS; c++) seen[c][t] = scan_out[c];",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      automatic int wrong = 0;",
        "      for (int t = length[c] - 1; t < CYCLES; t++) begin",
        "        if (seen[c][t] !== (pattern[c][t - length[c] + 1] ^ invert[c])) wrong++;",
        "      end",
        "      if (wrong) begin",
        "        $display(\"SCAN chain %0d length %0d: %0d of %0d bits wrong\", c, length[c], wrong, CYCLES - length[c] + 1);",
        "        failures++;",
        "      end else begin",
        "        $display(\"SCAN chain %0d length %0d: %0d bits shifted through\", c, length[c], CYCLES - length[c] + 1);",
        "      end",
        "    end",
        "    if (failures) $error(\"SCAN FAIL: %0d chains\", failures);",
        "    else $display(\"SCAN PASS: %0d chains\", CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(out_path).write_text("\n".join(lines) + "\n")


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", type=Path, action="append", default=[], help="netlist of a hardened partition")
    parser.add_argument("--macros", type=Path, nargs="*", default=[], help="macro simulation models")
    parser.add_argument("--models", type=Path, default=platform / "verilog" / "stdcell")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        partitions = partition_views(args.partition)
        modules = netlist.parse(args.netlist)
        if args.top not in modules:
            raise ScanError(f"no module {args.top} in {args.netlist}")
        module = modules[args.top]
        chains, flops, faults = audit(module, partitions)
    except (ScanError, netlist.NetlistError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(1)

    for chain, (length, inversions, _) in sorted(chains.items()):
        print(f"scan_chains: chain {chain:2d} {length:5d} flops, {inversions % 2 and 'inverted' or 'upright'}")
    print(f"scan_chains: {len(chains)} chains, {len(flops)} flops in {args.top}")
    if faults:
        for fault in faults[:50]:
            print(f"scan_chains:   {fault}")
        print(f"scan_chains: {len(faults)} faults", file=sys.stderr)
        sys.exit(1)
    if not chains:
        print("scan_chains: no scan_in port", file=sys.stderr)
        sys.exit(1)

    args.out.mkdir(parents=True, exist_ok=True)
    cells = set()
    sources = [args.netlist] + [view["path"] for view in partitions.values()]
    for path in sources:
        for each in netlist.parse(path).values():
            cells.update(cell for cell, _, _ in each.instances)
    try:
        write_models(args.models, cells, args.out / "cells.v")
    except ValueError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(1)
    testbench(module, chains, args.out / "scan_tb.sv")
    files = ["+nospecify", str((args.out / "cells.v").resolve())]
    files += [str(path.resolve()) for path in args.macros]
    files += [str(path.resolve()) for path in sources]
    files.append(str((args.out / "scan_tb.sv").resolve()))
    (args.out / "files.f").write_text("\n".join(files) + "\n")
    with open(args.out / "chains.txt", "w") as handle:
        for chain, (length, inversions, _) in sorted(chains.items()):
            handle.write(f"{chain} {length} {inversions % 2}\n")


if __name__ == "__main__":
    main()
