#!/usr/bin/env python3
"""Runs the revision's stall cases on RTL designs and routed netlists, each beside release 1.1's RTL."""
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "own"))
sys.path.insert(0, str(ROOT / "tools"))
import gate_sim  # noqa: E402
import self_test  # noqa: E402
import simulator  # noqa: E402

HERE = Path(__file__).resolve().parent
TESTBENCH = HERE / "lp_stall_tb.sv"
TOP = "lp_stall_tb"
PREFIX = "ref_"
CASES = ("table_stall", "miss_stall", "swap_stall", "table_reset")
NAME = "lp-stall-cases"
# Scenario lines that every finished run prints
SCENARIOS = 7

# Broken inputs for the self-test: the kind of input, where it is broken and how, the case that must
# catch it, what was broken, and how it must be caught
CATCHES = {
    "ports": ("a port or model mismatch", ("release 1.1", "mismatch with the model")),
    "model": ("a mismatch with the model's data", ("mismatch with the model",)),
}
DAMAGES = {
    "record-gate": ("RTL", "tmc_lut.sv", ".en      (pipe_en & miss[p]),", ".en      (miss[p]),", "miss_stall",
                    "pipe_en dropped from the enable of the records' gates", "ports"),
    "table-gate": ("RTL", "tmc_lut.sv", ".en      (pipe_en & (rst | s7_pkt)),", ".en      (rst | s7_pkt),",
                   "table_stall", "pipe_en dropped from the enable of the table registers' gate", "ports"),
    "table-reset": ("RTL", "tmc_lut.sv", ".en      (pipe_en & (rst | s7_pkt)),", ".en      (pipe_en & s7_pkt),",
                    "table_reset", "rst dropped from the enable of the table registers' gate", "ports"),
    "netlist-record-gate": ("netlist", "u_lut.gen_record[0].u_gate_record.u_icg", "ENA", "1'b1", "miss_stall",
                            "the ENA pin of position 00's record gate tied high", "ports"),
    # Release 1.1's RTL against itself: only the model's expected data can fail it
    "expected-word": ("case", "miss_stall.exp", None, None, "miss_stall",
                      "one expected sample of miss_stall changed, on release 1.1's RTL", "model"),
}


class BenchError(Exception):
    pass


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise BenchError(f"missing input: {path}")


def read_design(path):
    """RTL files and the first clock's period of a design file, whose paths are from the project root."""
    require([path])
    design = json.loads(Path(path).read_text())
    files = [Path(name) for name in design["files"]]
    require(files)
    if design.get("inc"):
        raise BenchError(f"{path} has include folders, which this bench does not pass on")
    return files, float(design["clocks"][0]["period_ns"])


