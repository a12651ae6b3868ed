#!/usr/bin/env python3
"""Runs the parity derivative's cases, unstalled and stalled, on a netlist with the kit's cell models, after checking
that the netlist holds the eight table macros under the names that the bench's bit flips take."""
import argparse
import hashlib
import json
import re
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "own"))
import gate_sim  # noqa: E402
import self_test  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

NAME = "parity-gate-cases"
TOP = "uist_tmc_tb"
SRAM = "fakeram7_256x34"
MACROS = [f"u_lut.u_ram_{word_set}{position}" for word_set in "ab" for position in ("00", "01", "10", "11")]
# Registers by the name that synthesis gives their flops; the layout keeps it
FLAG = "u_lut.s9_perr"
TABLE_ERROR = "table_error"

# Broken copies of the netlist for the self-test: what was broken, and what must catch it
DAMAGES = {
    "flag-d": ("D pin of u_lut.s9_perr tied low", "runs"),
    "table-error-d": ("D pin of table_error tied low", "runs"),
    "macro-renamed": ("macro u_lut.u_ram_a00 renamed u_lut.u_ram_c00", "macros"),
}


class GateError(Exception):
    pass


def register_flop(design, register):
    """The flop of a one-bit register, whose name is the register's and a suffix from '$' on."""
    flops = sorted(name for name in design.instances if name.split("$")[0] == register)
    if len(flops) != 1:
        raise GateError(f"{len(flops)} flops named {register} in the netlist, one expected")
    return flops[0]


def macro_names(design):
    """Instance names of the table macros, which must be the eight that the bench names."""
    found = sorted(name for name, (cell, _) in design.instances.items() if cell == SRAM)
    return found, sorted(set(MACROS) - set(found)), sorted(set(found) - set(MACROS))


def damaged_netlist(netlist, design, damage, folder):
    text = netlist.read_text()
    try:
        if damage == "flag-d":
            text = self_test.set_pin(text, register_flop(design, FLAG), "D", "1'b0")
        elif damage == "table-error-d":
            text = self_test.set_pin(text, register_flop(design, TABLE_ERROR), "D", "1'b0")
        else:
            text = self_test.replace_once(text, self_test.instance_pattern("u_lut.u_ram_a00"),
                                          r"\\u_lut.u_ram_c00 (", "rename u_lut.u_ram_a00")
    except self_test.DamageError as error:
        raise GateError(f"damage {damage}: {error}")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / netlist.name
    target.write_text(text)
    return target


def parity_runs(design_path, cases):
    """The design file's bench runs that play one of the cases, the bench files and the period."""
    design = json.loads(Path(design_path).read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        tests = [word[len("+test="):].split(",") for word in plusargs.split() if word.startswith("+test=")]
        if tests and set(tests[0]) & set(cases):
            runs.append(plusargs)
    if not runs:
        raise GateError(f"no run of {design_path} plays {', '.join(cases)}")
    return runs, [Path(path) for path in design["bench"]["files"]], float(design["clocks"][0]["period_ns"])


def run_cases(label, netlist, runs, bench, period, arguments, work):
    """Every run on one netlist; returns {plusargs: (passed, error)}."""
    results = {}
    for plusargs in runs:
        start = time.monotonic()
        name = plusargs.replace("+", "").replace(" ", ",")
        passed, output = gate_sim.run(f"{NAME} {label}", netlist, arguments.model, bench, TOP,
                                      [*plusargs.split(), f"+period_ns={period:g}"], work / name, arguments.seed,
                                      arguments.timeout, arguments.cache)
        lines = [line.strip() for line in output.splitlines() if line.strip()]
        passed = passed and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
        error = next((line for line in lines if line.startswith("BENCH ERROR")), lines[-1] if lines else "no output")
        flips = sum(1 for line in lines if line.startswith("BENCH flip"))
        results[plusargs] = (passed, error)
        print(f"{'PASS' if passed else 'FAIL'} {name} on {label}, {flips} flips ({time.monotonic() - start:.0f} s)"
              + ("" if passed else f": {error}"))
    return results


def macros_verdict(label, design):
    found, missing, others = macro_names(design)
    passed = not missing and not others
    print(f"{'PASS' if passed else 'FAIL'} table macros on {label}: {len(found)} of {SRAM}"
          + (f", missing {', '.join(missing)}" if missing else "") + (f", not named by the bench {', '.join(others)}"
                                                                      if others else ""))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the derivative's design file, whose runs of the cases are run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cases", nargs="+", required=True, help="the cases that the derivative adds")
    parser.add_argument("--model", action="append", default=[], help="macro or clock-gate model file")
    parser.add_argument("--cache", required=True, help="folder for the cells read from Liberty")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--self-test", action="store_true", help="run on broken copies of the netlist, which must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    try:
        for path in [arguments.design, arguments.netlist, *arguments.model]:
            if not Path(path).is_file():
                raise GateError(f"missing input: {path}")
        runs, bench, period = parity_runs(arguments.design, arguments.cases)
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        # a copy, since the netlist may be rebuilt meanwhile
        netlist = work / "uist_tmc.v"
        shutil.copyfile(arguments.netlist, netlist)
        digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:16]
        design = Netlist(netlist)
    except (GateError, NetlistError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"{NAME}: FAIL: {error}")
        return 1
    print(f"{NAME}: {len(runs)} runs of {', '.join(arguments.cases)} on {arguments.netlist} (sha256 {digest}), "
          f"period {period:g} ns")

    if not arguments.self_test:
        passed = macros_verdict("the netlist", design)
        results = run_cases("the netlist", netlist, runs, bench, period, arguments, work)
        misses = [plusargs for plusargs, (ok, _) in results.items() if not ok]
        passed = passed and not misses
        print(f"{NAME}: {'PASS' if passed else 'FAIL'}: table macros and {len(runs) - len(misses)} of {len(runs)} runs")
        return 0 if passed else 1

    failed = 0
    for damage, (description, catcher) in DAMAGES.items():
        try:
            copy = damaged_netlist(netlist, design, damage, work / damage)
            broken = Netlist(copy)
        except (GateError, NetlistError) as error:
            print(f"{NAME}-self-test {damage}: FAIL: {error}")
            failed += 1
            continue
        # A renamed macro must fail both the name check and the runs, whose flips then find no macro
        caught = True
        if catcher == "macros":
            caught = not macros_verdict(damage, broken)
        results = run_cases(damage, copy, runs, bench, period, arguments, work / damage)
        caught = caught and all(not ok for ok, _ in results.values())
        print(f"{NAME}-self-test {damage}: {'PASS' if caught else 'FAIL'}: with the {description}, "
              + ("the macro check and every run" if catcher == "macros" else "every run")
              + (" fail" if caught and catcher == "macros" else " fails" if caught else " does not fail"))
        failed += not caught
    print(f"{NAME}-self-test: {'PASS' if not failed else 'FAIL'}: {len(DAMAGES) - failed} of {len(DAMAGES)} caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
