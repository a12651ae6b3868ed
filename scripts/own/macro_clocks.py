#!/usr/bin/env python3
"""Table macro clock rates of one bench run, on a routed netlist or the RTL: rising edges at each u_lut macro's clk pin over the run's window."""
import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))
import gate_sim  # noqa: E402
import sim_models  # noqa: E402
import simulator  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

MONITOR = Path(__file__).resolve().parent / "macro_clocks_tb.sv"
MONITOR_TOP = "macro_clocks_tb"
RAMS = ("a00", "a01", "a10", "a11", "b00", "b01", "b10", "b11")
RAM_NAME = re.compile(r"u_lut[./]u_ram_([ab][01][01])$")
THREADS = 2

# Macro power: both clock edges of a clocked cycle, and leakage
ENERGY_PER_CYCLE_PJ = 2 * 1.345
LEAKAGE_MW = 0.13
ACTIVE_LIMIT_MW = 2.5
SHADOW_LIMIT_MW = 0.3

# The specification's line at 1.125 GHz. A shorter period lowers the line to the share of cycles
# that 2.5 mW allows, to the nearest per mille (717 at 813.8 ps, where the share is 716.9); the 2.5 mW
# bound is checked beside it and decides at the edge.
ACTIVE_LIMIT_PERMILLE = 760

EDGE_LINE = re.compile(r"MACRO_CLOCK ([ab][01][01]) (\d+)\.(\d{3})")
TOTAL_LINE = re.compile(r"MACRO_CLOCKS_TOTAL ([ab][01][01]) (\d+)")
WINDOW_LINE = re.compile(r"FIGURE (window_start_ns|window_end_ns) (\d+)\.(\d{3})")


class CheckError(Exception):
    pass


def require(paths):
    for path in paths:
        if not Path(path).exists():
            raise FileNotFoundError(f"missing input: {path}")


def read_design(path):
    """RTL files and includes, bench files and includes, and the first clock's period of a design.json.

    Its paths are taken from the project's root, the working folder, where sign-off runs the bench too.
    """
    require([path])
    design = json.loads(Path(path).read_text())
    root = Path.cwd()
    bench = design["bench"]
    found = {
        "bench_top": bench["top"],
        "sources": [root / name for name in design["files"]],
        "includes": [root / name for name in design.get("inc") or []],
        "bench_files": [root / name for name in bench["files"]],
        "bench_includes": [root / name for name in bench.get("inc") or []],
        "data": [root / name for name in bench.get("data") or []],
        "period_ns": float(design["clocks"][0]["period_ns"]),
    }
    require(found["sources"] + found["includes"] + found["bench_files"] + found["bench_includes"] + found["data"])
    return found


def power_line_permille(limit_mw, period_ns):
    """Clocked cycles per 1000 that keep a macro within limit_mw at this period, to the nearest per mille."""
    share = (Fraction(str(limit_mw)) - Fraction(str(LEAKAGE_MW))) * Fraction(str(period_ns)) / Fraction(str(ENERGY_PER_CYCLE_PJ))
    return math.floor(1000 * share + Fraction(1, 2))


def active_limit(period_ns):
    """The active set's per-mille line at this period and the reason for it."""
    power_line = power_line_permille(ACTIVE_LIMIT_MW, period_ns)
    full_mw = ENERGY_PER_CYCLE_PJ / period_ns
    if power_line >= ACTIVE_LIMIT_PERMILLE:
        return ACTIVE_LIMIT_PERMILLE, (f"the specification's line; {ACTIVE_LIMIT_MW} mW alone allows {power_line} "
                                       f"at {full_mw:.3f} mW clocked in every cycle")
    return power_line, (f"({ACTIVE_LIMIT_MW} - {LEAKAGE_MW}) mW over {full_mw:.3f} mW clocked in every cycle, "
                        f"rounded, with {ACTIVE_LIMIT_MW} mW held too; below the specification's {ACTIVE_LIMIT_PERMILLE}")


