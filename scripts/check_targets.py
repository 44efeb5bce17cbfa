#!/usr/bin/env python3
"""SLVT share, gated flops and cell counts of one level's netlist or database.

Usage: scripts/check_targets.py NETLIST|DATABASE.odb [--macro NAME=NETLIST ...] [--own]
Exit 0 when every target passes, 1 when one fails, 2 when an input can't be read.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

SLVT_LIMIT = 0.35
GATED_LIMIT = 0.92

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV)")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(?P<type>" + IDENTIFIER + r")\s+(?P<name>" + IDENTIFIER + r")\s*\((?P<pins>.*)\)$", re.S)
PIN = re.compile(r"\.(?P<pin>" + IDENTIFIER + r")\s*\(\s*(?P<net>[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam"}


class NetlistError(Exception):
    pass


def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [normalize(item) for item in text[1:-1].split(",")]
    return [normalize(text)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        raise NetlistError(f"can't read {path}: {error}")
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
        modules[normalize(match.group(1))] = match.group(2)
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


def parse_module(body):
    """Instances as (type, name, {pin: net}) and net aliases from simple assigns."""
    instances = []
    aliases = []
    # The port list ends at the first semicolon.
    for statement in body.split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            targets = split_concatenation(left)
            sources = split_concatenation(right)
            if len(targets) == len(sources):
                aliases.extend(zip(targets, sources))
            continue
        if keyword in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:120]}")
        pins = {normalize(pin.group("pin")): normalize(pin.group("net"))
                for pin in PIN.finditer(match.group("pins"))}
        instances.append((normalize(match.group("type")), normalize(match.group("name")), pins))
    return instances, aliases


class Nets:
    """Union of nets that assigns join."""

    def __init__(self, aliases):
        self.parent = {}
        for target, source in aliases:
            self.parent[self.find(target)] = self.find(source)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root


def measure(path, macro_figures):
    modules = read_modules(path)
    if len(modules) > 1:
        raise NetlistError(f"{path} holds {len(modules)} modules, and only flat netlists are read")
    instances, aliases = parse_module(next(iter(modules.values())))
    nets = Nets(aliases)

    figures = Counter()
    macros = Counter()
    drivers = {}
    flop_clocks = []
    for cell_type, name, pins in instances:
        cell = CELL_NAME.match(cell_type)
        if not cell:
            macros[cell_type] += 1
            continue
        base = cell.group("base")
        if PHYSICAL_ONLY.match(base):
            figures["physical_only"] += 1
            continue
        figures["cells"] += 1
        if cell.group("flavour") == "SL":
            figures["slvt_cells"] += 1
        if CLOCK_GATE.match(base):
            figures["clock_gates"] += 1
            if "GCLK" in pins:
                drivers[nets.find(pins["GCLK"])] = ("gate", None)
        elif FLOP.match(base):
            figures["flops"] += 1
            if "CLK" not in pins:
                raise NetlistError(f"flop {name} has no CLK pin")
            flop_clocks.append(nets.find(pins["CLK"]))
        elif LATCH.match(base):
            figures["latches"] += 1
        elif BUFFER.match(base) and "Y" in pins and "A" in pins:
            drivers[nets.find(pins["Y"])] = ("buffer", nets.find(pins["A"]))

    # Gated flops
    # A clock is traced back through buffers and inverters until a gate, a port or other logic.
    gated = {}
    for clock in flop_clocks:
        if clock not in gated:
            net = clock
            for _ in range(64):
                kind, source = drivers.get(net, (None, None))
                if kind != "buffer":
                    break
                net = source
            gated[clock] = kind == "gate"
    figures["gated_flops"] = sum(1 for clock in flop_clocks if gated[clock])

    # Hardened blocks
    for cell_type, count in macros.items():
        if cell_type in macro_figures:
            for key, value in macro_figures[cell_type].items():
                figures[key] += count * value
    return figures, macros


def write_netlist(database, folder):
    netlist = os.path.join(folder, "netlist.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", script],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise NetlistError(f"openroad failed on {database}: {error}")
    if result.returncode != 0 or not os.path.exists(netlist):
        raise NetlistError(f"openroad failed on {database}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return netlist


def load(path, macro_figures, folder):
    if not os.path.isfile(path):
        raise NetlistError(f"missing input {path}")
    if path.endswith(".odb"):
        path = write_netlist(os.path.abspath(path), folder)
    figures, macros = measure(path, macro_figures)
    if figures["cells"] == 0:
        raise NetlistError(f"no standard cell in {path}")
    return figures, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=NETLIST",
                        help="a hardened block, counted once for each of its instances")
    parser.add_argument("--own", action="store_true", help="judge this level's own cells only")
    arguments = parser.parse_args()

    try:
        with tempfile.TemporaryDirectory() as folder:
            macro_figures = {}
            for entry in arguments.macro:
                name, _, path = entry.partition("=")
                if not path:
                    raise NetlistError(f"--macro {entry} is not NAME=NETLIST")
                macro_figures[name], _ = load(path, {}, folder)
            figures, macros = load(arguments.netlist, macro_figures, folder)
    except NetlistError as error:
        print(f"check_targets FAIL: {error}")
        return 2

    for name, count in sorted(macros.items()):
        folded = " (cells and flops included)" if name in macro_figures else ""
        print(f"COUNT macro {name} {count}{folded}")
    for key in ("cells", "flops", "latches", "clock_gates", "gated_flops", "slvt_cells", "physical_only"):
        print(f"COUNT {key} {figures[key]}")
    unknown = sorted(set(macros) - set(macro_figures) - {"fakeregfile_64x64"})
    if unknown and not arguments.own:
        print(f"check_targets FAIL: blocks without figures: {' '.join(unknown)} (give --macro)")
        return 2
    if figures["flops"] == 0:
        print("check_targets FAIL: no flop found")
        return 2

    slvt_share = figures["slvt_cells"] / figures["cells"]
    gated_share = figures["gated_flops"] / figures["flops"]
    results = [
        ("slvt_cell_share", slvt_share, f"<={SLVT_LIMIT:.2f}", slvt_share <= SLVT_LIMIT),
        ("gated_flop_share", gated_share, f">={GATED_LIMIT:.2f}", gated_share >= GATED_LIMIT),
    ]
    for name, value, limit, passed in results:
        print(f"TARGET {name} {value:.4f} {limit} {'PASS' if passed else 'FAIL'}")
    return 0 if all(passed for *_, passed in results) else 1


if __name__ == "__main__":
    sys.exit(main())
