#!/usr/bin/env python3
"""Mutants of ECO 2's slot swap: each edit of the new lines of tmc_ingress.sv and uist_tmc.sv must make a bench run fail."""
import argparse
import json
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))
import simulator  # noqa: E402

INGRESS = "rtl/tmc_ingress.sv"
TOP = "rtl/uist_tmc.sv"
FLIP = "assign s0_flip = slot_armed & !last_tx_on & s0_sample & s0_tx_on;"
ARMED = "slot_armed <= (slot_armed | s0_swap_slot) & !s0_flip & !s0_swap;"

# name: [(file, text, replacement)]
MUTANTS = {
    "flip_dropped": [(INGRESS, FLIP, "assign s0_flip = 1'b0;")],
    "flip_level_inverted": [(INGRESS, FLIP, FLIP.replace("!last_tx_on", "last_tx_on"))],
    "flip_on_any_beat": [(INGRESS, FLIP, FLIP.replace(" & s0_sample", ""))],
    "last_tx_on_reset_0": [(INGRESS, "last_tx_on <= 1'b1;", "last_tx_on <= 1'b0;")],
    "hold_dropped": [(INGRESS, "end else if (pipe_en) begin\n            slot_armed",
                      "end else begin\n            slot_armed")],
    "armed_kept_by_swap": [(INGRESS, ARMED, ARMED.replace(" & !s0_swap", ""))],
    "armed_kept_by_flip": [(INGRESS, ARMED, ARMED.replace(" & !s0_flip", ""))],
    "armed_set_by_swap": [(INGRESS, ARMED, "slot_armed <= (slot_armed | s0_swap_slot | s0_swap) & !s0_flip;")],
    "armed_kept_over_reset": [(INGRESS, "slot_armed <= 1'b0;", "slot_armed <= slot_armed;")],
    "swap_slot_at_0x02": [(INGRESS, "ADDR_SWAP_SLOT = 8'h03;", "ADDR_SWAP_SLOT = 8'h02;")],
    "last_tx_on_from_packets": [(INGRESS, "if (s0_sample) begin\n                last_tx_on",
                                 "if (s0_sample | s0_pkt) begin\n                last_tx_on")],
    "active_set_without_flip": [(INGRESS, "active_set <= active_set ^ s0_flip ^ swap_enter;",
                                 "active_set <= active_set ^ swap_enter;")],
    "flip_and_swap_merged": [(INGRESS, "active_set <= active_set ^ s0_flip ^ swap_enter;",
                              "active_set <= active_set ^ (s0_flip | swap_enter);")],
    "s0_set_without_flip": [(INGRESS, "s0_set <= active_set ^ s0_flip;", "s0_set <= active_set;")],
    "s1_set_without_flip": [(TOP, "s1_set <= s0_set ^ s0_flip;", "s1_set <= s0_set;")],
}

# The self-test's entry changes no character, so it must survive and fail the script
SELF_TEST_MUTANTS = {"no_op": [(INGRESS, FLIP, FLIP)]}


def verdict(result, log):
    """(passed, case that failed, first error) of one run, from its output."""
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
    cases = [line.split()[2].rstrip(":") for line in lines if line.startswith("BENCH case ")]
    error = next((line for line in lines if line.startswith("BENCH ERROR")), lines[-1] if lines else "no output")
    return passed, cases[-1] if cases else "-", error


def run_bench(listing, plusargs, period_ns, log, timeout_s):
    command = simulator.command(listing, "uist_tmc_tb", 1, 1, [*plusargs.split(), f"+period_ns={period_ns}"])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout_s, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        log.write_text(f"no end within {timeout_s} s\n")
        return False, "-", f"no end within {timeout_s} s"
    except FileNotFoundError:
        log.write_text(f"missing tool: {command[0]}\n")
        return False, "-", f"missing tool: {command[0]}"
    return verdict(result, log)


