#!/usr/bin/env python3
"""Four-state reset check: a simulator run of the RTL from an unknown start in which no control output is unknown after reset."""
import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))
import simulator  # noqa: E402

TESTBENCH = Path(__file__).resolve().parent / "xreset_tb.sv"
THREADS = 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--work", default="build/own/xreset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    try:
        design_path = Path(arguments.design)
        if not design_path.exists():
            raise FileNotFoundError(f"missing input: {design_path}")
        design = json.loads(design_path.read_text())
        sources = [Path(name) for name in design["files"]]
        includes = [Path(name) for name in design.get("inc") or []]
        for path in [*sources, *includes, *map(Path, arguments.model)]:
            if not path.exists():
                raise FileNotFoundError(f"missing input: {path}")
    except (FileNotFoundError, KeyError, json.JSONDecodeError) as error:
        print(f"own-xreset: FAIL: {error}")
        return 1

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"+incdir+{path.resolve()}" for path in includes]
    lines += [str(path.resolve()) for path in [*map(Path, arguments.model), *sources, TESTBENCH]]
    listing = work / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    command = simulator.command(listing, "xreset_tb", arguments.seed, THREADS)
    (work / "command.txt").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        passed = result.returncode == 0 and "XRESET PASS" in output
    except subprocess.TimeoutExpired:
        output, passed = f"the simulator did not finish in {arguments.timeout} s\n", False
    except FileNotFoundError:
        output, passed = f"missing tool: {command[0]}\n", False
    (work / "sim.log").write_text(output)
    print(output, end="")
    print(f"own-xreset: {'PASS' if passed else 'FAIL'}: four-state RTL run of {design['top']} from {design_path}, "
          f"seed {arguments.seed}, log {work}/sim.log")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