def case_test(case, design):
    """The +test name of a case outside the bench's case folder.

    The bench opens the case folder of its design description followed by the name, so a case in
    the build folder is named by its path from there.
    """
    folders = design["data"]
    if len(folders) != 1:
        raise CheckError(f"the bench has {len(folders)} data folders, one case folder expected")
    require([f"{case}.stim", f"{case}.exp"])
    test = os.path.relpath(os.path.realpath(case), os.path.realpath(folders[0]))
    if any(character.isspace() for character in test):
        raise CheckError(f"case path {test} holds white space, which the +test plusarg can't carry")
    return test


def read_model_figures(path):
    """Per-mille figures of each macro from the case generator's model run."""
    require([path])
    figures = json.loads(Path(path).read_text())["permille"]
    if sorted(figures) != list(RAMS):
        raise CheckError(f"{path} gives figures of {len(figures)} of 8 macros")
    return {ram: int(figures[ram]) for ram in RAMS}


def netlist_paths(netlist, master):
    rams = {}
    for name, (cell, _) in Netlist(netlist).instances.items():
        if cell == master:
            match = RAM_NAME.search(name)
            if not match:
                raise NetlistError(f"{master} instance {name} is not named u_lut.u_ram_<set><row><column>")
            rams[match[1]] = name
    if sorted(rams) != list(RAMS):
        raise NetlistError(f"{len(rams)} of the eight {master} instances u_lut.u_ram_a00 to u_ram_b11 found")
    return {ram: (name, gate_sim.escaped(name)) for ram, name in rams.items()}


def monitor_include(design, paths):
    lines = ["// Written by scripts/own/macro_clocks.py; not committed",
             f"{design['bench_top']} bench ();"]
    lines += [f"assign ram_clk[{index}] = bench.dut.{paths[ram][1]}.clk;" for index, ram in enumerate(RAMS)]
    return "\n".join(lines) + "\n"


def simulate(arguments, design, paths, work):
    """Writes the file list, runs the bench with the monitor and returns (exit code, output, seconds)."""
    models = [Path(model).resolve() for model in arguments.model]
    if arguments.rtl:
        files = [*models, *design["sources"]]
    else:
        cell_models = work / "cells.v"
        model_arguments = [argument for model in models for argument in ("--model", str(model))]
        build = subprocess.run([sys.executable, str(Path(sim_models.__file__)), str(arguments.netlist), "--output",
                                str(cell_models), "--cache", str(arguments.cache), *model_arguments],
                               capture_output=True, text=True)
        print(build.stdout, end="")
        if build.returncode != 0:
            raise CheckError(f"no cell models for {arguments.netlist}: {(build.stdout + build.stderr).strip()}")
        files = [cell_models, *models, Path(arguments.netlist).resolve()]
    files += [*design["bench_files"], MONITOR]
    (work / "macro_clocks.svh").write_text(monitor_include(design, paths))
    includes = [work.resolve(), *design["includes"], *design["bench_includes"]]
    listing = work / "files.f"
    listing.write_text("\n".join([f"+incdir+{path}" for path in includes] + [str(Path(path).resolve()) for path in files]) + "\n")

    # The bench opens its case files by paths from the project's root
    plusargs = [f"+test={arguments.test}", f"+period_ns={design['period_ns']:g}"]
    command = simulator.command(listing.resolve(), MONITOR_TOP, arguments.seed, arguments.threads, plusargs,
                                gate_level=not arguments.rtl)
    (work / "command.txt").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulator did not finish in {arguments.timeout} s")
    except FileNotFoundError:
        raise CheckError(f"missing tool: {command[0]}")
    output = result.stdout + result.stderr
    (work / "sim.log").write_text(output)
    return result.returncode, output, time.monotonic() - start


def picoseconds(match):
    return int(match[2]) * 1000 + int(match[3])


