#!/usr/bin/env python3
"""Runs one own check on a damaged copy of its real input and passes only if the check fails with the expected message."""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
import liberty  # noqa: E402
import scan_chains  # noqa: E402
from netlist import Netlist  # noqa: E402

HERE = Path(__file__).resolve().parent


class DamageError(RuntimeError):
    pass


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        raise DamageError(f"could not {what}")
    return result


def instance_pattern(name):
    """The text of an instance's statement head in a netlist, for an escaped or a plain name."""
    return r"(?:\\" + re.escape(name) + r"|\b" + re.escape(name) + r")\s*\("


def set_pin(text, instance, pin, net):
    """Connects one pin of one instance to another net, in the netlist's text."""
    head = re.search(instance_pattern(instance), text)
    if not head:
        raise DamageError(f"instance {instance} not found in the text")
    end = text.index(";", head.end())
    body = text[head.end():end]
    changed, count = re.subn(r"\." + re.escape(pin) + r"\s*\([^()]*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        raise DamageError(f"pin {pin} of {instance} not found")
    return text[:head.end()] + changed + text[end:]


def first_scan_flop(design):
    flops = sorted(name for name, (cell, _) in design.instances.items()
                   if cell.startswith("SDFH") and not name.startswith(scan_chains.SPARE_PREFIX))
    if not flops:
        raise DamageError("the netlist has no SDFH flop")
    return flops[len(flops) // 2]


def ram_clock_gate(design, cells, sram_master):
    """The clock gate whose output reaches the clk pin of u_ram_a00, through buffers and inverters."""
    ram = next((name for name, (cell, _) in design.instances.items()
                if cell == sram_master and re.search(r"u_ram_a00$", name)), None)
    if ram is None:
        raise DamageError("no u_lut/u_ram_a00 in the netlist")
    drivers = {}
    for name, (cell, pins) in design.instances.items():
        for pin, nets in pins.items():
            if cells.get(cell, {}).get("pins", {}).get(pin, {}).get("direction") == "output":
                for net in nets:
                    drivers[net] = name
    net = design.instances[ram][1]["clk"][0]
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            break
        cell, pins = design.instances[driver]
        if cells[cell]["gating"]:
            return driver
        if scan_chains.buffer_kind(cells[cell]) is None:
            break
        net = next(nets[0] for pin, nets in pins.items() if cells[cell]["pins"][pin]["direction"] == "input")
    raise DamageError(f"no clock gate found behind the clk pin of {ram}")


def damaged_netlist(kind, source, folder, cache, macro_libs, sram_master):
    design = Netlist(source)
    text = Path(source).read_text()
    if kind == "slvt":
        text, count = re.subn(r"(\b\w+_ASAP7_75t_)(?:L|R)(\s)", r"\1SL\2", text)
        if count == 0:
            raise DamageError("no LVT or RVT cell to swap")
    elif kind == "chains":
        text = set_pin(text, first_scan_flop(design), "SI", "1'b0")
    elif kind == "flush":
        text = set_pin(text, first_scan_flop(design), "SE", "1'b0")
    elif kind == "shift-quiet":
        cells = liberty.default_cells(cache, macro_libs)
        text = set_pin(text, ram_clock_gate(design, cells, sram_master), "SE", "scan_en")
    path = folder / Path(source).name
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["slvt", "chains", "flush", "shift-quiet", "srampower", "irpoints", "xreset",
                                            "xreset-control", "hold-reserve"])
    parser.add_argument("--netlist")
    parser.add_argument("--def-file")
    parser.add_argument("--report-folder")
    parser.add_argument("--config", default="signoff/uist_tmc.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--ram-array", default="memory")
    parser.add_argument("--sram-master", default="fakeram7_256x32")
    parser.add_argument("--active-set", default="a", choices=["a", "b"], help="the set that the sign-off run's workload leaves active")
    parser.add_argument("--control-output", action="append", default=[], help="passed to the four-state reset check")
    parser.add_argument("--off-chain", action="append", default=[], help="passed to the chain checks")
    parser.add_argument("--cache", default="build/own/liberty")
    parser.add_argument("--work", default="build/own/self_test")
    arguments = parser.parse_args()

    kind = arguments.check
    folder = Path(arguments.work) / kind
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    models = [argument for model in arguments.model for argument in ("--model", model)]
    libs = [argument for lib in arguments.macro_lib for argument in ("--macro-lib", lib)]
    controls = [argument for name in arguments.control_output for argument in ("--control-output", name)]
    off_chain = [argument for name in arguments.off_chain for argument in ("--off-chain", name)]
    python = sys.executable
    try:
        if kind in ("slvt", "chains", "flush", "shift-quiet"):
            gate_sim.require([arguments.netlist])
            netlist = str(damaged_netlist(kind, arguments.netlist, folder, arguments.cache, arguments.macro_lib,
                                          arguments.sram_master))
            damage = {"slvt": "every LVT and RVT cell swapped to SLVT",
                      "chains": "one SDFH SI pin tied low", "flush": "one SDFH SE pin tied low",
                      "shift-quiet": "the test pin of u_ram_a00's clock gate on scan_en"}[kind]
        if kind == "slvt":
            command = [python, HERE / "slvt_share.py", netlist]
            expected = "own-slvt: FAIL: SLVT"
        elif kind == "chains":
            command = [python, HERE / "scan_chains.py", netlist, "--cache", arguments.cache, *libs, *off_chain]
            expected = "broken: after"
        elif kind == "flush":
            command = [python, HERE / "scan_flush.py", netlist, *models, *libs, *off_chain, "--cache", arguments.cache,
                       "--work", folder / "run"]
            expected = "FLUSH FAIL"
        elif kind == "shift-quiet":
            command = [python, HERE / "shift_quiet.py", netlist, *models, "--ram-array", arguments.ram_array,
                       "--sram-master", arguments.sram_master, "--cache", arguments.cache, "--work", folder / "run"]
            expected = "QUIET FAIL"
        elif kind == "srampower":
            source = Path(arguments.report_folder)
            gate_sim.require([source / "power" / "instances.tsv", source / "report.json"])
            (folder / "power").mkdir()
            shutil.copy(source / "report.json", folder / "report.json")
            lines = (source / "power" / "instances.tsv").read_text().splitlines()
            ram = f"u_ram_{arguments.active_set}00"
            for number, line in enumerate(lines):
                fields = line.split("\t")
                if re.search(rf"u_lut[./]{ram}$", fields[0]):
                    fields[5] = "0.003"
                    lines[number] = "\t".join(fields)
                    break
            else:
                raise DamageError(f"no u_lut/{ram} row in instances.tsv")
            (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
            damage = f"{ram} set to 3 mW"
            command = [python, HERE / "sram_power.py", folder, "--active-set", arguments.active_set, "--config", arguments.config]
            expected = "own-srampower: FAIL: 7 of 8"
        elif kind == "hold-reserve":
            source = Path(arguments.report_folder) / "report.json"
            gate_sim.require([source])
            report = json.loads(source.read_text())
            if "hold_slack_func_FF_ns" not in report["figures"]:
                raise DamageError("no hold_slack_func_FF_ns in report.json")
            report["figures"]["hold_slack_func_FF_ns"] = 0.0055
            (folder / "report.json").write_text(json.dumps(report))
            damage = "hold at FF in func set to 5.5 ps"
            command = [python, HERE / "hold_reserve.py", folder]
            expected = "own-hold-reserve: FAIL: worst hold at FF +5.5 ps"
        elif kind == "irpoints":
            gate_sim.require([arguments.def_file])
            original = Path(arguments.def_file).read_text()
            text = original
            for pin in re.findall(r"^\s*-\s+\S+\s+\+\s*NET\s+VSS\b.*?;", original, re.S | re.M):
                text = text.replace(pin, pin.replace("LAYER M7 ", "LAYER M6 "))
            if text == original:
                raise DamageError("no M7 shape on a VSS pin of the DEF")
            path = folder / Path(arguments.def_file).name
            path.write_text(text)
            damage = "the VSS pin shapes moved from M7 to M6"
            command = [python, HERE / "ir_feed_points.py", path]
            expected = "no M7 pin shape of VSS"
        elif kind in ("xreset", "xreset-control"):
            gate_sim.require([arguments.design])
            design = json.loads(Path(arguments.design).read_text())
            if kind == "xreset-control" and not arguments.control_output:
                raise DamageError("no --control-output to damage")
            copied = []
            damaged = False
            for name in design["files"]:
                target = folder / "rtl" / Path(name).name
                target.parent.mkdir(exist_ok=True)
                text = Path(name).read_text()
                if kind == "xreset" and Path(name).name == "tmc_egress.sv":
                    text = replace_once(text, r"if \(rst\) begin\s*out_valid <= 1'b0;\s*end else begin\s*(out_valid <= s15_valid;)\s*end",
                                        r"\1", "remove the reset of out_valid in tmc_egress")
                    damaged = True
                elif kind == "xreset-control":
                    # The clear packet's term stays, and the register comes out of reset unknown
                    output = re.escape(arguments.control_output[0])
                    text, count = re.subn(rf"if \(rst \|\| ([^()]+)\) begin(\s*{output} <= )", r"if (\1) begin\2", text, count=1)
                    if count:
                        damage = f"the reset of {arguments.control_output[0]} removed from {Path(name).name}"
                        damaged = True
                target.write_text(text)
                copied.append(str(target))
            if not damaged:
                raise DamageError("no tmc_egress.sv in the design" if kind == "xreset" else
                                  f"no reset term of {arguments.control_output[0]} in the form if (rst || ...) found")
            design["files"] = copied
            (folder / "design.json").write_text(json.dumps(design))
            if kind == "xreset":
                damage = "the reset of out_valid removed from tmc_egress"
            command = [python, HERE / "xreset.py", "--design", folder / "design.json", *models, *controls, "--work", folder / "run"]
            expected = "XRESET FAIL"
    except (FileNotFoundError, DamageError, KeyError, ValueError) as error:
        print(f"own-self-test {kind}: FAIL: {error}")
        return 1

    result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    output = result.stdout + result.stderr
    (folder / "check.log").write_text(output)
    shown = [line for line in output.splitlines() if expected in line or ": FAIL" in line or "error" in line.lower()]
    print("\n".join(shown[:8]))
    caught = result.returncode == 1 and expected in output
    print(f"own-self-test {kind}: {'PASS' if caught else 'FAIL'}: on a copy with {damage}, the check "
          f"{'fails with' if caught else 'does not fail with'} '{expected}' (exit {result.returncode}, log {folder / 'check.log'})")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
