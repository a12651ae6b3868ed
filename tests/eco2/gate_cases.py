#!/usr/bin/env python3
"""Runs ECO 2's slot cases, unstalled and stalled, on a netlist with the kit's cell models, after checking that only
the S1 set register reads s0_set."""
import argparse
import hashlib
import json
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "own"))
import gate_sim  # noqa: E402
import liberty  # noqa: E402
import self_test  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

NAME = "eco2-gate-cases"
TOP = "uist_tmc_tb"
# Registers by the name that synthesis gives their flops; the layout keeps it
S0_SET = "u_ingress.s0_set"
S1_SET = "s1_set"
# S0's own registers in the fan-in of s1_set. The slot swap's two flops are the others there, found by structure
# because the ECO builds them from spare flops of other names.
S0_FIELDS = (S0_SET, "u_ingress.s0_sample", "u_ingress.s0_tx_on")

# Broken copies of the netlist for the self-test: what was broken and what must catch it
DAMAGES = {
    "s1-set-d": ("D pin of s1_set tied low", "runs"),
    "slot-flops-d": ("D pins of the slot swap's two flops tied low", "runs"),
    "s0-set-reader": ("D pin of s1_tx_on on the output of u_ingress.s0_set", "readers"),
}


class GateError(Exception):
    pass


def register_flops(design, register):
    """Flops of one register, whose names are the register's and a suffix from '$' on."""
    return sorted(name for name in design.instances if name.split("$")[0] == register)


def output_nets(design, cells, name):
    cell, pins = design.instances[name]
    if cell not in cells:
        raise GateError(f"{name}: cell {cell} is in no Liberty file")
    return [net for pin, nets in pins.items() if cells[cell]["pins"].get(pin, {}).get("direction") == "output"
            for net in nets]


def slot_flops(design, cells):
    """Flops in the fan-in of s1_set's D pin through combinational cells, S0's own registers aside."""
    flops = register_flops(design, S1_SET)
    if len(flops) != 1:
        raise GateError(f"{len(flops)} flops named {S1_SET} in the netlist, one expected")
    drivers = {net: name for name in design.instances if design.instances[name][0] in cells
               for net in output_nets(design, cells, name)}
    drivers.update({left: None for left, _ in design.assigns})
    assigned = dict(design.assigns)
    found = set()
    seen = set()
    frontier = list(design.instances[flops[0]][1]["D"])
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in assigned:
            frontier.append(assigned[net])
            continue
        name = drivers.get(net)
        if name is None:
            continue
        cell = cells[design.instances[name][0]]
        if cell["storage"]:
            found.add(name)
        elif not cell["gating"]:
            frontier.extend(net for pin, nets in design.instances[name][1].items()
                            if cell["pins"].get(pin, {}).get("direction") == "input" for net in nets)
    slot = sorted(name for name in found if name.split("$")[0] not in S0_FIELDS)
    if len(slot) != 2:
        raise GateError(f"{len(slot)} flops besides S0's feed s1_set's D pin ({', '.join(slot)}), two expected")
    return slot


def s0_set_readers(design, cells):
    """Register pins that s0_set's flop output reaches through combinational cells, without the scan wiring (SI
    pins and scan_out ports)."""
    flops = register_flops(design, S0_SET)
    if len(flops) != 1:
        raise GateError(f"{len(flops)} flops named {S0_SET} in the netlist, one expected")
    loads = {}
    for name, (cell, pins) in design.instances.items():
        for pin, nets in pins.items():
            if cells.get(cell, {}).get("pins", {}).get(pin, {}).get("direction") == "output":
                continue
            for net in nets:
                loads.setdefault(net, []).append((name, cell, pin))
    for left, right in design.assigns:
        loads.setdefault(right, []).append((left, "assign", ""))

    readers = set()
    seen = set()
    frontier = output_nets(design, cells, flops[0])
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.ports:
            if not net.startswith("scan_out"):
                readers.add(f"port {net}")
            continue
        for name, cell, pin in loads.get(net, []):
            if cell == "assign":
                frontier.append(name)
            elif cells.get(cell, {}).get("storage") or cells.get(cell, {}).get("gating") or cell not in cells:
                if pin != "SI":
                    readers.add(f"{name.split('$')[0]}.{pin}")
            else:
                frontier.extend(output_nets(design, cells, name))
    return flops[0], sorted(readers)