def mutate(texts, edits):
    texts = dict(texts)
    for name, text, replacement in edits:
        count = texts[name].count(text)
        if count != 1:
            raise ValueError(f"'{text}' occurs {count} times in {name}, once expected")
        texts[name] = texts[name].replace(text, replacement)
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="ECO 2's patched copy (rtl/, tb/)")
    parser.add_argument("--design", required=True, help="the copy's design file, whose bench runs are run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--self-test", action="store_true",
                        help="run only an entry that changes nothing, which must survive and fail the check")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    work = Path(arguments.work)
    name = "slot-mutants-self-test" if arguments.self_test else "slot-mutants"
    listing = source / "tb" / "uist_tmc_tb.f"
    problems = [f"missing {path}" for path in (Path(arguments.design), listing, source / INGRESS, source / TOP)
                if not path.exists()]
    if problems:
        print(f"{name}: FAIL: {'; '.join(problems)}")
        return 1
    design = json.loads(Path(arguments.design).read_text())
    period_ns = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    entries = [line for line in listing.read_text().splitlines() if line.strip() and not line.startswith("//")]
    missing = [path for path in (INGRESS, TOP) if path not in entries]
    if missing or not runs:
        print(f"{name}: FAIL: {listing} names no {', '.join(missing)}" if missing else f"{name}: FAIL: no bench run")
        return 1
    mutants = SELF_TEST_MUTANTS if arguments.self_test else MUTANTS

    # One file list per mutant, from the copy's own, with the two files replaced
    shutil.rmtree(work, ignore_errors=True)
    originals = {path: (source / path).read_text() for path in (INGRESS, TOP)}
    jobs = []
    for mutant, edits in {"none": [], **mutants}.items():
        folder = work / mutant
        folder.mkdir(parents=True)
        try:
            texts = mutate(originals, edits)
        except ValueError as error:
            print(f"{name}: FAIL: mutant {mutant}: {error}")
            return 1
        for path, text in texts.items():
            (folder / Path(path).name).write_text(text)
        files = [folder / Path(entry).name if entry in texts else source / entry for entry in entries]
        (folder / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))
        for plusargs in runs:
            jobs.append((mutant, plusargs, folder / "files.f", folder / (plusargs.replace("+", "").replace(" ", ",") + ".log")))

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        verdicts = list(pool.map(lambda job: run_bench(job[2], job[1], period_ns, job[3], arguments.timeout), jobs))
    outcome = {}
    for (mutant, plusargs, _, _), result in zip(jobs, verdicts):
        outcome.setdefault(mutant, []).append((plusargs.replace("+", ""), *result))

    # Verdicts
    failed = False
    bad_runs = [plusargs for plusargs, passed, _, _ in outcome["none"] if not passed]
    if bad_runs:
        print(f"{name}: FAIL: the copy without a mutant fails {', '.join(bad_runs)}")
        failed = True
    survivors = []
    for mutant in mutants:
        failing = [(plusargs, case, error) for plusargs, passed, case, error in outcome[mutant] if not passed]
        if failing:
            print(f"{mutant}: caught by {len(failing)} of {len(runs)} runs: {'; '.join(run for run, _, _ in failing)}")
            print(f"    {failing[0][0]}, case {failing[0][1]}: {failing[0][2]}")
        else:
            print(f"{mutant}: SURVIVES every run")
            survivors.append(mutant)
    failed = failed or bool(survivors)
    print(f"{name}: {len(mutants) - len(survivors)} of {len(mutants)} caught by the {len(runs)} runs of "
          f"{arguments.design} in {time.monotonic() - start:.0f} s; logs in {work}")
    print(f"slot-mutants: {'FAIL' if failed else 'PASS'}" + (f": survivors {', '.join(survivors)}" if survivors else ""))
    if arguments.self_test:
        expected = failed and not bad_runs and survivors == list(SELF_TEST_MUTANTS)
        print(f"{name}: {'PASS' if expected else 'FAIL'}: an entry that changes nothing "
              f"{'survives and fails the check' if expected else 'is not reported as the only survivor'}")
        return 0 if expected else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
