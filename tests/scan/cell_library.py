#!/usr/bin/env python3
"""Simulation models and scan roles of the ASAP7 standard cells, read from the kit's Liberty."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

VOLTAGE_TYPES = ("LVT", "RVT", "SLVT")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


# Liberty function expressions
# Precedence from loosest: '+' and '|', then '^', then '*', '&' and juxtaposition, then '!' and
# the postfix "'".
def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function {text!r}")
    return tokens


def parse_function(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if re.match(r"[A-Za-z_]", token):
            return ("pin", token)
        raise ValueError(f"unexpected {token!r} in function {text!r}")

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text!r}")
    return node


def to_verilog(node, rename=None):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "pin":
        return (rename or {}).get(node[1], node[1])
    if kind == "not":
        return f"~{to_verilog(node[1], rename)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1], rename)} {operator} {to_verilog(node[2], rename)})"


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


# Liberty reading
# Only the groups and attributes that describe function are kept. Table lines are skipped
# without parsing, which keeps one pass over the 140 MB of the three voltage types short.
GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(
    r"^\s*(direction|function|state_function|clocked_on|next_state|clear|preset|"
    r"clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_enable_pin|"
    r"clock_gate_test_pin|clock_gate_out_pin)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    depth = 0
    cell = None
    group = None
    group_depth = 0
    with opener(path, "rt") as stream:
        for line in stream:
            if "{" in line or "}" in line:
                match = GROUP.match(line)
                if match:
                    kind, names = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell" and depth == 1:
                        cell = {"pins": {}, "sequential": []}
                        cells[names] = cell
                    elif cell is not None and depth == 2:
                        if kind == "pin":
                            group = cell["pins"].setdefault(names, {})
                        else:
                            group = {"kind": kind, "names": [name.strip() for name in names.split(",")]}
                            cell["sequential"].append(group)
                        group_depth = depth + 1
                depth += line.count("{") - line.count("}")
                if group is not None and depth < group_depth:
                    group = None
                if depth <= 1:
                    cell = None
                continue
            if cell is None:
                continue
            match = ATTRIBUTE.match(line)
            if not match:
                continue
            key, value = match.group(1), match.group(2).strip()
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell["clock_gating"] = value
            elif group is not None and depth == group_depth:
                group[key] = value


def kit_liberty_files(platform):
    folder = platform / "lib" / "NLDM"
    files = []
    for voltage_type in VOLTAGE_TYPES:
        files += sorted(folder.glob(f"asap7sc7p5t_*_{voltage_type}_TT_nldm_2*.lib*"))
    return files


def physical_only_cells(platform):
    names = []
    for lef in sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        for line in lef.read_text().splitlines():
            if line.startswith("MACRO "):
                name = line.split()[1]
                if PHYSICAL_ONLY.match(name):
                    names.append(name)
    return names


# Models
def signal_pins(cell):
    inputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "output")
    return inputs, outputs


def header(name, inputs, outputs):
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    return lines


def combinational_model(name, cell):
    inputs, outputs = signal_pins(cell)
    lines = header(name, inputs, outputs)
    for pin in outputs:
        function = parse_function(cell["pins"][pin]["function"])
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    return lines + ["endmodule"]


def flop_model(name, cell, flop):
    inputs, outputs = signal_pins(cell)
    state, state_inverse = flop["names"]
    clock = parse_function(flop["clocked_on"])
    if clock[0] == "pin":
        edge = f"posedge {clock[1]}"
    elif clock[0] == "not" and clock[1][0] == "pin":
        edge = f"negedge {clock[1][1]}"
    else:
        raise ValueError(f"{name}: clock {flop['clocked_on']!r}")
    rename = {state_inverse: f"~{state}"}
    lines = header(name, inputs, outputs)
    lines.append(f"  reg {state};")
    lines.append(f"  always @({edge})")
    lines.append(f"    {state} <= {to_verilog(parse_function(flop['next_state']))};")
    for pin in outputs:
        lines.append(f"  assign {pin} = {to_verilog(parse_function(cell['pins'][pin]['function']), rename)};")
    return lines + ["endmodule"]


def clock_gate_pins(cell):
    roles = {}
    for pin_name, pin in cell["pins"].items():
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.get(role) == "true":
                roles[role] = pin_name
    return roles


def clock_gate_model(name, cell):
    inputs, outputs = signal_pins(cell)
    roles = clock_gate_pins(cell)
    clock = roles["clock_gate_clock_pin"]
    enables = [roles["clock_gate_enable_pin"]] + ([roles["clock_gate_test_pin"]] if "clock_gate_test_pin" in roles else [])
    lines = header(name, inputs, outputs)
    lines.append("  reg enable_latched;")
    lines.append(f"  always @({' or '.join([clock] + enables)})")
    lines.append(f"    if (!{clock})")
    lines.append(f"      enable_latched <= {' | '.join(enables)};")
    lines.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & enable_latched;")
    return lines + ["endmodule"]


# Scan roles
# The chain trace needs to know which cells pass a scan bit on unchanged or inverted, which
# capture it, and which carry a clock.
def single_input_role(cell):
    inputs, outputs = signal_pins(cell)
    if len(inputs) != 1 or len(outputs) != 1 or "function" not in cell["pins"][outputs[0]]:
        return None
    function = parse_function(cell["pins"][outputs[0]]["function"])
    table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
    if table == [0, 1]:
        return {"role": "buffer", "input": inputs[0], "output": outputs[0], "inverts": False}
    if table == [1, 0]:
        return {"role": "buffer", "input": inputs[0], "output": outputs[0], "inverts": True}
    return None


def scan_flop_role(cell, flop):
    pins = cell["pins"]
    if "SI" not in pins or "SE" not in pins:
        return None
    next_state = parse_function(flop["next_state"])
    state, state_inverse = flop["names"]
    captured = set()
    for data in (0, 1):
        for scan_in in (0, 1):
            values = {pin: 0 for pin in pins_of(next_state)}
            values.update({"SE": 1, "SI": scan_in, "D": data})
            captured.add((scan_in, evaluate(next_state, values)))
    if captured == {(0, 0), (1, 1)}:
        state_inverts = False
    elif captured == {(0, 1), (1, 0)}:
        state_inverts = True
    else:
        return None
    _, outputs = signal_pins(cell)
    output = outputs[0]
    output_function = parse_function(pins[output]["function"])
    output_table = [evaluate(output_function, {state: value, state_inverse: 1 - value}) for value in (0, 1)]
    inverts = state_inverts ^ (output_table == [1, 0])
    clock = pins_of(parse_function(flop["clocked_on"])).pop()
    return {"role": "scan_flop", "input": "SI", "output": output, "clock": clock, "inverts": inverts}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--own-models", type=Path, nargs="*", default=[])
    parser.add_argument("--verilog", type=Path, required=True)
    parser.add_argument("--roles", type=Path, required=True)
    arguments = parser.parse_args()

    liberty_files = kit_liberty_files(arguments.platform)
    if len(liberty_files) < 3 * len(VOLTAGE_TYPES):
        sys.exit(f"cell_library: too few Liberty files under {arguments.platform}")
    cells = {}
    for path in liberty_files:
        read_liberty(path, cells)

    own = set()
    for path in arguments.own_models:
        own.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE))

    lines = ["// Generated by tests/scan/cell_library.py from the ASAP7 Liberty files, for simulation only",
             "`timescale 1ns / 1ps", ""]
    roles = {}
    unmodelled = []
    for name in sorted(cells):
        cell = cells[name]
        flops = [group for group in cell["sequential"] if group["kind"] == "ff"]
        plain_flop = (len(cell["sequential"]) == 1 and len(flops) == 1
                      and "clear" not in flops[0] and "preset" not in flops[0])
        if cell.get("clock_gating") == "latch_posedge_precontrol":
            pins = clock_gate_pins(cell)
            roles[name] = {"role": "clock_gate", "input": pins["clock_gate_clock_pin"], "output": pins["clock_gate_out_pin"]}
            model = clock_gate_model(name, cell)
        elif plain_flop:
            role = scan_flop_role(cell, flops[0])
            if role:
                roles[name] = role
            model = flop_model(name, cell, flops[0])
        elif not cell["sequential"] and "clock_gating" not in cell:
            role = single_input_role(cell)
            if role:
                roles[name] = role
            model = combinational_model(name, cell)
        else:
            unmodelled.append(name)
            continue
        if name not in own:
            lines += model + [""]
    for name in physical_only_cells(arguments.platform):
        if name not in own and name not in cells:
            lines += [f"module {name} ();", "endmodule", ""]

    arguments.verilog.write_text("\n".join(lines))
    arguments.roles.write_text(json.dumps({"roles": roles, "unmodelled": unmodelled}, indent=1, sort_keys=True) + "\n")
    print(f"cell_library: {len(cells)} cells from {len(liberty_files)} Liberty files, "
          f"{len(roles)} with a scan role, {len(unmodelled)} without a model")


if __name__ == "__main__":
    main()
