#!/usr/bin/env python3
"""Mutants of the parity derivative: each edit of the parity lines of tmc_lut.sv and uist_tmc.sv must make a bench run
fail."""
import argparse
import json
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from slot_mutants import mutate, run_bench  # noqa: E402

LUT = "rtl/tmc_lut.sv"
TOP = "rtl/uist_tmc.sv"
CHECK = ("s8_word_bad[p] = (^{s8_word[p][33], s8_word[p][31:16]}) | "
         "(^{s8_word[p][32], s8_word[p][15:0]});")
PERR = "s9_perr <= s8_read && (s8_word_bad != 4'd0);"
WRITE = "ram_wd = {tbl_i_par, s7_data_par, tbl_i, s7_data};"
HELD = "word1 <= rd_rec0[p];"
CLEAR = "s8_err_clr <= s7_pkt && (s7_addr == ADDR_TBL_ERR_CLR);"
FLAG = "if (rst || s9_err_clr) begin\n            table_error <= 1'b0;"
STICKY = "end else if (s9_perr) begin\n            table_error <= 1'b1;"

# name: [(file, text, replacement)]
MUTANTS = {
    "unity_without_flag": [(TOP, "assign s9_unity = !s9_lut_en || s9_perr;", "assign s9_unity = !s9_lut_en;")],
    "check_on_every_beat": [(LUT, "s8_read <= s7_read;", "s8_read <= 1'b1;")],
    "s8_read_kept_over_reset": [(LUT, "s8_read <= 1'b0;", "s8_read <= s8_read;")],
    "check_position_00_only": [(LUT, PERR, PERR.replace("(s8_word_bad != 4'd0)", "s8_word_bad[0]"))],
    "check_real_half_only": [(LUT, CHECK, "s8_word_bad[p] = ^{s8_word[p][33], s8_word[p][31:16]};")],
    "check_imaginary_half_only": [(LUT, CHECK, "s8_word_bad[p] = ^{s8_word[p][32], s8_word[p][15:0]};")],
    "check_parity_bits_swapped": [(LUT, CHECK, CHECK.replace("[33], s8_word[p][31:16]", "[32], s8_word[p][31:16]")
                                   .replace("[32], s8_word[p][15:0]", "[33], s8_word[p][15:0]"))],
    "check_before_held_select": [(LUT, CHECK, "s8_word_bad[p] = (^(s8_set ? {rd_b[p][33], rd_b[p][31:16]} : "
                                              "{rd_a[p][33], rd_a[p][31:16]})) | (^(s8_set ? {rd_b[p][32], "
                                              "rd_b[p][15:0]} : {rd_a[p][32], rd_a[p][15:0]}));")],
    "check_skips_held3": [(LUT, CHECK, "s8_word_bad[p] = !s8_held3[p] & ((^{s8_word[p][33], s8_word[p][31:16]}) | "
                                       "(^{s8_word[p][32], s8_word[p][15:0]}));")],
    "write_parity_bits_swapped": [(LUT, WRITE, "ram_wd = {s7_data_par, tbl_i_par, tbl_i, s7_data};")],
    "write_parity_zero": [(LUT, WRITE, "ram_wd = {2'b00, tbl_i, s7_data};")],
    "tbl_i_parity_not_loaded": [(LUT, "tbl_i_par <= s7_data_par;", "tbl_i_par <= tbl_i_par;")],
    "tbl_i_parity_reset_1": [(LUT, "tbl_i_par <= 1'b0;", "tbl_i_par <= 1'b1;")],
    "data_parity_zero": [(TOP, "s7_data_par <= ^s6_data;", "s7_data_par <= 1'b0;")],
    "held_words_without_parity": [(LUT, HELD, "word1 <= {2'b00, rd_rec0[p][31:0]};")],
    "held_parity_from_other_macro": [(LUT, HELD, "word1 <= {rec0_set[p] ? rd_a[p][33:32] : rd_b[p][33:32], "
                                                 "rd_rec0[p][31:0]};")],
    "table_error_not_kept": [(TOP, STICKY, "end else begin\n            table_error <= s9_perr;")],
    "clear_ignored": [(TOP, FLAG, FLAG.replace("rst || s9_err_clr", "rst"))],
    "table_error_kept_over_reset": [(TOP, FLAG, FLAG.replace("rst || s9_err_clr", "s9_err_clr"))],
    "clear_at_0x22": [(TOP, "ADDR_TBL_ERR_CLR = 8'h23;", "ADDR_TBL_ERR_CLR = 8'h22;")],
    "clear_on_samples": [(TOP, CLEAR, "s8_err_clr <= (s7_addr == ADDR_TBL_ERR_CLR);")],
    "clear_a_stage_early": [(TOP, "s9_err_clr <= s8_err_clr;",
                             "s9_err_clr <= s7_pkt && (s7_addr == ADDR_TBL_ERR_CLR);")],
    "flag_a_stage_late": [(TOP, "end else if (s9_perr) begin", "end else if (s9_perr_late) begin"),
                          (TOP, "    // S11\n", "    logic s9_perr_late;\n    always_ff @(posedge stage_clk[10]) "
                                                "s9_perr_late <= s9_perr;\n\n    // S11\n")],
}

# The self-test's entry changes no character, so it must survive and fail the script
SELF_TEST_MUTANTS = {"no_op": [(TOP, "assign s9_unity = !s9_lut_en || s9_perr;",
                                "assign s9_unity = !s9_lut_en || s9_perr;")]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the derivative's patched copy (rtl/, tb/)")
    parser.add_argument("--design", required=True, help="the copy's design file, whose bench runs are run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--self-test", action="store_true",
                        help="run only an entry that changes nothing, which must survive and fail the check")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    work = Path(arguments.work)
    name = "parity-mutants-self-test" if arguments.self_test else "parity-mutants"
    listing = source / "tb" / "uist_tmc_tb.f"
    problems = [f"missing {path}" for path in (Path(arguments.design), listing, source / LUT, source / TOP)
                if not path.exists()]
    if problems:
        print(f"{name}: FAIL: {'; '.join(problems)}")
        return 1
    design = json.loads(Path(arguments.design).read_text())
    period_ns = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    entries = [line for line in listing.read_text().splitlines() if line.strip() and not line.startswith("//")]
    missing = [path for path in (LUT, TOP) if path not in entries]
    if missing or not runs:
        print(f"{name}: FAIL: {listing} names no {', '.join(missing)}" if missing else f"{name}: FAIL: no bench run")
        return 1
    mutants = SELF_TEST_MUTANTS if arguments.self_test else MUTANTS

    # One file list per mutant, from the copy's own, with the two files replaced
    shutil.rmtree(work, ignore_errors=True)
    originals = {path: (source / path).read_text() for path in (LUT, TOP)}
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
    print(f"parity-mutants: {'FAIL' if failed else 'PASS'}" + (f": survivors {', '.join(survivors)}" if survivors else ""))
    if arguments.self_test:
        expected = failed and not bad_runs and survivors == list(SELF_TEST_MUTANTS)
        print(f"{name}: {'PASS' if expected else 'FAIL'}: an entry that changes nothing "
              f"{'survives and fails the check' if expected else 'is not reported as the only survivor'}")
        return 0 if expected else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
