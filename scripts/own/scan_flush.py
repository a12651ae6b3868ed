#!/usr/bin/env python3
"""Chain flush: shifts random bits through every scan chain of the final netlist and checks length and inversion."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
import liberty  # noqa: E402
import scan_chains  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

TESTBENCH = Path(__file__).resolve().parent / "scan_flush_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--off-chain", action="append", default=[],
                        help="register whose plain flop stays off the chains by design")
    parser.add_argument("--cache", default="build/own/liberty")
    parser.add_argument("--work", default="build/own/flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    table = work / "chains.hex"
    try:
        gate_sim.require([arguments.netlist, *arguments.model])
        design = Netlist(arguments.netlist)
        cells = liberty.default_cells(arguments.cache, arguments.macro_lib)
        in_use, left_out = scan_chains.spare_flops(design, cells)
        print(f"own-flush: {len(in_use)} spare flops ({scan_chains.SPARE_PREFIX}*) in use on the chains, "
              f"{len(left_out)} unused left out")
        chains, errors = scan_chains.trace(design, cells, arguments.off_chain)
        if errors:
            raise NetlistError(f"the chain trace gives no table ({errors[0]}; see own-chains)")
        scan_chains.write_table(chains, table)
        print(f"own-flush: chain table {table} from the trace of {arguments.netlist}")
        passed, output = gate_sim.run("own-flush", Path(arguments.netlist), [Path(model) for model in arguments.model],
                                      [TESTBENCH], "scan_flush_tb", [f"+chains={table.resolve()}"],
                                      work, arguments.seed, arguments.timeout, arguments.cache)
    except (FileNotFoundError, NetlistError) as error:
        print(f"own-flush: FAIL: {error}")
        return 1
    print(output, end="")
    verdict = passed and "FLUSH PASS" in output
    print(f"own-flush: {'PASS' if verdict else 'FAIL'}: shift at 100 MHz through {len(chains)} chains of {arguments.netlist}, "
          f"seed {arguments.seed}, log {work / 'sim.log'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
