#!/usr/bin/env python3
"""Damages copies of the plan check's inputs, one class at a time, and passes only if the check catches each damage.
The damages are those that the level's outline table (--outline) is checked for."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


class DamageError(RuntimeError):
    pass


def damaged_path(source, folder):
    """Where the damaged copy goes: a subfolder named as the source's own keeps the check's labels."""
    source = Path(source)
    target = folder / source.parent.name / source.name
    target.parent.mkdir(parents=True, exist_ok=True)
    return target


def edit(source, folder, pattern, replacement, what):
    text = Path(source).read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if count != 1:
        raise DamageError(f"could not {what} in {source}")
    target = damaged_path(source, folder)
    target.write_text(changed)
    return target


def resize_die(inputs, folder):
    inputs["floorplan"] = edit(inputs["floorplan"], folder, r"^(DIEAREA\s+\(\s*0\s+0\s*\)\s+)\(\s*\d+\s+\d+\s*\)",
                               r"\1( 152064 95040 )", "resize the die")


def drop_cells(inputs, folder, key="floorplan"):
    text = Path(inputs[key]).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise DamageError("no COMPONENTS section")
    lines = section.group(2).splitlines(keepends=True)
    netlist_cells = [index for index, line in enumerate(lines) if re.match(r"\s*- \S+ \S+ ;$", line)]
    dropped = set(netlist_cells[::4])
    kept = [line for index, line in enumerate(lines) if index not in dropped]
    body = f"COMPONENTS {int(section.group(1)) - len(dropped)} ;\n" + "".join(kept)
    target = damaged_path(inputs[key], folder)
    target.write_text(text[:section.start()] + body + text[section.end(2):])
    inputs[key] = target


def drop_swapped_cells(inputs, folder):
    if not inputs.get("swapped"):
        raise DamageError("no --swapped DEF to damage")
    drop_cells(inputs, folder, "swapped")


def spare_on_sram(inputs, folder):
    text = Path(inputs["floorplan"]).read_text()
    sram = re.search(r"u_ram_a00 fakeram7_256x3[24] \+ \S+ \(\s*(\d+)\s+(\d+)\s*\)", text)
    if not sram:
        raise DamageError("no u_ram_a00")
    inputs["floorplan"] = edit(inputs["floorplan"], folder, r"(- spare_c00_inv0 \S+ \+ FIXED )\(\s*\d+\s+\d+\s*\)",
                               rf"\1( {sram.group(1)} {sram.group(2)} )", "move spare_c00_inv0 onto u_ram_a00")


def flip_sram(inputs, folder):
    inputs["floorplan"] = edit(inputs["floorplan"], folder, r"(u_ram_a00 fakeram7_256x3[24] \+ (?:FIXED|FIRM) \(\s*\d+\s+\d+\s*\)) FN ;",
                               r"\1 N ;", "flip u_ram_a00")


def widen_pair_gap(inputs, folder):
    text = Path(inputs["floorplan"]).read_text()
    for name in ("u_ram_a11", "u_ram_b11"):
        text, count = re.subn(rf"({name} fakeram7_256x3[24] \+ (?:FIXED|FIRM) \(\s*)(\d+)", lambda match: match.group(1) +
                              str(int(match.group(2)) + 432), text, count=1)
        if count != 1:
            raise DamageError(f"could not move {name}")
    target = damaged_path(inputs["floorplan"], folder)
    target.write_text(text)
    inputs["floorplan"] = target


def row_in_halo(inputs, folder):
    text = Path(inputs["floorplan"]).read_text()
    sram = re.search(r"u_ram_a00 fakeram7_256x3[24] \+ \S+ \(\s*(\d+)\s+(\d+)\s*\)", text)
    last_row = list(re.finditer(r"^ROW .*\n", text, re.M))
    if not sram or not last_row:
        raise DamageError("no u_ram_a00 or no rows")
    x, y = int(sram.group(1)), int(sram.group(2))
    # Two rows below the macro, on the row pitch and inside the 2.160 um halo
    row_y = 2160 + 270 * ((y - 2160) // 270 - 2)
    row = f"ROW ROW_DAMAGE asap7sc7p5t {x} {row_y} N DO 100 BY 1 STEP 54 0 ;\n"
    target = damaged_path(inputs["floorplan"], folder)
    end = last_row[-1].end()
    target.write_text(text[:end] + row + text[end:])
    inputs["floorplan"] = target


def swap_bus_pins(inputs, folder):
    target = damaged_path(inputs["placed"], folder)
    command = [sys.executable, str(HERE / "swap_pins.py"), str(inputs["placed"]), "in_data[5]", "in_data[6]", str(target)]
    if subprocess.run(command).returncode != 0:
        raise DamageError("swap_pins.py failed")
    inputs["placed"] = target


def exchange_scan_inputs(inputs, folder):
    chain = re.search(r"^chain 0 .*?\n  (\S+)\n  (\S+)\n  (\S+)\n", Path(inputs["stitch_list"]).read_text(), re.M)
    if not chain:
        raise DamageError("chain 0 has fewer than 3 flops in the stitch list")
    first, second = chain.group(2), chain.group(3)
    text = Path(inputs["placed"]).read_text()
    pins = [f"( {first} SI )", f"( {second} SI )"]
    if any(text.count(pin) != 1 for pin in pins):
        raise DamageError(f"the SI pins of {first} and {second} are not found once each")
    text = text.replace(pins[0], "( EXCHANGED SI )").replace(pins[1], pins[0]).replace("( EXCHANGED SI )", pins[1])
    target = damaged_path(inputs["placed"], folder)
    target.write_text(text)
    inputs["placed"] = target


def route_on_m8(inputs, folder):
    flow = folder / "flow"
    flow.mkdir(parents=True, exist_ok=True)
    for script in Path(inputs["flow"]).glob("*.tcl"):
        shutil.copy(script, flow / script.name)
    edit(flow / "place.tcl", folder, r"(set_routing_layers\s+-signal\s+)M2-M7", r"\1M2-M8", "set M8 in place.tcl")
    inputs["flow"] = flow


def clock_off_middle(inputs, folder):
    inputs["placed"] = edit(inputs["placed"], folder, r"(- core_clk \+ NET core_clk [^;]*?\+ (?:FIXED|PLACED) \(\s*)(\d+)",
                            lambda match: match.group(1) + str(int(match.group(2)) + 96), "move core_clk 0.096 um east")


def pin_on_m8(inputs, folder):
    inputs["placed"] = edit(inputs["placed"], folder, r"(- in_valid \+ NET in_valid [^;]*?\+ LAYER )M4", r"\1M8",
                            "move in_valid to M8")


def move_held_pin(inputs, folder):
    inputs["placed"] = edit(inputs["placed"], folder, r"(- scan_en \+ NET scan_en [^;]*?\+ (?:FIXED|PLACED) \(\s*)(\d+)",
                            lambda match: match.group(1) + str(int(match.group(2)) + 96), "move scan_en 0.096 um east")


def supply_off_m7(inputs, folder):
    inputs["pdn"] = edit(inputs["pdn"], folder, r"(- VDD \+ NET VDD [^;]*?\+ LAYER )M7", r"\1M6", "move a VDD shape to M6")


# Class, damage, the check that must turn from PASS to FAIL, the damage; the levels (outline tables) it is made for
ALL = ("block", "compact", "parity")
SLOT = ("compact", "parity")
DAMAGES = [
    ("outline", "die resized to 152.064 x 95.040 um", "outline die (floorplan/1_floorplan.def)", resize_die, ALL),
    ("utilisation", "every fourth netlist cell removed", "utilisation (floorplan/1_floorplan.def)", drop_cells, ("block",)),
    ("density", "every fourth netlist cell removed from 3_scan_swap.def", "density (floorplan/3_scan_swap.def)",
     drop_swapped_cells, SLOT),
    ("macros", "u_ram_a00 flipped from FN to N", "macros orientation (floorplan/1_floorplan.def)", flip_sram, ALL),
    ("pair-gap", "u_ram_a11 and u_ram_b11 moved 0.432 um east", "macros pairs (floorplan/1_floorplan.def)", widen_pair_gap,
     SLOT),
    ("halos", "a row of 100 sites two rows below u_ram_a00", "halos rows (floorplan/1_floorplan.def)", row_in_halo, ALL),
    ("spares", "spare_c00_inv0 moved onto u_ram_a00", "spares in free rows (floorplan/1_floorplan.def)", spare_on_sram,
     SLOT),
    ("pins", "in_data[5] and in_data[6] swapped", "pins (place/uist_tmc.def)", swap_bus_pins, ALL),
    ("clock-pin", "core_clk moved two M5 pitches (0.096 um) east", "pins (place/uist_tmc.def)", clock_off_middle,
     SLOT),
    ("scan", "SI pins of the second and third flop of chain 0 exchanged",
     "scan flops on one chain (place/uist_tmc.def)", exchange_scan_inputs, ALL),
    ("settings", "place.tcl routes signals on M2-M8", "settings (flow/place.tcl)", route_on_m8, ALL),
    ("metal", "in_valid pin moved from M4 to M8", "metal above M7 (place/uist_tmc.def)", pin_on_m8, ALL),
    ("held-pins", "scan_en moved two M5 pitches (0.096 um) east", "pins held (place/uist_tmc.def)", move_held_pin,
     ("parity",)),
    ("supply", "one VDD pin shape moved from M7 to M6", "supply pins on M7 (floorplan/2_pdn.def)", supply_off_m7, ALL),
]


def run_check(inputs):
    command = [sys.executable, str(HERE / "check_plan.py")]
    for name, value in inputs.items():
        if value:
            command += [f"--{name.replace('_', '-')}", str(value)]
    run = subprocess.run(command, capture_output=True, text=True)
    statuses = {label: status for status, label in re.findall(r"^(PASS|FAIL) (.*?): ", run.stdout, re.M)}
    return run.returncode, statuses, run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in ("floorplan", "pdn", "placed", "stitch-list"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--swapped", help="3_scan_swap.def, for the density check of the compact and parity outlines")
    parser.add_argument("--reference-pins", help="routed DEF of the level whose pins the parity derivative keeps")
    parser.add_argument("--outline", choices=ALL, default="block", help="the level's outline table in check_plan.py")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef-dir")
    parser.add_argument("--scratch", required=True, help="folder for the damaged copies")
    arguments = parser.parse_args()
    clean = {name: getattr(arguments, name)
             for name in ("floorplan", "pdn", "swapped", "placed", "stitch_list", "outline", "reference_pins", "flow", "lef_dir")}
    damages = [entry[:4] for entry in DAMAGES if arguments.outline in entry[4]]

    _, baseline, _ = run_check(clean)
    missed = 0
    for kind, damage, label, make in damages:
        folder = Path(arguments.scratch) / kind
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        inputs = dict(clean)
        try:
            make(inputs, folder)
        except (DamageError, OSError) as error:
            print(f"MISSED {kind}: {damage}: damage not made: {error}")
            missed += 1
            continue
        code, statuses, output = run_check(inputs)
        (folder / "check_plan.log").write_text(output)
        if baseline.get(label) != "PASS":
            print(f"MISSED {kind}: {damage}: '{label}' is {baseline.get(label, 'absent')} on the clean input")
            missed += 1
        elif code == 1 and statuses.get(label) == "FAIL":
            line = re.search(rf"^FAIL {re.escape(label)}: .*$", output, re.M).group(0)
            print(f"CAUGHT {kind}: {damage}\n    {line}")
        else:
            print(f"MISSED {kind}: {damage}: '{label}' is {statuses.get(label, 'absent')}, exit code {code}")
            missed += 1
    print(f"damage_plan: {'FAIL' if missed else 'PASS'}, {len(damages) - missed} of {len(damages)} damages caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
