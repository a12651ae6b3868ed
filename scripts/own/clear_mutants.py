#!/usr/bin/env python3
"""Mutants of the record clear rule of ECO 1: each edit of tmc_lut.sv must make a bench run or the macro clock count fail."""
import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))
import simulator  # noqa: E402

RECORDS = range(4)
MACRO_CLOCKS = Path(__file__).resolve().parent / "macro_clocks.py"
# The frequent-write case leaves set B active
CLOCK_TEST = "frequent_writes"
CLOCK_ACTIVE_SET = "b"
CLOCK_MODELS = ("tb/fakeram7_256x32.sv", "tb/models/ICGx2_ASAP7_75t_L.sv")
CLEAR = "if (write_position[p] && rec{k}_set[p] != s7_set) begin"


def each_record(change, records=RECORDS):
    return [(CLEAR.format(k=k), change(k)) for k in records]


# name: (edits as (text, replacement), reason if the bench can't see it)
MUTANTS = {
    "set_compare_inverted": (each_record(lambda k: CLEAR.format(k=k).replace("!=", "==")), None),
    "clear_stuck_0": (each_record(lambda k: "if (1'b0) begin"), None),
    # Release 1.0's rule only costs reads, so every output stays the same and only the macro clock count sees it.
    "clear_stuck_1": (each_record(lambda k: "if (write_position[p]) begin"), None),
    **{f"clear_stuck_0_rec{k}": (each_record(lambda _: "if (1'b0) begin", [k]), None) for k in RECORDS},
    **{f"rec{k}_takes_set_of_rec{(k + 1) % 4}": (each_record(lambda _, k=k: CLEAR.format(k=k).replace(
        f"rec{k}_set", f"rec{(k + 1) % 4}_set"), [k]), None) for k in RECORDS},
    "position_other_column": (each_record(lambda k: CLEAR.format(k=k).replace("write_position[p]", "write_position[p ^ 1]")),
                              None),
    "position_other_row": (each_record(lambda k: CLEAR.format(k=k).replace("write_position[p]", "write_position[p ^ 2]")),
                           None),
}


def passed(result, log):
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    return result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in result.stdout


def run_bench(listing, plusargs, period_ns, log, timeout_s):
    command = simulator.command(listing, "uist_tmc_tb", 1, 1, [*plusargs.split(), f"+period_ns={period_ns}"])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout_s, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        log.write_text(f"no end within {timeout_s} s\n")
        return False
    return passed(result, log)


def run_clock_count(source, design, folder, log, timeout_s):
    """The macro clock check on the RTL of design, in its frequent-write window."""
    command = [sys.executable, str(MACRO_CLOCKS), "--design", str(design), "--test", CLOCK_TEST, "--rtl",
               "--active-set", CLOCK_ACTIVE_SET, "--shadow-report-only", "--work", str(folder / "macro_clocks"),
               "--threads", "1"]
    command += [argument for model in CLOCK_MODELS for argument in ("--model", str(source / model))]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout_s, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        log.write_text(f"no end within {timeout_s} s\n")
        return False
    log.write_text(result.stdout + result.stderr)
    return result.returncode == 0


