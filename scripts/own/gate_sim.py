"""Runs a testbench on the final netlist in the simulator, with cell models written from Liberty."""
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))
import sim_models  # noqa: E402
import simulator  # noqa: E402

THREADS = 2


def require(paths):
    for path in paths:
        if not Path(path).exists():
            raise FileNotFoundError(f"missing input: {path}")


def run(name, netlist, models, testbench, top, plusargs, work, seed, timeout_s, cache, include=None):
    """Builds the models and the file list in work, runs the simulator, and returns (passed, output)."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    cell_models = work / "cells.v"
    model_arguments = [argument for model in models for argument in ("--model", str(model))]
    build = subprocess.run([sys.executable, str(Path(sim_models.__file__)), str(netlist), "--output", str(cell_models),
                            "--cache", str(cache), *model_arguments], capture_output=True, text=True)
    print(build.stdout, end="")
    if build.returncode != 0:
        return False, build.stdout + build.stderr
    files = [cell_models, *models, netlist, *testbench]
    listing = work / "files.f"
    lines = [f"+incdir+{include}"] if include else []
    lines += [str(Path(path).resolve()) for path in files]
    listing.write_text("\n".join(lines) + "\n")
    command = simulator.command(listing, top, seed, THREADS, plusargs, gate_level=True)
    (work / "command.txt").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        return False, f"{name}: the simulator did not finish in {timeout_s} s"
    except FileNotFoundError:
        return False, f"{name}: missing tool: {command[0]}"
    output = result.stdout + result.stderr
    (work / "sim.log").write_text(output)
    return result.returncode == 0, output


def escaped(name):
    """A flat netlist's instance name as a Verilog hierarchical name part."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
