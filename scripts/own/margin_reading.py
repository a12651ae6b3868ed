#!/usr/bin/env python3
"""Margin reading of the grade: no setup miss at SS in the swap stage's crosstalk reading of its final database."""
import argparse
import re
import sys
from pathlib import Path

READING = re.compile(r"^SWAP (\w+) reading margin ss (-?[0-9.]+)/(-?[0-9.]+) ff (-?[0-9.]+)/(-?[0-9.]+) tt (-?[0-9.]+)/(-?[0-9.]+) ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="the swap stage's log")
    parser.add_argument("--stage", default="final", help="which reading of the log to judge (final, or start for the self-test)")
    arguments = parser.parse_args()

    try:
        lines = arguments.log.read_text().splitlines()
    except OSError as error:
        print(f"own-margin: FAIL: cannot read {arguments.log}: {error}")
        return 1
    found = [match for line in lines if (match := READING.match(line)) and match[1] == arguments.stage]
    if len(found) != 1:
        print(f"own-margin: FAIL: {len(found)} margin readings of stage {arguments.stage} in {arguments.log}, 1 expected")
        return 1

    setup = float(found[0][2])
    print(f"own-margin: {arguments.stage} margin reading at SS: setup {setup:+.1f} ps, hold {float(found[0][3]):+.1f} ps "
          f"({arguments.log})")
    print(f"FIGURE own_margin_setup_ss_ps {setup:.1f}")
    verdict = setup >= 0.0
    print(f"own-margin: {'PASS' if verdict else 'FAIL'}: setup at SS {setup:+.1f} ps in the margin reading, at least 0 required")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