def mutate(source, edits):
    for text, replacement in edits:
        if source.count(text) != 1:
            raise ValueError(f"'{text}' occurs {source.count(text)} times in tmc_lut.sv, once expected")
        source = source.replace(text, replacement)
    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy (design.json, rtl/, tb/)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tests", default="frequent_writes,write_rule,swap,config",
                        help="tests of the copy's design.json to run on each mutant")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    source = Path(arguments.source)
    work = Path(arguments.work)
    design = json.loads((source / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    tests = arguments.tests.split(",")
    runs = [plusargs for plusargs in design["bench"]["plusargs"] if plusargs.split()[0].removeprefix("+test=") in tests]
    missing = [test for test in tests if not any(plusargs.split()[0] == f"+test={test}" for plusargs in runs)]
    lut = source / "rtl" / "tmc_lut.sv"
    listing = source / "tb" / "uist_tmc_tb.f"
    # the bench reads its cases by a path from the project root
    problems = [f"no run +test={test} in {source / 'design.json'}" for test in missing]
    problems += [f"missing {path}" for path in (lut, listing, Path(design["bench"]["data"][0])) if not path.exists()]
    if problems:
        print(f"clear-mutants: FAIL: {'; '.join(problems)}")
        return 1

    # One file list per mutant, from the copy's own, with tmc_lut.sv replaced
    shutil.rmtree(work, ignore_errors=True)
    original = lut.read_text()
    entries = [line for line in listing.read_text().splitlines() if line.strip() and not line.startswith("//")]
    if "rtl/tmc_lut.sv" not in entries:
        print(f"clear-mutants: FAIL: {listing} names no rtl/tmc_lut.sv")
        return 1
    jobs = []
    for name, (edits, _) in {"none": ([], None), **MUTANTS}.items():
        folder = work / name
        folder.mkdir(parents=True)
        try:
            (folder / "tmc_lut.sv").write_text(mutate(original, edits))
        except ValueError as error:
            print(f"clear-mutants: FAIL: mutant {name}: {error}")
            return 1
        files = [folder / "tmc_lut.sv" if entry == "rtl/tmc_lut.sv" else source / entry for entry in entries]
        (folder / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))
        mutant_design = dict(design, files=[str((folder / "tmc_lut.sv").resolve()) if path.endswith("rtl/tmc_lut.sv")
                                            else path for path in design["files"]])
        (folder / "design.json").write_text(json.dumps(mutant_design, indent=2) + "\n")
        for plusargs in runs:
            log = folder / (plusargs.replace("+", "").replace(" ", ",") + ".log")
            jobs.append((name, plusargs, folder / "files.f", log))
        jobs.append((name, "macro clocks", folder, folder / "macro_clocks.log"))

    def run(job):
        name, plusargs, path, log = job
        if plusargs == "macro clocks":
            return run_clock_count(source, path / "design.json", path, log, arguments.timeout)
        return run_bench(path, plusargs, period_ns, log, arguments.timeout)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        verdicts = list(pool.map(run, jobs))
    outcome = {}
    for (name, plusargs, _, _), verdict in zip(jobs, verdicts):
        outcome.setdefault(name, []).append((plusargs, verdict))

    # Verdicts
    failed = False
    bad_runs = [plusargs for plusargs, verdict in outcome["none"] if not verdict]
    if bad_runs:
        print(f"clear-mutants: FAIL: the copy without a mutant fails {', '.join(bad_runs)}")
        failed = True
    print(f"{'mutant':34s} {'failing runs':44s} verdict")
    for name, (_, reason) in MUTANTS.items():
        failing = [plusargs.replace("+", "") for plusargs, verdict in outcome[name] if not verdict]
        if failing and reason is None:
            verdict = "caught"
        elif not failing and reason is not None:
            verdict = "survives, listed"
        elif failing:
            verdict = "caught, but listed as unseen at the ports"
            failed = True
        else:
            verdict = "SURVIVES"
            failed = True
        print(f"{name:34s} {', '.join(failing) or '-':44s} {verdict}")
    for name, (_, reason) in MUTANTS.items():
        if reason is not None:
            print(f"listed survivor {name}: {reason}")
    caught = sum(1 for name, (_, reason) in MUTANTS.items() if reason is None and not all(v for _, v in outcome[name]))
    expected = sum(1 for _, reason in MUTANTS.values() if reason is None)
    print(f"clear-mutants: {'FAIL' if failed else 'PASS'}: {caught} of {expected} caught by {', '.join(tests)} "
          f"and the macro clock count in the {CLOCK_TEST} window, "
          f"{len(MUTANTS) - expected} listed; logs in {work}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
