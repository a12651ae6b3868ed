#!/usr/bin/env python3
"""Design file of a speed grade: release 1.1's design file, changed in the clock period alone."""
import argparse
import json
import re
from pathlib import Path

CLOCK_LINE = re.compile(r'("port": "core_clk", "period_ns": )([0-9.]+)(, "target_ns": )([0-9.]+)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="design file of the patched copy")
    parser.add_argument("output", type=Path)
    parser.add_argument("--period-ns", required=True)
    arguments = parser.parse_args()

    # Text in, text out, so that the two files differ in the period and nothing else
    text = arguments.source.read_text()
    period = arguments.period_ns
    new_text, count = CLOCK_LINE.subn(lambda match: f"{match[1]}{period}{match[3]}{period}", text)
    if count != 1:
        raise SystemExit(f"grade_design: {count} core_clk entries in {arguments.source}, expected 1")

    design, grade = json.loads(text), json.loads(new_text)
    if grade["clocks"][0]["period_ns"] != float(period) or len(grade["clocks"]) != 1:
        raise SystemExit("grade_design: the period did not take")
    grade["clocks"] = design["clocks"]
    if grade != design:
        raise SystemExit("grade_design: the grade's file differs from its source beyond the clock")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(new_text)


if __name__ == "__main__":
    main()
