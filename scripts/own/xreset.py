#!/usr/bin/env python3
"""Four-state reset check: a simulator run of the RTL from an unknown start in which no control output is unknown after reset."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))
import simulator  # noqa: E402

TESTBENCH = Path(__file__).resolve().parent / "xreset_tb.sv"
THREADS = 2
# Outputs that the testbench checks by port, and the scan outputs, which carry no function
BENCH_OUTPUTS = {"in_ready", "out_valid", "out_data"}
SCAN_OUTPUTS = {"scan_out"}
OUTPUT = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)")


def top_outputs(sources, top):
    """Output ports of the top module, from its ANSI port list."""
    for path in sources:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\);", text, re.S)
        if match:
            outputs = OUTPUT.findall(match[1])
            if not outputs:
                raise ValueError(f"no output port read in the port list of {top} in {path}")
            return outputs
    raise ValueError(f"module {top} not found in the design's files")


def control_include(outputs):
    """Monitors of the named control outputs: each must be known and 0 in every checked cycle."""
    lines = ["// Written by scripts/own/xreset.py; not committed"]
    for name in outputs:
        lines += [f"int unsigned unknown_{name} = 0;",
                  f"int unsigned set_{name} = 0;",
                  "always @(negedge core_clk) begin",
                  "  if (checking) begin",
                  f"    if ($isunknown(dut.{name})) begin",
                  f"      if (unknown_{name} == 0) $display(\"{name} %b unknown at %0.3f ns\", dut.{name}, $realtime);",
                  f"      unknown_{name}++;",
                  f"    end else if (dut.{name} != '0) begin",
                  f"      if (set_{name} == 0) $display(\"{name} %b set at %0.3f ns\", dut.{name}, $realtime);",
                  f"      set_{name}++;",
                  "    end",
                  "  end",
                  "end"]
    terms = " + ".join(f"unknown_{name} + set_{name}" for name in outputs) or "0"
    lines += ["function automatic int unsigned control_faults();", f"  return {terms};", "endfunction",
              "task automatic control_report();"]
    lines += [f"  $display(\"{name} unknown in %0d cycles, set in %0d\", unknown_{name}, set_{name});" for name in outputs]
    lines += ["endtask"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--control-output", action="append", default=[],
                        help="an output port beyond the block's that must be known and 0 after reset")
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

        # Every output of the top is checked by the testbench or named here, apart from the scan outputs
        outputs = top_outputs(sources, design["top"])
        unchecked = [name for name in outputs if name not in BENCH_OUTPUTS | SCAN_OUTPUTS | set(arguments.control_output)]
        if unchecked:
            raise ValueError(f"output {', '.join(unchecked)} of {design['top']} is not checked; name it with --control-output")
        absent = [name for name in arguments.control_output if name not in outputs]
        if absent:
            raise ValueError(f"{', '.join(absent)} is not an output of {design['top']}")
    except (FileNotFoundError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"own-xreset: FAIL: {error}")
        return 1

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "xreset_outputs.svh").write_text(control_include(arguments.control_output))
    lines = [f"+incdir+{path.resolve()}" for path in [work, *includes]]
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