def damaged_netlist(netlist, design, cells, damage, folder):
    """A copy of the netlist with the pins of one damage moved, as (instance, pin, net) edits."""
    def one(register):
        flops = register_flops(design, register)
        if len(flops) != 1:
            raise GateError(f"damage {damage}: {len(flops)} flops named {register}, one expected")
        return flops[0]

    if damage == "s1-set-d":
        edits = [(one(S1_SET), "D", "1'b0")]
    elif damage == "slot-flops-d":
        edits = [(flop, "D", "1'b0") for flop in slot_flops(design, cells)]
    else:
        edits = [(one("s1_tx_on"), "D", gate_sim.escaped(output_nets(design, cells, one(S0_SET))[0]))]
    text = netlist.read_text()
    try:
        for instance, pin, net in edits:
            text = self_test.set_pin(text, instance, pin, net)
    except self_test.DamageError as error:
        raise GateError(f"damage {damage}: {error}")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / netlist.name
    target.write_text(text)
    return target


def slot_runs(design_path, cases):
    """The design file's bench runs that play one of the cases, and the bench file."""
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
        results[plusargs] = (passed, error)
        print(f"{'PASS' if passed else 'FAIL'} {name} on {label} ({time.monotonic() - start:.0f} s)"
              + ("" if passed else f": {error}"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="ECO 2's design file, whose runs of the cases are run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cases", nargs="+", required=True, help="the cases that ECO 2 adds")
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
        runs, bench, period = slot_runs(arguments.design, arguments.cases)
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        # a copy, since the netlist may be rebuilt meanwhile
        netlist = work / "uist_tmc.v"
        shutil.copyfile(arguments.netlist, netlist)
        digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:16]
        design = Netlist(netlist)
        cells = liberty.default_cells(arguments.cache, ())
    except (GateError, NetlistError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"{NAME}: FAIL: {error}")
        return 1
    print(f"{NAME}: {len(runs)} runs of {', '.join(arguments.cases)} on {arguments.netlist} (sha256 {digest}), "
          f"period {period:g} ns")

    def readers_verdict(label, netlist_design):
        try:
            flop, readers = s0_set_readers(netlist_design, cells)
        except GateError as error:
            print(f"FAIL s0_set readers on {label}: {error}")
            return False
        others = [reader for reader in readers if not reader.startswith(f"{S1_SET}.")]
        print(f"{'PASS' if readers and not others else 'FAIL'} s0_set readers on {label}: {flop} reaches "
              f"{', '.join(readers) or 'no register'}" + (", only s1_set's may" if others or not readers else ""))
        return bool(readers) and not others

    if not arguments.self_test:
        passed = readers_verdict("the netlist", design)
        results = run_cases("the netlist", netlist, runs, bench, period, arguments, work)
        misses = [plusargs for plusargs, (ok, _) in results.items() if not ok]
        passed = passed and not misses
        print(f"{NAME}: {'PASS' if passed else 'FAIL'}: s0_set readers and {len(runs) - len(misses)} of {len(runs)} runs")
        return 0 if passed else 1

    failed = 0
    for damage, (description, catcher) in DAMAGES.items():
        try:
            copy = damaged_netlist(netlist, design, cells, damage, work / damage)
            broken = Netlist(copy)
        except (GateError, NetlistError) as error:
            print(f"{NAME}-self-test {damage}: FAIL: {error}")
            failed += 1
            continue
        if catcher == "readers":
            caught = not readers_verdict(damage, broken)
        else:
            results = run_cases(damage, copy, runs, bench, period, arguments, work / damage)
            caught = all(not ok for ok, _ in results.values())
        print(f"{NAME}-self-test {damage}: {'PASS' if caught else 'FAIL'}: with the {description}, "
              + ("the s0_set reader check" if catcher == "readers" else "every run")
              + (" fails" if caught else " does not fail"))
        failed += not caught
    print(f"{NAME}-self-test: {'PASS' if not failed else 'FAIL'}: {len(DAMAGES) - failed} of {len(DAMAGES)} caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
