#!/usr/bin/env python3
"""Checks the edge and order of every uist_tmc port in a DEF against the
specification's Ports table; exits 1 on any difference."""

import argparse
import os
import re
import sys

SRAM_MASTER = "fakeram7_256x32"
CHAINS = 24


def bus(name, msb, lsb):
    return [f"{name}[{bit}]" for bit in range(msb, lsb - 1, -1)]


# Edge, ports in order (north to south on west and east, west to east on
# north and south), and the part of the edge they must lie in.
ORDERED = [
    ("west", ["in_ready", "in_valid", "in_tag"] + bus("in_data", 31, 0)),
    ("east", ["out_valid", "out_ready"] + bus("out_data", 31, 0)),
    ("north", ["tx_on", "core_rst_n", "scan_en"]),
]
SCAN_PORTS = [f"scan_in[{chain}]" for chain in range(CHAINS)] + [f"scan_out[{chain}]" for chain in range(CHAINS)]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    pins_section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and pins_section and components):
        raise ValueError("DEF lacks UNITS, DIEAREA, PINS or COMPONENTS")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    pins = {}
    entries = [entry for entry in pins_section.group(2).split(";\n") if entry.strip()]
    for entry in entries:
        name_match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", entry)
        if not name_match:
            if entry.strip().startswith("-"):
                raise ValueError(f"unparsed pin entry: {entry.strip()[:80]}")
            continue
        name = name_match.group(1).replace("\\", "")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not placed:
            raise ValueError(f"pin {name} is not placed")
        pins[name] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
    expected = int(pins_section.group(1))
    if len(entries) != expected:
        raise ValueError(f"PINS declares {expected} pins, {len(entries)} read")

    srams = []
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match and match.group(2) == SRAM_MASTER:
            srams.append((int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5)))
    return die_box, pins, srams


def sram_width(lef_path):
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(rf"MACRO\s+{SRAM_MASTER}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"no SIZE of {SRAM_MASTER} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def edge_of(location, die_box):
    x, y = location
    x0, y0, x1, y1 = die_box
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check(def_path, lef_path, clock_tolerance=None, north_east_ports=()):
    """Errors and pin count; with clock_tolerance (um), core_clk must also lie that close to the middle of the south edge.
    A derivative's north_east_ports lie on the north edge between the SRAM row and the scan ports."""
    die_box, pins, srams = read_def(def_path)
    width, height = sram_width(lef_path)
    errors = []

    expected_ports = set(SCAN_PORTS) | {"core_clk"} | set(north_east_ports)
    for _, names in ORDERED:
        expected_ports |= set(names)
    for name in sorted(expected_ports - set(pins)):
        errors.append(f"port {name} has no pin in the DEF")
    for name in sorted(set(pins) - expected_ports):
        errors.append(f"pin {name} is not a port of the specification")

    for edge, names in ORDERED:
        present = [name for name in names if name in pins]
        for name in present:
            found = edge_of(pins[name], die_box)
            if found != edge:
                errors.append(f"{name} is on the {found} edge, not the {edge} edge")
        # west and east count north to south (y falling); north counts west to east
        key = (lambda name: -pins[name][1]) if edge in ("west", "east") else (lambda name: pins[name][0])
        actual = sorted(present, key=key)
        if actual != present:
            for position, (want, got) in enumerate(zip(present, actual)):
                if want != got:
                    errors.append(f"{edge} edge order differs at place {position + 1}: {got} where {want} belongs")
                    break

    if len(srams) != 8:
        errors.append(f"{len(srams)} placed {SRAM_MASTER} instances found, 8 expected")
    else:
        row_x0 = min(x for x, _, _ in srams)
        row_x1 = max(x for x, _, _ in srams) + width
        for name in ("tx_on", "core_rst_n", "scan_en"):
            if name in pins and not pins[name][0] < row_x0:
                errors.append(f"{name} lies at x {pins[name][0]:.3f} um, not in the west part (SRAM row from {row_x0:.3f} um)")
        for name in SCAN_PORTS:
            if name not in pins:
                continue
            if edge_of(pins[name], die_box) != "north":
                errors.append(f"{name} is on the {edge_of(pins[name], die_box)} edge, not the north edge")
            elif not pins[name][0] > row_x1:
                errors.append(f"{name} lies at x {pins[name][0]:.3f} um, over or west of the SRAM row (ends at {row_x1:.3f} um)")
        scan_x0 = min((pins[name][0] for name in SCAN_PORTS if name in pins), default=die_box[2])
        for name in north_east_ports:
            if name not in pins:
                continue
            if edge_of(pins[name], die_box) != "north":
                errors.append(f"{name} is on the {edge_of(pins[name], die_box)} edge, not the north edge")
            elif not row_x1 < pins[name][0] < scan_x0:
                errors.append(f"{name} lies at x {pins[name][0]:.3f} um, not between the SRAM row (ends at {row_x1:.3f} um) "
                              f"and the scan ports (from {scan_x0:.3f} um)")

    if "core_clk" in pins:
        x0, _, x1, _ = die_box
        if edge_of(pins["core_clk"], die_box) != "south":
            errors.append(f"core_clk is on the {edge_of(pins['core_clk'], die_box)} edge, not the south edge")
        middle = (x0 + x1) / 2
        if abs(pins["core_clk"][0] - middle) > 0.05 * (x1 - x0):
            errors.append(f"core_clk lies at x {pins['core_clk'][0]:.3f} um, over 5% of the width from the middle {middle:.3f} um")
        elif clock_tolerance is not None and abs(pins["core_clk"][0] - middle) > clock_tolerance + 1e-9:
            errors.append(f"core_clk lies at x {pins['core_clk'][0]:.3f} um, over {clock_tolerance:.3f} um from the middle "
                          f"{middle:.3f} um")
    return errors, len(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    default_lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", f"{SRAM_MASTER}.lef")
    parser.add_argument("--lef", default=default_lef, help=f"LEF with the size of {SRAM_MASTER}")
    arguments = parser.parse_args()
    try:
        errors, count = check(arguments.def_file, arguments.lef)
    except (OSError, ValueError) as error:
        print(f"PINS FAIL: {error}")
        return 1
    for error in errors:
        print(f"PINS FAIL: {error}")
    if errors:
        return 1
    print(f"PINS PASS: {count} pins on their edges and in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