def read_log(returncode, output):
    """Window edges and every macro's clk edge times in ps; the bench run must pass."""
    windows = {}
    edges = {ram: [] for ram in RAMS}
    totals = {}
    bench_lines = []
    for line in output.splitlines():
        text = line.strip()
        if text.startswith("MACRO_CLOCKS_TOTAL"):
            match = TOTAL_LINE.fullmatch(text)
            if not match or match[1] in totals:
                raise CheckError(f"unparsed monitor line: {text}")
            totals[match[1]] = int(match[2])
        elif text.startswith("MACRO_CLOCK"):
            match = EDGE_LINE.fullmatch(text)
            if not match:
                raise CheckError(f"unparsed monitor line: {text}")
            edges[match[1]].append(picoseconds(match))
        else:
            if text.startswith("FIGURE window_"):
                match = WINDOW_LINE.fullmatch(text)
                if not match or match[1] in windows:
                    raise CheckError(f"unparsed or repeated window line: {text}")
                windows[match[1]] = picoseconds(match)
            if text:
                bench_lines.append(text)

    if returncode != 0 or "BENCH FAIL" in bench_lines or not bench_lines or bench_lines[-1] != "BENCH PASS":
        error = next((line for line in bench_lines if line.startswith("BENCH ERROR")), bench_lines[-1] if bench_lines else "no output")
        raise CheckError(f"the bench run failed (exit {returncode}): {error}")
    for name in ("window_start_ns", "window_end_ns"):
        if name not in windows:
            raise CheckError(f"the run printed no FIGURE {name}")
    if sorted(totals) != list(RAMS):
        raise CheckError(f"edge totals of {len(totals)} of 8 macros; the monitor did not finish")
    for ram in RAMS:
        if totals[ram] != len(edges[ram]):
            raise CheckError(f"u_ram_{ram}: {len(edges[ram])} edge lines against a total of {totals[ram]}")
    return windows["window_start_ns"], windows["window_end_ns"], edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design.json whose bench, cases and RTL are run")
    run = parser.add_mutually_exclusive_group(required=True)
    run.add_argument("--test", help="the bench run, as in +test=NAME")
    run.add_argument("--case", help="case files CASE.stim and CASE.exp outside the bench's case folder")
    parser.add_argument("--model-figures", help="the model's per-mille figure of each macro, which the counts must equal")
    parser.add_argument("--netlist", help="routed netlist to simulate with the kit's cell models")
    parser.add_argument("--rtl", action="store_true", help="simulate the design.json's RTL instead of a netlist")
    parser.add_argument("--active-set", required=True, choices=["a", "b"], help="the set that the run leaves active")
    parser.add_argument("--shadow-report-only", action="store_true",
                        help="report the shadow macros' power without holding it to its limit")
    parser.add_argument("--active-report-only", action="store_true",
                        help="report the active macros' rate and power without holding them, for an input outside the usage limits")
    parser.add_argument("--model", action="append", default=[], help="macro or clock-gate model file")
    parser.add_argument("--sram-master", default="fakeram7_256x32", help="master of the eight table macros in the netlist")
    parser.add_argument("--cache", default="build/own_eco1/liberty")
    parser.add_argument("--work", default="build/own_eco1/macro_clocks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    if arguments.rtl == bool(arguments.netlist):
        parser.error("give exactly one of --netlist and --rtl")

    name = "own-macro-clocks"
    target = "RTL" if arguments.rtl else arguments.netlist
    work = Path(arguments.work)
    try:
        require(arguments.model + ([] if arguments.rtl else [arguments.netlist]))
        design = read_design(arguments.design)
        if arguments.case:
            arguments.test = case_test(arguments.case, design)
        expected = read_model_figures(arguments.model_figures) if arguments.model_figures else None
        if arguments.rtl:
            paths = {ram: (f"u_lut.u_ram_{ram}", f"u_lut.u_ram_{ram}") for ram in RAMS}
        else:
            paths = netlist_paths(arguments.netlist, arguments.sram_master)
        work.mkdir(parents=True, exist_ok=True)
        returncode, output, seconds = simulate(arguments, design, paths, work)
        start_ps, end_ps, edges = read_log(returncode, output)
        period_ps = round(design["period_ns"] * 1000)
        if end_ps <= start_ps or (end_ps - start_ps) % period_ps:
            raise CheckError(f"window {start_ps} to {end_ps} ps is not a whole number of {period_ps} ps cycles")
    except (FileNotFoundError, NetlistError, CheckError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"{name}: FAIL: {error}")
        return 1

    # The bench clocks in whole picoseconds; power is taken at the design's own period
    cycles = (end_ps - start_ps) // period_ps
    period_text = f"{period_ps} ps"
    if abs(design["period_ns"] * 1000 - period_ps) > 1e-6:
        period_text = f"{design['period_ns'] * 1000:g} ps (bench clock {period_ps} ps)"
    active_permille, reason = active_limit(design["period_ns"])
    print(f"{name}: bench run test={arguments.test} of {arguments.design} on {target}, "
          f"period {period_text}, seed {arguments.seed}, {seconds:.0f} s in the simulator, log {work / 'sim.log'}")
    print(f"window {start_ps / 1000:.3f} to {end_ps / 1000:.3f} ns, {cycles} cycles; active set {arguments.active_set.upper()}")
    print(f"active limit {active_permille} per mille: {reason}")
    print(f"{'instance':<18} {'set':<7} {'clocked':>7} {'per_mille':>9} {'power_mw':>9}  {'limit':<22} verdict")
    misses = []
    differences = []
    figures = []
    for ram in RAMS:
        clocked = sum(start_ps <= edge < end_ps for edge in edges[ram])
        rate = (2000 * clocked + cycles) // (2 * cycles)
        milliwatts = clocked * ENERGY_PER_CYCLE_PJ / (cycles * design["period_ns"]) + LEAKAGE_MW
        if expected and rate != expected[ram]:
            differences.append(f"{paths[ram][0]} {rate} per mille, the model {expected[ram]}")
        if ram[0] == arguments.active_set:
            role, limit, held = "active", f"{active_permille} per mille, {ACTIVE_LIMIT_MW} mW", not arguments.active_report_only
            within = 1000 * clocked <= active_permille * cycles and milliwatts <= ACTIVE_LIMIT_MW
        else:
            role, limit, held = "shadow", f"{SHADOW_LIMIT_MW} mW", not arguments.shadow_report_only
            within = milliwatts <= SHADOW_LIMIT_MW
        verdict = "ok" if within else "over" if held else "reported"
        if verdict == "over":
            misses.append(f"{paths[ram][0]} {rate} per mille, {milliwatts:.2f} mW")
        print(f"{paths[ram][0]:<18} {role:<7} {clocked:>7} {rate:>9} {milliwatts:>9.3f}  {limit:<22} {verdict}")
        figures.append(f"FIGURE own_macro_clocks_{ram}_permille {rate}")
        figures.append(f"FIGURE own_macro_clocks_{ram}_mw {milliwatts:.3f}")
    print("\n".join(figures))
    if differences:
        print(f"{name}: FAIL: {len(differences)} of 8 macros differ from the model's figures "
              f"in {arguments.model_figures}: {'; '.join(differences)}")
        return 1
    if expected:
        print(f"{name}: 8 of 8 macros equal the model's figures in {arguments.model_figures}")
    if misses:
        print(f"{name}: FAIL: {len(misses)} of 8 macros over their limits: {'; '.join(misses)}")
        return 1
    if arguments.active_report_only:
        print(f"{name}: REPORTED: active macros not held, outside the usage limits; shadow macros within their limits")
        return 0
    shadow = " (shadow power reported, not held)" if arguments.shadow_report_only else ""
    print(f"{name}: PASS: 8 of 8 macros within their limits{shadow}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
