#!/usr/bin/env python3
"""Scan chain trace of a netlist, its shift testbench, and the check of the simulated shift"""

import argparse
import json
import random
import sys
from collections import defaultdict
from pathlib import Path

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
HELD_HIGH = ("scan_en", "test_mode")
PATTERN_SEED = 7
OVERLAP = 256
MINIMUM_OVERLAP = 128


class TraceError(Exception):
    pass


class Design:
    def __init__(self, netlist, roles, top):
        self.modules = netlist["modules"]
        self.roles = roles
        self.top = top
        self.indexes = {}
        self.clock_roots = {}
        if top not in self.modules:
            raise TraceError(f"no module {top} in the netlist")

    def is_block(self, cell_type):
        module = self.modules.get(cell_type)
        return module is not None and not module.get("attributes", {}).get("blackbox")

    def module_of(self, path):
        name = self.top
        for instance in path:
            name = self.modules[name]["cells"][instance]["type"]
        return name

    def index(self, name):
        if name in self.indexes:
            return self.indexes[name]
        module = self.modules[name]
        drivers = {}
        loads = defaultdict(list)
        names = {}
        for port, entry in module["ports"].items():
            for position, bit in enumerate(entry["bits"]):
                if entry["direction"] == "input":
                    drivers[bit] = (None, port, position)
                else:
                    loads[bit].append((None, port, position))
        for cell_name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise TraceError(f"{name}: pin {port} of {cell_name} ({cell['type']}) has no direction")
                for position, bit in enumerate(bits):
                    if directions[port] == "output":
                        drivers[bit] = (cell_name, port, position)
                    else:
                        loads[bit].append((cell_name, port, position))
        # Visible names are taken last, so they win over generated ones
        by_visibility = sorted(module["netnames"].items(), key=lambda item: -item[1].get("hide_name", 0))
        for net, entry in by_visibility:
            for position, bit in enumerate(entry["bits"]):
                names[bit] = net if len(entry["bits"]) == 1 else f"{net}[{position}]"
        self.indexes[name] = (drivers, loads, names)
        return self.indexes[name]

    def net_name(self, path, bit):
        _, _, names = self.index(self.module_of(path))
        return "/".join(list(path) + [names.get(bit, str(bit))])

    def cell(self, path, cell_name):
        return self.modules[self.module_of(path)]["cells"][cell_name]

    # Forward along the scan path
    # Returns the one scan stop that a net reaches through buffers and inverters, and the
    # number of inverters passed. A stop is a scan flop's SI or the top's scan_out.
    def next_stop(self, path, bit):
        stops = []
        seen = set()
        pending = [(path, bit, 0)]
        while pending:
            path, bit, inverters = pending.pop()
            if (path, bit) in seen or isinstance(bit, str):
                continue
            seen.add((path, bit))
            _, loads, _ = self.index(self.module_of(path))
            for cell_name, port, position in loads[bit]:
                if cell_name is None:
                    if port != SCAN_OUT:
                        continue
                    if not path:
                        stops.append((("scan_out", position), path, inverters))
                    else:
                        parent = self.cell(path[:-1], path[-1])
                        pending.append((path[:-1], parent["connections"][port][position], inverters))
                    continue
                cell = self.cell(path, cell_name)
                role = self.roles.get(cell["type"])
                if self.is_block(cell["type"]):
                    if port == SCAN_IN:
                        inner = self.modules[cell["type"]]["ports"][port]["bits"][position]
                        pending.append((path + (cell_name,), inner, inverters))
                elif role and role["role"] == "buffer" and port == role["input"]:
                    output = cell["connections"][role["output"]][0]
                    pending.append((path, output, inverters + role["inverts"]))
                elif role and role["role"] == "scan_flop" and port == role["input"]:
                    stops.append((("flop", cell_name), path, inverters))
        return stops

    def trace(self, chain, start_bit):
        flops = []
        visited = set()
        inverters = 0
        inverting_flops = 0
        path, bit = (), start_bit
        while True:
            stops = self.next_stop(path, bit)
            if not stops or len(stops) > 1:
                where = f"net {self.net_name(path, bit)} after {len(flops)} flops"
                if flops:
                    where += f" (last {'/'.join(flops[-1])})"
                if not stops:
                    raise TraceError(f"{where} reaches no SI and no {SCAN_OUT}", flops)
                names = ", ".join("/".join(list(stop_path) + [stop[1]]) for stop, stop_path, _ in stops[:4])
                raise TraceError(f"{where} reaches {len(stops)} scan inputs: {names}", flops)
            (kind, name), path, passed = stops[0]
            inverters += passed
            if kind == "scan_out":
                if name != chain:
                    raise TraceError(f"{SCAN_IN}[{chain}] comes out on {SCAN_OUT}[{name}]", flops)
                return flops, inverters, inverting_flops
            if (path, name) in visited:
                raise TraceError(f"the chain loops back to {'/'.join(path + (name,))}", flops)
            visited.add((path, name))
            flops.append(path + (name,))
            cell = self.cell(path, name)
            role = self.roles[cell["type"]]
            inverting_flops += role["inverts"]
            bit = cell["connections"][role["output"]][0]

    # Backward along the clock
    # Returns the top port (or the first cell that is not a buffer, inverter or clock gate) that
    # clocks a net.
    def clock_root(self, path, bit):
        key = (path, bit)
        if key in self.clock_roots:
            return self.clock_roots[key]
        if isinstance(bit, str):
            root = f"constant {bit}"
        else:
            drivers, _, _ = self.index(self.module_of(path))
            driver = drivers.get(bit)
            if driver is None:
                root = f"undriven net {self.net_name(path, bit)}"
            else:
                cell_name, port, position = driver
                if cell_name is None:
                    if not path:
                        width = len(self.modules[self.top]["ports"][port]["bits"])
                        root = port if width == 1 else f"{port}[{position}]"
                    else:
                        parent = self.cell(path[:-1], path[-1])
                        root = self.clock_root(path[:-1], parent["connections"][port][position])
                else:
                    cell = self.cell(path, cell_name)
                    role = self.roles.get(cell["type"])
                    if self.is_block(cell["type"]):
                        inner = self.modules[cell["type"]]["ports"][port]["bits"][position]
                        root = self.clock_root(path + (cell_name,), inner)
                    elif role and role["role"] in ("buffer", "clock_gate"):
                        root = self.clock_root(path, cell["connections"][role["input"]][0])
                    else:
                        root = f"{cell['type']} {'/'.join(path + (cell_name,))}"
        self.clock_roots[key] = root
        return root

    def flop_clock(self, flop):
        path, name = flop[:-1], flop[-1]
        cell = self.cell(path, name)
        role = self.roles[cell["type"]]
        return self.clock_root(path, cell["connections"][role["clock"]][0])

    def all_scan_flops(self, path=()):
        flops = []
        for cell_name, cell in self.modules[self.module_of(path)]["cells"].items():
            role = self.roles.get(cell["type"])
            if self.is_block(cell["type"]):
                flops += self.all_scan_flops(path + (cell_name,))
            elif role and role["role"] == "scan_flop":
                flops.append(path + (cell_name,))
        return flops


