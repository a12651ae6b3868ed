#!/usr/bin/env python3
"""Hold reserve: sign-off's worst hold slack at FF, in every mode, at least the 6 ps kept for flat timing of eight copies."""
import argparse
import json
import re
import sys
from pathlib import Path

RESERVE_PS = 6.0
FIGURE = re.compile(r"^hold_slack_(\w+)_FF_ns$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_folder", type=Path, help="sign-off's folder of the layout, with report.json")
    arguments = parser.parse_args()

    path = arguments.report_folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"own-hold-reserve: FAIL: cannot read the figures of {path}: {error}")
        return 1
    holds = {match[1]: float(value) * 1000.0 for name, value in figures.items() if (match := FIGURE.match(name))}
    if "func" not in holds:
        print(f"own-hold-reserve: FAIL: no hold figure at FF in mode func in {path}")
        return 1

    for mode, slack in sorted(holds.items()):
        print(f"own-hold-reserve: {mode} FF worst hold {slack:+.1f} ps")
    worst_mode = min(holds, key=holds.get)
    worst = holds[worst_mode]
    print(f"FIGURE own_hold_ff_ps {worst:.1f}")
    verdict = worst >= RESERVE_PS
    print(f"own-hold-reserve: {'PASS' if verdict else 'FAIL'}: worst hold at FF {worst:+.1f} ps ({worst_mode}), "
          f"reserve {RESERVE_PS:.0f} ps")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
