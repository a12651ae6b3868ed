#!/usr/bin/env python3
"""Shift-mode SRAM quiet: a gate-level run in which scan shift must neither clock nor change the eight table macros."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

TESTBENCH = Path(__file__).resolve().parent / "shift_quiet_tb.sv"
RAM_NAME = re.compile(r"u_lut[./]u_ram_([ab])([01])([01])$")
MASTER_SIZE = re.compile(r"fakeram7_256x(\d+)")
# Table data bits of a word. Any bits above them are check bits.
DATA_BITS = 32


def ram_include(design, array, master):
    """ram_word, ram_data, ram_we, ram_ce and the clk edge monitors, indexed set * 4 + row parity * 2 + column parity."""
    size = MASTER_SIZE.fullmatch(master)
    if not size or int(size[1]) < DATA_BITS:
        raise NetlistError(f"{master} is not a fakeram7_256xN master of at least {DATA_BITS} bits")
    rams = {}
    for name, (cell, _) in design.instances.items():
        if cell == master:
            match = RAM_NAME.search(name)
            if not match:
                raise NetlistError(f"{master} instance {name} is not named u_lut/u_ram_<set><row><column>")
            rams["ab".index(match[1]) * 4 + int(match[2]) * 2 + int(match[3])] = name
    if sorted(rams) != list(range(8)):
        raise NetlistError(f"{len(rams)} of the eight {master} instances u_lut/u_ram_a00 to u_ram_b11 found")
    paths = {index: f"dut.{gate_sim.escaped(name)}" for index, name in rams.items()}
    lines = ["// Written by scripts/own/shift_quiet.py from the netlist; not committed",
             f"localparam int RAM_BITS = {size[1]};"]
    for field, kind, member in (("word", "logic [RAM_BITS-1:0]", f"{array}[entry]"),
                                ("data", f"logic [{DATA_BITS - 1}:0]", f"{array}[entry][{DATA_BITS - 1}:0]"),
                                ("we", "logic", "we_in"), ("ce", "logic", "ce_in")):
        arguments = "int ram, int entry" if field in ("word", "data") else "int ram"
        lines.append(f"function automatic {kind} ram_{field}({arguments});")
        lines.append("  case (ram)")
        lines += [f"    {index}: return {paths[index]}.{member};" for index in range(8)]
        lines.append("    default: return 'x;")
        lines.append("  endcase")
        lines.append("endfunction")
    lines += [f"always @(posedge {paths[index]}.clk) if (shifting) clock_edges[{index}]++;" for index in range(8)]
    return "\n".join(lines) + "\n", rams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--ram-array", default="memory", help="name of the word array in the SRAM model")
    parser.add_argument("--sram-master", default="fakeram7_256x32", help="master of the eight table macros")
    parser.add_argument("--cache", default="build/own/liberty")
    parser.add_argument("--work", default="build/own/shift_quiet")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        gate_sim.require([arguments.netlist, *arguments.model])
        design = Netlist(arguments.netlist)
        include, rams = ram_include(design, arguments.ram_array, arguments.sram_master)
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        (work / "own_rams.svh").write_text(include)
        passed, output = gate_sim.run("own-shift-quiet", Path(arguments.netlist), [Path(model) for model in arguments.model],
                                      [TESTBENCH], "shift_quiet_tb", [], work, arguments.seed, arguments.timeout,
                                      arguments.cache, include=work.resolve())
    except (FileNotFoundError, NetlistError) as error:
        print(f"own-shift-quiet: FAIL: {error}")
        return 1
    print(output, end="")
    verdict = passed and "QUIET PASS" in output
    print(f"own-shift-quiet: {'PASS' if verdict else 'FAIL'}: {len(rams)} macros on {arguments.netlist}, "
          f"seed {arguments.seed}, log {work / 'sim.log'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
