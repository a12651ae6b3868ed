#!/usr/bin/env python3
"""SRAM power per macro from signoff's power run: active set at most 2.5 mW each, shadow set at most 0.3 mW each."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ACTIVE_LIMIT_MW = 2.5
SHADOW_LIMIT_MW = 0.3
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RAM_NAME = re.compile(r"^u_lut[./]u_ram_([ab])([01])([01])$")
RUN_TEXT = re.compile(r"on the run .*")


def configured_macro_power(config_path):
    """Whether [power] macro_mw is set in the configuration or a file that it includes; instances.tsv leaves it out."""
    pending = [Path(config_path)]
    while pending:
        path = pending.pop()
        if not path.exists():
            raise FileNotFoundError(f"missing input: {path}")
        table = tomllib.loads(path.read_text())
        if "macro_mw" in table.get("power", {}):
            return path
        includes = table.get("include", [])
        pending += [Path(name) for name in ([includes] if isinstance(includes, str) else includes)]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_folder", help="signoff's report folder, build/signoff/uist_tmc")
    parser.add_argument("--active-set", required=True, choices=["a", "b"], help="the set that the workload leaves active")
    parser.add_argument("--config", default="signoff/uist_tmc.toml")
    arguments = parser.parse_args()

    folder = Path(arguments.report_folder)
    table_path = folder / "power" / "instances.tsv"
    report_path = folder / "report.json"
    try:
        for path in (table_path, report_path):
            if not path.exists():
                raise FileNotFoundError(f"missing input: {path}")
        added = configured_macro_power(arguments.config)
        if added:
            raise ValueError(f"{added} sets [power] macro_mw, which power/instances.tsv does not include")
        report = json.loads(report_path.read_text())
        power_check = report.get("checks", {}).get("power")
        if not power_check:
            raise ValueError(f"{report_path} holds no power check, so {table_path} is not from this run")
        run = next((RUN_TEXT.search(item.get("text", ""))[0] for item in power_check.get("items", [])
                    if item.get("name") == "total" and RUN_TEXT.search(item.get("text", ""))), None)
        if run is None:
            raise ValueError(f"{report_path}: the power check names no run")
        lines = table_path.read_text().splitlines()
        if not lines or lines[0].split("\t") != HEADER:
            raise ValueError(f"{table_path}: header is not {' '.join(HEADER)}")
        rams = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"{table_path} line {number}: {len(fields)} fields")
            match = RAM_NAME.match(fields[0])
            if match:
                rams[match.group(1, 2, 3)] = (fields[0], fields[1], float(fields[5]) * 1e3)
        if len(rams) != 8:
            raise ValueError(f"{table_path}: {len(rams)} of the eight instances u_lut/u_ram_a00 to u_ram_b11")
    except (FileNotFoundError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"own-srampower: FAIL: {error}")
        return 1

    print(f"own-srampower: read {table_path}, power {run}; active set {arguments.active_set.upper()}")
    print(f"{'instance':<20} {'cell':<16} {'set':<7} {'power_mw':>9} {'limit_mw':>9}  verdict")
    failures = 0
    figures = []
    for key in sorted(rams):
        name, cell, milliwatts = rams[key]
        active = key[0] == arguments.active_set
        limit = ACTIVE_LIMIT_MW if active else SHADOW_LIMIT_MW
        ok = milliwatts <= limit
        failures += not ok
        print(f"{name:<20} {cell:<16} {'active' if active else 'shadow':<7} {milliwatts:>9.3f} {limit:>9.1f}  {'ok' if ok else 'over'}")
        figures.append(f"FIGURE own_sram_power_{''.join(key)}_mw {milliwatts:.3f}")
    print("\n".join(figures))
    print(f"own-srampower: {'PASS' if not failures else 'FAIL'}: {8 - failures} of 8 macros within their limits")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