def testbench(top_ports, top, clocks, cycles, width, stimulus):
    connections = []
    for port, entry in sorted(top_ports.items()):
        size = len(entry["bits"])
        if entry["direction"] == "output":
            if port == SCAN_OUT:
                connections.append(f".{port}({port})")
            continue
        if port in clocks:
            value = "shift_clock"
        elif port in HELD_HIGH:
            value = f"{size}'b" + "1" * size
        elif port == SCAN_IN:
            value = port
        else:
            value = f"{size}'b0"
        connections.append(f".{port}({value})")
    ports = ",\n    ".join(connections)
    return f"""// Generated by tests/scan/scan_chains.py for {top}
`timescale 1ns / 1ps

module scan_shift_tb;
  reg shift_clock = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'b0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {top} dut (
    {ports}
  );

  always #5 shift_clock = ~shift_clock;

  // Sample before each new bit, at the falling edge
  initial begin
    $readmemb("{stimulus}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge shift_clock);
      $display("shift %b", scan_out);
      scan_in = pattern[cycle];
    end
    $display("shift done");
    $finish;
  end
endmodule
"""


def trace_command(arguments):
    netlist = json.loads(arguments.netlist.read_text())
    roles = json.loads(arguments.roles.read_text())["roles"]
    design = Design(netlist, roles, arguments.top)
    top_ports = design.modules[arguments.top]["ports"]
    for port, direction in ((SCAN_IN, "input"), (SCAN_OUT, "output")):
        if top_ports.get(port, {}).get("direction") != direction:
            raise TraceError(f"{arguments.top} has no {direction} port {port}")
    width = len(top_ports[SCAN_IN]["bits"])
    if len(top_ports[SCAN_OUT]["bits"]) != width:
        raise TraceError(f"{SCAN_IN} and {SCAN_OUT} differ in width")

    chains = []
    chained = set()
    for chain in range(width):
        entry = {"chain": chain, "scan_in": SCAN_IN if width == 1 else f"{SCAN_IN}[{chain}]",
                 "scan_out": SCAN_OUT if width == 1 else f"{SCAN_OUT}[{chain}]"}
        try:
            flops, inverters, inverting_flops = design.trace(chain, top_ports[SCAN_IN]["bits"][chain])
            entry.update(flops=len(flops), inverters=inverters, inverted=(inverters + inverting_flops) % 2 == 1,
                         first="/".join(flops[0]) if flops else "", last="/".join(flops[-1]) if flops else "")
        except TraceError as error:
            message, flops = error.args
            entry.update(error=message, flops=len(flops))
        entry["clocks"] = sorted({design.flop_clock(flop) for flop in flops})
        entry["members"] = flops
        chained.update(flops)
        chains.append(entry)

    every_flop = design.all_scan_flops()
    clocks = sorted({design.flop_clock(flop) for flop in every_flop})
    clock_ports = [clock for clock in clocks if clock in top_ports and top_ports[clock]["direction"] == "input"]
    # A broken chain can hold any flop that no whole chain holds. Its real length is measured
    # over that many cycles, but at most over twice the mean chain length.
    longest = max(entry["flops"] for entry in chains)
    if any("error" in entry for entry in chains):
        whole = set()
        for entry in chains:
            if "error" not in entry:
                whole.update(entry["members"])
        mean = -(-len(every_flop) // width)
        longest = max(longest, min(len(set(every_flop) - whole), 2 * mean))
    for entry in chains:
        entry.pop("members", None)
    cycles = longest + OVERLAP
    summary = {"top": arguments.top, "cycles": cycles, "scan_flops": len(every_flop), "clock_ports": clock_ports,
               "off_chain": len(set(every_flop) - chained),
               "off_chain_examples": sorted("/".join(flop) for flop in set(every_flop) - chained)[:5],
               "clocks": clocks, "chains": chains}

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "scan_shift_tb.v").write_text(testbench(top_ports, arguments.top, clock_ports, cycles, width, (out / "stimulus.txt").resolve()))
    generator = random.Random(PATTERN_SEED)
    rows = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    (out / "stimulus.txt").write_text("\n".join(rows) + "\n")
    print(f"trace: {width} chain{'s' if width > 1 else ''}, {len(chained)} of {len(every_flop)} scan flops on a chain, "
          f"clocks {' '.join(clocks)}, {cycles} shift cycles")


