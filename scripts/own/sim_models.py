#!/usr/bin/env python3
"""Writes zero-delay Verilog models, from the kit's Liberty, of the cells that a netlist uses."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
OPERATORS = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()])")


def verilog_expression(function, names):
    """A Liberty function in Verilog; every name must be a pin or a state variable of the cell."""
    tokens = EXPRESSION_TOKEN.findall(function)
    if "".join(tokens) != function.replace(" ", ""):
        raise ValueError(f"unread function {function!r}")
    text = []
    previous_operand = False
    for token in tokens:
        operand = token not in OPERATORS
        if operand and token not in names and token not in ("0", "1"):
            raise ValueError(f"function {function!r} names {token}, which is no pin or state")
        if (operand or token in ("(", "!")) and previous_operand:
            text.append("&")
        if token in ("0", "1"):
            text.append(f"1'b{token}")
        else:
            text.append(OPERATORS.get(token, token))
        previous_operand = operand or token == ")"
    return " ".join(text)


def cell_model(name, cell):
    pins = {pin: info for pin, info in cell["pins"].items() if info["direction"] in ("input", "output")}
    ports = ", ".join(f"{'input' if info['direction'] == 'input' else 'output'} {pin}" for pin, info in pins.items())
    body = []
    states = {}
    for storage in cell["storage"]:
        for key in ("clear", "preset"):
            if storage.get(key):
                raise ValueError(f"{name}: {key} is not modelled")
        states[storage["state"]] = storage["state"]
        states[storage["inverse"]] = f"~{storage['state']}"
    names = set(pins) | set(states)
    # Storage by non-blocking assignment, so that a zero-delay clock tree of buffers and gates cannot race the data
    for storage in cell["storage"]:
        body.append(f"  reg {storage['state']};")
        if storage["kind"] == "ff":
            clock = storage["clocked_on"].replace(" ", "")
            edge, clock_pin = ("negedge", clock[1:]) if clock.startswith("!") else ("posedge", clock)
            if clock_pin not in pins:
                raise ValueError(f"{name}: clock {clock}")
            body.append(f"  always @({edge} {clock_pin}) {storage['state']} <= {verilog_expression(storage['next_state'], names)};")
        else:
            enable = verilog_expression(storage["enable"], names)
            body.append(f"  always @* if ({enable}) {storage['state']} <= {verilog_expression(storage['data_in'], names)};")
        body.append(f"  wire {storage['inverse']} = ~{storage['state']};")
    if cell["statetable"]:
        # The kit's gates: a latch open while CLK is low on ENA | SE, and GCLK = CLK & IQ
        if cell["gating"] != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= set(pins):
            raise ValueError(f"{name}: statetable of an unknown kind")
        body.append("  reg IQ;")
        body.append("  always @* if (!CLK) IQ <= ENA | SE;")
        names.add("IQ")
    for pin, info in pins.items():
        if info["direction"] != "output":
            continue
        function = info["function"] or info.get("state_function", "")
        if not function:
            raise ValueError(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {verilog_expression(function, names)};")
    return f"module {name} ({ports});\n" + "\n".join(body) + "\nendmodule\n"


def defined_modules(paths):
    found = set()
    for path in paths:
        found.update(re.findall(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)", Path(path).read_text()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--model", action="append", default=[], help="a model file that defines some cells or macros")
    parser.add_argument("--cache", default="build/own/liberty")
    arguments = parser.parse_args()

    try:
        for path in arguments.model:
            if not Path(path).exists():
                raise FileNotFoundError(f"missing input: {path}")
        design = Netlist(arguments.netlist)
        cells = liberty.default_cells(arguments.cache)
    except (FileNotFoundError, NetlistError) as error:
        print(f"sim_models: FAIL: {error}")
        return 1
    given = defined_modules(arguments.model)
    used = sorted({cell for cell, _ in design.instances.values()})
    models = []
    missing = []
    for name in used:
        if name in given:
            continue
        if name.startswith(PHYSICAL):
            models.append(f"module {name} ();\nendmodule\n")
        elif name in cells:
            try:
                models.append(cell_model(name, cells[name]))
            except ValueError as error:
                missing.append(str(error))
        else:
            missing.append(f"{name}: no Liberty and no model")
    if missing:
        for line in missing:
            print(f"sim_models: error: {line}")
        print(f"sim_models: FAIL: {len(missing)} cells of {arguments.netlist} have no model")
        return 1
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("// Written by scripts/own/sim_models.py from the kit's Liberty; not committed\n"
                                      "`timescale 1ns/1ps\n" + "\n".join(models))
    print(f"sim_models: {len(models)} cell models from Liberty, {len(used) - len(models)} from model files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