def renamed_reference(files, folder):
    """Release 1.1's RTL with every module it defines renamed PREFIX + name, so that it can stand
    beside a design with the same module names."""
    folder.mkdir(parents=True, exist_ok=True)
    texts = {path: path.read_text() for path in files}
    names = sorted({name for text in texts.values() for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
    if "uist_tmc" not in names:
        raise BenchError("the reference RTL defines no module uist_tmc")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    copies = []
    for path, text in texts.items():
        target = folder / path.name
        header = f"// Written by tests/lp/stall_bench.py from {path}, modules renamed {PREFIX}*; not committed\n"
        target.write_text(header + pattern.sub(lambda match: PREFIX + match[1], text))
        copies.append(target)
    return copies


def damaged_rtl(files, damage, folder):
    """A scratch copy of the RTL with one damage of DAMAGES."""
    _, name, text, replacement, _, _, _ = DAMAGES[damage]
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    found = 0
    for path in files:
        content = path.read_text()
        if path.name == name:
            found = content.count(text)
            content = content.replace(text, replacement)
        target = folder / path.name
        target.write_text(content)
        copies.append(target)
    if found != 1:
        raise BenchError(f"damage {damage}: '{text}' found {found} times in {name}, once expected")
    return copies


def damaged_netlist(netlist, damage, folder):
    """A scratch copy of the netlist with one pin of one instance on another net."""
    _, instance, pin, net, _, _, _ = DAMAGES[damage]
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / netlist.name
    try:
        target.write_text(self_test.set_pin(netlist.read_text(), instance, pin, net))
    except self_test.DamageError as error:
        raise BenchError(f"damage {damage}: {error}")
    return target


def damaged_cases(cases, damage, folder):
    """A scratch copy of the case folder with the last digit of one expected sample changed."""
    name = DAMAGES[damage][1]
    shutil.copytree(cases, folder)
    path = folder / name
    lines = path.read_text().splitlines()
    samples = [number for number, line in enumerate(lines) if line[:1] == "0" and len(line) == 10]
    if not samples:
        raise BenchError(f"damage {damage}: no expected sample in {name}")
    number = samples[len(samples) // 2]
    lines[number] = lines[number][:-1] + ("1" if lines[number][-1] != "1" else "2")
    path.write_text("\n".join(lines) + "\n")
    return folder


def verdict(returncode, output):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    passed = returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    error = next((line for line in lines if line.startswith("BENCH ERROR")), lines[-1] if lines else "no output")
    scenarios = [line[len("SCENARIO "):] for line in lines if line.startswith("SCENARIO ")]
    if passed and len(scenarios) != SCENARIOS:
        passed, error = False, f"{len(scenarios)} of {SCENARIOS} scenario lines in a passing run"
    return passed, error, scenarios


def run_rtl(label, rtl, models, reference, case, period, work, arguments):
    """One case on an RTL design, beside the renamed reference; returns (exit code, output)."""
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "files.f"
    listing.write_text("\n".join(str(Path(path).resolve()) for path in [*models, *reference, *rtl, TESTBENCH]) + "\n")
    plusargs = [f"+case={case}", f"+period_ns={period:g}"]
    command = simulator.command(listing, TOP, arguments.seed, arguments.threads, plusargs)
    (work / "command.txt").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return 1, f"BENCH ERROR the simulator did not finish in {arguments.timeout} s\n"
    except FileNotFoundError:
        return 1, f"BENCH ERROR missing tool: {command[0]}\n"
    output = result.stdout + result.stderr
    (work / "sim.log").write_text(output)
    return result.returncode, output


def run_netlist(label, netlist, models, reference, case, period, work, arguments):
    """One case on a netlist with the kit's cell models, beside the renamed reference."""
    plusargs = [f"+case={case}", f"+period_ns={period:g}"]
    passed, output = gate_sim.run(f"{NAME} {label}", netlist, models, [*reference, TESTBENCH], TOP, plusargs, work,
                                  arguments.seed, arguments.timeout, arguments.cache)
    return (0 if passed else 1), output


def designs(arguments, work):
    """Every design to run as (label, kind, files, source, case folder). A netlist is copied first, as it
    may be rebuilt meanwhile."""
    found = []
    for text in arguments.rtl:
        label, _, path = text.partition("=")
        files, _ = read_design(path)
        found.append((label, "RTL", files, path, Path(arguments.cases)))
    for text in arguments.netlist:
        label, _, path = text.partition("=")
        require([path])
        copy = work / label / "uist_tmc.v"
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, copy)
        digest = hashlib.sha256(copy.read_bytes()).hexdigest()[:16]
        found.append((label, "netlist", copy, f"{path}, sha256 {digest}", Path(arguments.cases)))
    return found


def damaged_runs(arguments, runs, reference_files, work):
    """One run for each damage of the self-test, on a broken copy of its input."""
    damaged = []
    for damage in arguments.self_test:
        kind, *_, description, _ = DAMAGES[damage]
        folder = work / damage / "source"
        if kind == "case":
            cases = damaged_cases(Path(arguments.cases), damage, folder)
            damaged.append((damage, "RTL", reference_files, f"{arguments.reference} with {description}", cases))
            continue
        given = [run for run in runs if run[1] == kind]
        if len(given) != 1:
            raise BenchError(f"damage {damage} needs exactly one {kind} design, {len(given)} given")
        _, _, files, source, cases = given[0]
        copy = damaged_rtl(files, damage, folder) if kind == "RTL" else damaged_netlist(files, damage, folder)
        damaged.append((damage, kind, copy, f"{source} with {description}", cases))
    return damaged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="release 1.1's design file")
    parser.add_argument("--rtl", action="append", default=[], help="LABEL=DESIGN_FILE, an RTL design to run")
    parser.add_argument("--netlist", action="append", default=[], help="LABEL=NETLIST, a routed netlist to run")
    parser.add_argument("--model", action="append", default=[], help="macro or clock-gate model file")
    parser.add_argument("--cases", default="tests/lp/cases", help="case folder, from the project root")
    parser.add_argument("--case", action="append", choices=CASES, help="run only these cases")
    parser.add_argument("--self-test", choices=sorted(DAMAGES), action="append", default=[],
                        help="run the cases on a broken copy of an input, which its case must catch")
    parser.add_argument("--work", default="build/bench_lp/stall")
    parser.add_argument("--cache", default="build/bench_lp/liberty")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    cases = arguments.case or list(CASES)
    try:
        case_files = [f"{arguments.cases}/{case}.{suffix}" for case in cases for suffix in ("stim", "exp")]
        require([*arguments.model, *case_files])
        models = [Path(model) for model in arguments.model]
        reference_files, period = read_design(arguments.reference)
        shutil.rmtree(work, ignore_errors=True)
        reference = renamed_reference(reference_files, work / "reference")
        runs = designs(arguments, work)
        if arguments.self_test:
            if arguments.case:
                raise BenchError("a self-test runs every case")
            runs = damaged_runs(arguments, runs, reference_files, work)
        if not runs:
            raise BenchError("no design to run")
    except (BenchError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"{NAME}: FAIL: {error}")
        return 1

    print(f"{NAME}: {len(cases)} cases on {len(runs)} designs beside release 1.1's RTL ({arguments.reference}), "
          f"period {period:g} ns, seed {arguments.seed}")
    results = {}
    for label, kind, files, source, folder in runs:
        print(f"{NAME}: {label}: {kind} {source}")
        for case in cases:
            start = time.monotonic()
            runner = run_rtl if kind == "RTL" else run_netlist
            returncode, output = runner(label, files, models, reference, f"{folder}/{case}", period,
                                        work / label / case, arguments)
            passed, error, scenarios = verdict(returncode, output)
            results[(label, case)] = (passed, error)
            seconds = time.monotonic() - start
            print(f"{'PASS' if passed else 'FAIL'} {case} on {label} ({seconds:.0f} s)"
                  + ("" if passed else f": {error}"))
            for line in scenarios:
                print(f"    {line}")

    if arguments.self_test:
        failed = 0
        for damage in arguments.self_test:
            catcher, description, catch = DAMAGES[damage][4:]
            phrase, messages = CATCHES[catch]
            passed, error = results[(damage, catcher)]
            caught = not passed and any(message in error for message in messages)
            others = [case for case in cases if case != catcher and not results[(damage, case)][0]]
            print(f"{NAME}-self-test {damage}: {'PASS' if caught else 'FAIL'}: with {description}, {catcher} "
                  f"{'fails with' if caught else 'does not fail with'} {phrase}"
                  + (f"; also failing: {', '.join(others)}" if others else ""))
            failed += not caught
        return 1 if failed else 0

    misses = [f"{case} on {label}" for (label, case), (passed, _) in results.items() if not passed]
    if misses:
        print(f"{NAME}: FAIL: {len(misses)} of {len(results)} runs: {', '.join(misses)}")
        return 1
    print(f"{NAME}: PASS: {len(results)} of {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