# Check
# Scan_out sampled before bit k is applied must equal bit k - length of the same chain's scan_in,
# inverted when the chain inverts. The delay is searched rather than assumed, so a chain that
# shifts correctly but not as traced shows its real length.
def measure(pattern, observed):
    cycles = len(pattern)
    for delay in range(0, cycles - MINIMUM_OVERLAP + 1):
        for polarity in (0, 1):
            if all(observed[k] == str(int(pattern[k - delay]) ^ polarity) for k in range(delay, cycles)):
                return delay, polarity == 1
    return None, None


def check_command(arguments):
    summary = json.loads((arguments.out / "chains.json").read_text())
    rows = (arguments.out / "stimulus.txt").read_text().split()
    lines = arguments.simulation.read_text().splitlines() if arguments.simulation.exists() else []
    samples = [line.split()[1] for line in lines if line.startswith("shift ") and line != "shift done"]
    finished = "shift done" in lines
    width = len(summary["chains"])
    failed = False

    print(f"{'chain':<6} {'scan ports':<26} {'clock':<12} {'flops':>6} {'inverters':>9} {'shifted':>8} {'output':<9} result")
    for entry in summary["chains"]:
        chain = entry["chain"]
        column = width - 1 - chain
        pattern = [row[column] for row in rows]
        observed = [sample[column] for sample in samples]
        delay, inverted = measure(pattern, observed) if finished and len(samples) == len(rows) else (None, None)
        ports = f"{entry['scan_in']} -> {entry['scan_out']}"
        clock = ",".join(entry["clocks"]) or "-"
        reasons = []
        if "error" in entry:
            reasons.append(f"trace: {entry['error']}")
        elif len(entry["clocks"]) != 1 or entry["clocks"][0] not in summary["clock_ports"]:
            reasons.append(f"clocks: {clock}")
        if delay is None:
            reasons.append("the pattern never came out" if finished else "the simulation did not finish")
        elif "error" not in entry:
            if delay != entry["flops"]:
                reasons.append(f"shifted out after {delay} cycles, traced {entry['flops']} flops")
            if inverted != entry["inverted"]:
                reasons.append(f"output {'inverted' if inverted else 'true'}, traced {'inverted' if entry['inverted'] else 'true'}")
        shifted = "-" if delay is None else str(delay)
        output = "-" if inverted is None else ("inverted" if inverted else "true")
        result = "PASS" if not reasons else "FAIL " + "; ".join(reasons)
        failed |= bool(reasons)
        print(f"{chain:<6} {ports:<26} {clock:<12} {entry['flops']:>6} {entry.get('inverters', 0):>9} {shifted:>8} {output:<9} {result}")

    off_chain = summary["off_chain"]
    print(f"scan flops: {summary['scan_flops']}, on a chain {summary['scan_flops'] - off_chain}, off every chain {off_chain}"
          + (f" (for example {', '.join(summary['off_chain_examples'])})" if off_chain else ""))
    failed |= off_chain > 0 or summary["scan_flops"] == 0
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", type=Path, required=True, help="yosys JSON of the netlists")
    trace.add_argument("--roles", type=Path, required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--out", type=Path, required=True)
    check = commands.add_parser("check")
    check.add_argument("--out", type=Path, required=True)
    check.add_argument("--simulation", type=Path, required=True)
    arguments = parser.parse_args()

    if arguments.command == "trace":
        try:
            trace_command(arguments)
        except TraceError as error:
            sys.exit(f"trace: {error.args[0]}")
        return 0
    return check_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
