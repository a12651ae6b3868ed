#!/usr/bin/env python3
"""Scan exit: shifts that leave a table write pending, an exit with core_rst_n low, then every table word and the
outputs of a traffic run compared with those before the shift, on the final netlist."""
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
import liberty  # noqa: E402
import scan_chains  # noqa: E402
import shift_quiet  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

TESTBENCH = Path(__file__).resolve().parent / "scan_exit_tb.sv"
REGISTER_BIT = re.compile(r"^(.*?)(?:\[(\d+)\])?$")

# A TBL_Q packet at S7 with the I half and the pointer already loaded, as a chain can leave them, and a second one
# at S6 behind it. Gain words with even parity on each half.
PENDING_WRITE = {
    "u_ctrl.rst_a": 0,
    "u_ctrl.rst": 0,
    "u_egress.out_valid": 0,
    "s7_pkt": 1,
    "s7_sample": 0,
    "s7_addr": 0x22,
    "s7_set": 0,
    "s7_data": 0xBEEF,
    "s7_data_par": 1,
    "u_lut.tbl_ptr": 5,
    "u_lut.tbl_i": 0x1234,
    "u_lut.tbl_i_par": 1,
    "s6_pkt": 1,
    "s6_sample": 0,
    "s6_addr": 0x22,
    "s6_set": 0,
    "s6_data": 0xCAFE,
}

# Patterns: the pending writes into set B (shadow after the reset), into set A (active after the reset, read by the
# traffic at grid point 0), the same with rst_a shifted in as 1 (where it is on a chain), with in_ready and out_valid
# shifted in as 1, and every chain bit random
PATTERNS = [
    ("shadow_write", PENDING_WRITE),
    ("active_write", {**PENDING_WRITE, "s7_set": 1, "s6_set": 1, "u_lut.tbl_ptr": 0}),
    ("reset_started", {**PENDING_WRITE, "u_ctrl.rst_a": 1}),
    ("ports_set", {**PENDING_WRITE, "u_ingress.in_ready": 1, "u_egress.out_valid": 1}),
    ("random", {}),
]


def register_flops(design):
    """Flop instance names of each register by bit, from the names that synthesis gives (REGISTER[BIT]$TYPE)."""
    registers = {}
    for name in design.instances:
        if "$" not in name:
            continue
        match = REGISTER_BIT.match(name.split("$")[0])
        bit = int(match[2]) if match[2] else 0
        registers.setdefault(match[1], {}).setdefault(bit, []).append(name)
    return registers


def targets(registers, pattern):
    """Flop instance name to value for every bit of the pattern's registers."""
    flops = {}
    for register, value in pattern.items():
        if register not in registers:
            raise NetlistError(f"register {register} has no flop in the netlist")
        bits = registers[register]
        if value >> (max(bits) + 1):
            raise NetlistError(f"value {value:#x} does not fit register {register}")
        for bit, names in bits.items():
            if len(names) != 1:
                raise NetlistError(f"{len(names)} flops of bit {bit} of {register}")
            flops[names[0]] = (value >> bit) & 1
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--ram-array", default="memory", help="name of the word array in the SRAM model")
    parser.add_argument("--sram-master", default="fakeram7_256x34", help="master of the eight table macros")
    parser.add_argument("--off-chain", action="append", default=[],
                        help="register whose plain flop stays off the chains by design")
    parser.add_argument("--exit-low", type=int, default=2,
                        help="shift cycles at the end of the shift with core_rst_n low (2 in the specification)")
    parser.add_argument("--cache", default="build/own/liberty")
    parser.add_argument("--work", default="build/own/scan_exit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        gate_sim.require([arguments.netlist, *arguments.model])
        design = Netlist(arguments.netlist)
        cells = liberty.default_cells(arguments.cache, arguments.macro_lib)
        orders = []
        chains, errors = scan_chains.trace(design, cells, arguments.off_chain, orders)
        if errors:
            raise NetlistError(f"the chain trace failed ({errors[0]}; see own-chains)")
        include, rams = shift_quiet.ram_include(design, arguments.ram_array, arguments.sram_master)
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)

        # Bits to shift: after the last of L edges, flop p of a chain holds the bit driven at edge L - p, inverted
        # once for every inversion on the way to its SI
        cycles = max(len(order) for order in orders)
        position = {flop: (chain, index, inversion) for chain, order in enumerate(orders)
                    for index, (flop, inversion) in enumerate(order)}
        registers = register_flops(design)
        fill = random.Random(arguments.seed)
        words = []
        checks = []
        for number, (label, pattern) in enumerate(PATTERNS):
            wanted = targets(registers, pattern)
            state = {flop: fill.getrandbits(1) for flop in position}
            loaded = {flop: value for flop, value in wanted.items() if flop in position}
            state.update(loaded)
            off = sorted(flop for flop in wanted if flop not in position)
            drive = [[0] * len(orders) for _ in range(cycles)]
            for flop, value in state.items():
                chain, index, inversion = position[flop]
                drive[cycles - 1 - index][chain] = value ^ inversion
            words += [f"{sum(bit << chain for chain, bit in enumerate(row)):06x}" for row in drive]
            print(f"own-scan-exit: pattern {number} {label}: {len(loaded)} target bits on the chains"
                  + (f", off the chains (they follow core_rst_n): {', '.join(off)}" if off else ""))
            checks.append((label, loaded))
        (work / "patterns.hex").write_text("\n".join(words) + "\n")

        lines = [include, f"localparam int PATTERNS = {len(PATTERNS)};", f"localparam int SHIFT_CYCLES = {cycles};"]
        lines.append("task automatic ram_load(int ram, int entry, logic [RAM_BITS-1:0] value);")
        lines.append("  case (ram)")
        lines += [f"    {index}: dut.{gate_sim.escaped(rams[index])}.{arguments.ram_array}[entry] = value;"
                  for index in range(8)]
        lines.append("  endcase")
        lines.append("endtask")
        lines.append("function automatic string pattern_name(int pattern);")
        lines.append("  case (pattern)")
        lines += [f"    {number}: return \"{label}\";" for number, (label, _) in enumerate(checks)]
        lines.append("    default: return \"?\";")
        lines.append("  endcase")
        lines.append("endfunction")
        # A loaded flop shows its value inverted on QN
        lines.append("function automatic int unsigned misloaded(int pattern);")
        lines.append("  int unsigned count = 0;")
        lines.append("  case (pattern)")
        for number, (_, loaded) in enumerate(checks):
            lines.append(f"    {number}: begin")
            lines += [f"      if (dut.{gate_sim.escaped(flop)}.QN !== 1'b{1 - value}) count++;"
                      for flop, value in sorted(loaded.items())]
            lines.append("    end")
        lines.append("  endcase")
        lines.append("  return count;")
        lines.append("endfunction")
        lines.append("function automatic int unsigned loaded_bits(int pattern);")
        lines.append("  case (pattern)")
        lines += [f"    {number}: return {len(loaded)};" for number, (_, loaded) in enumerate(checks)]
        lines.append("    default: return 0;")
        lines.append("  endcase")
        lines.append("endfunction")
        (work / "own_rams.svh").write_text("// Written by scripts/own/scan_exit.py from the netlist; not committed\n"
                                           + "\n".join(lines) + "\n")
        passed, output = gate_sim.run("own-scan-exit", Path(arguments.netlist), [Path(model) for model in arguments.model],
                                      [TESTBENCH], "scan_exit_tb", [f"+patterns={(work / 'patterns.hex').resolve()}",
                                                                       f"+exit_low={arguments.exit_low}"],
                                      work, arguments.seed, arguments.timeout, arguments.cache, include=work.resolve())
    except (FileNotFoundError, NetlistError) as error:
        print(f"own-scan-exit: FAIL: {error}")
        return 1
    print(output, end="")
    verdict = passed and "EXIT PASS" in output
    print(f"own-scan-exit: {'PASS' if verdict else 'FAIL'}: {len(PATTERNS)} patterns through {len(chains)} chains of "
          f"{arguments.netlist}, seed {arguments.seed}, log {work / 'sim.log'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
