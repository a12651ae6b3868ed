#!/usr/bin/env python3
"""Checks the floorplan and placed DEFs of a level of uist_tmc and the flow's layer settings against the level's frozen
plan: release 1.0's block outline (also the low-power revision's), the compact derivative's or the parity derivative's
(--outline)."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_pins  # noqa: E402

# Frozen outline of each level. The block's is release 1.0's, which the low-power revision keeps; it is checked for
# 53% starting utilisation of the netlist (1_floorplan.def, taps left out). The compact derivative (flow/compact_plan.tcl)
# is checked for the density of its free rows at the start instead (3_scan_swap.def: every standard cell, taps and
# spares too, over the rows' area, as flow/scan_swap.tcl prints it), for core_clk within one M5 pitch of the middle of
# the south edge, for the gap between pairs, and for its spare cells (flow/spares.tcl). The parity derivative
# (flow/parity_plan.tcl) has the compact outline on 256x34 SRAMs, keeps every pin of release 1.4 where it was
# (--reference-pins) and adds table_error on the north edge. A figure set to None is not checked for that level.
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
SRAM_MASTER = "fakeram7_256x32"
# Free-row density of the parity derivative at the start, as its first go placement measured it
PARITY_DENSITY = 61.08
OUTLINES = {
    "block": {
        "die": (151.200, 94.500),
        "aspect": 1.6,
        "core": (2.160, 2.160, 149.040, 92.340),
        "rows": 334,
        "sites": 2720,
        "utilisation": 53.0,
        "density": None,
        "tolerance": 0.5,
        # SRAM row, west to east
        "sram_order": ["a00", "b00", "a01", "b01", "a10", "b10", "a11", "b11"],
        "sram_orientation": {"a": "FN", "b": "N"},
        "m4_pitch": 0.048,
        "placement_grid": 0.432,
        "channel": 8.056,
        "pair_gap": None,
        "halo_x": 4.028,
        "halo_y": 2.160,
        "mouth_depth": 5.400,
        # core_clk within this many um of the middle of the south edge; None keeps check_pins' 5% of the width
        "clock_tolerance": None,
        "spare_clusters": 0,
        "sram_master": "fakeram7_256x32",
        "new_pins": None,
    },
    "compact": {
        "die": (143.856, 89.910),
        "aspect": 1.6,
        "core": (2.160, 2.160, 141.696, 87.750),
        "rows": 317,
        "sites": 2584,
        "utilisation": None,
        "density": 59.28,
        "tolerance": 0.5,
        "sram_order": ["a00", "b00", "a01", "b01", "a10", "b10", "a11", "b11"],
        "sram_orientation": {"a": "FN", "b": "N"},
        "m4_pitch": 0.048,
        "placement_grid": 0.432,
        "channel": 5.464,
        "pair_gap": 0.280,
        "halo_x": 2.732,
        "halo_y": 2.160,
        "mouth_depth": 5.400,
        "clock_tolerance": 0.048,
        "spare_clusters": 20,
        "sram_master": "fakeram7_256x32",
        "new_pins": None,
    },
    "parity": {
        "die": (143.856, 89.910),
        "aspect": 1.6,
        "core": (2.160, 2.160, 141.696, 87.750),
        "rows": 317,
        "sites": 2584,
        "utilisation": None,
        "density": PARITY_DENSITY,
        "tolerance": 0.5,
        "sram_order": ["a00", "b00", "a01", "b01", "a10", "b10", "a11", "b11"],
        "sram_orientation": {"a": "FN", "b": "N"},
        "m4_pitch": 0.048,
        "placement_grid": 0.432,
        "channel": 5.758,
        "pair_gap": 0.142,
        "halo_x": 2.879,
        "halo_y": 1.080,
        "mouth_depth": 5.400,
        "clock_tolerance": 0.048,
        "spare_clusters": 20,
        "sram_master": "fakeram7_256x34",
        # Ports beyond release 1.4's, each on the north edge east of the SRAM row and west of the scan ports
        "new_pins": ["table_error"],
    },
}

# Spare cells of the metal-only change, named spare_cNN_KIND, left out of the scan checks by name
SPARE_PREFIX = "spare_"
SPARE_CELLS_PER_CLUSTER = 12

# Scan
CHAINS = 24
MAX_CHAIN = 400

# Layers
SIGNAL_LAYERS = (2, 7)
HIGH_LAYERS = ("M8", "M9", "Pad")

CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
MACRO_LEF = f"{SRAM_MASTER}.lef"
TECH_LEF = "asap7_tech_1x_201209.lef"

failures = []


def result(ok, label, figure):
    print(f"{'PASS' if ok else 'FAIL'} {label}: {figure}")
    if not ok:
        failures.append(label)


def listed(items, limit=4):
    items = list(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def label_of(path):
    path = Path(path)
    return f"{path.parent.name}/{path.name}" if path.parent.name else path.name


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Lef:
    def __init__(self, folder):
        self.sizes = {}
        self.blocks = set()
        self.via_layers = defaultdict(set)
        for name in CELL_LEFS + [MACRO_LEF, TECH_LEF]:
            self.read(Path(folder) / name)
        if SRAM_MASTER not in self.sizes:
            raise ValueError(f"no {SRAM_MASTER} in the LEFs of {folder}")

    def read(self, path):
        kind = name = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "VIA") and len(words) >= 2:
                kind, name = words[0], words[1]
            elif kind and words[0] == "END" and words[1:2] == [name]:
                kind = name = None
            elif kind == "MACRO" and words[0] == "SIZE":
                self.sizes[name] = (float(words[1]), float(words[3]))
            elif kind == "MACRO" and words[:2] == ["CLASS", "BLOCK"]:
                self.blocks.add(name)
            elif kind == "VIA" and words[0] == "LAYER":
                self.via_layers[name].add(words[1])


class Component:
    def __init__(self, statement):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise ValueError(f"unparsed component: {statement[:80]}")
        self.name, self.master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        self.status, self.x, self.y, self.orient = (place.group(1), int(place.group(2)), int(place.group(3)),
                                                    place.group(4)) if place else (None, 0, 0, None)
        source = re.search(r"\+\s+SOURCE\s+(\S+)", statement)
        self.source = source.group(1) if source else "NETLIST"


class Def:
    def __init__(self, path, lef):
        self.path = Path(path)
        self.name = label_of(path)
        self.lef = lef
        self.text = self.path.read_text()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", self.text, re.M)
        if not units or not die:
            raise ValueError(f"{self.name} has no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())

        self.rows = []
        row_lines = re.findall(r"^ROW\s.*$", self.text, re.M)
        for line in row_lines:
            match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;", line)
            if not match:
                raise ValueError(f"unparsed row in {self.name}: {line}")
            name, site, x, y, count, step = match.groups()
            self.rows.append((name, site, int(x), int(y), int(count), int(step)))
        if not self.rows:
            raise ValueError(f"{self.name} has no rows")
        self.core = (min(row[2] for row in self.rows), min(row[3] for row in self.rows),
                     max(row[2] + row[4] * row[5] for row in self.rows), max(row[3] for row in self.rows) + self.um(ROW_HEIGHT))
        self.components = [Component(statement) for statement in self.statements("COMPONENTS")]

    def um(self, microns):
        return round(microns * self.dbu)

    def section(self, name, required=True):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", self.text, re.M | re.S)
        if not match and required:
            raise ValueError(f"{self.name} has no {name} section")
        return (int(match.group(1)), match.group(2)) if match else (0, "")

    def statements(self, name):
        declared, body = self.section(name)
        statements = [part.strip() for part in body.split(";") if part.strip()]
        if len(statements) != declared or not all(part.startswith("-") for part in statements):
            raise ValueError(f"{name} of {self.name} declares {declared} entries, {len(statements)} read")
        return statements

    def box(self, component):
        width, height = (self.um(size) for size in self.lef.sizes[component.master])
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def row_area(self):
        """Area of every row in um2."""
        return sum(row[4] * row[5] for row in self.rows) * ROW_HEIGHT / self.dbu

    def srams(self):
        """Instances of the SRAM master from west to east, each with its position (a00 to b11) or else its name."""
        found = []
        for component in sorted(self.components, key=lambda component: component.x):
            if component.master == SRAM_MASTER:
                match = re.search(r"u_ram_([ab][01][01])$", component.name)
                found.append((match.group(1) if match else component.name, component))
        return found


def check_outline(design, plan):
    x0, y0, x1, y1 = design.die
    width, height = (x1 - x0) / design.dbu, (y1 - y0) / design.dbu
    die = plan["die"]
    result(design.die == (0, 0, design.um(die[0]), design.um(die[1])), f"outline die ({design.name})",
           f"{width:.3f} x {height:.3f} um, {die[0]:.3f} x {die[1]:.3f} required")
    result(abs(width / height - plan["aspect"]) < 0.001 and width > height, f"outline aspect ({design.name})",
           f"{width / height:.3f}:1 with the {'west and east' if width > height else 'north and south'} edges short")

    core = tuple(value / design.dbu for value in design.core)
    result(design.core == tuple(design.um(value) for value in plan["core"]), f"outline core ({design.name})",
           "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*core))

    heights = sorted({row[3] for row in design.rows})
    pitches = {upper - lower for lower, upper in zip(heights, heights[1:])}
    steps = {row[5] for row in design.rows}
    sites = (design.core[2] - design.core[0]) / design.um(SITE_WIDTH)
    ok = (len(heights) == plan["rows"] and pitches == {design.um(ROW_HEIGHT)} and steps == {design.um(SITE_WIDTH)}
          and sites == plan["sites"] and {row[1] for row in design.rows} == {"asap7sc7p5t"})
    result(ok, f"outline rows ({design.name})",
           f"{len(heights)} rows at pitches {listed(f'{pitch / design.dbu:.3f}' for pitch in sorted(pitches))} um, "
           f"{sites:g} sites of {listed(f'{step / design.dbu:.3f}' for step in sorted(steps))} um")


def check_utilisation(design, plan):
    # Taps and endcaps (SOURCE DIST) are left out, as in the floorplan log's figure, which is taken before they go in
    cells = macros = 0.0
    for component in design.components:
        if component.source == "DIST":
            continue
        if component.master not in design.lef.sizes:
            raise ValueError(f"{component.master} of {component.name} is in no LEF")
        width, height = design.lef.sizes[component.master]
        if component.master in design.lef.blocks:
            macros += width * height
        else:
            cells += width * height
    x0, y0, x1, y1 = design.core
    core = (x1 - x0) * (y1 - y0) / design.dbu ** 2
    utilisation = 100 * (cells + macros) / core
    required, tolerance = plan["utilisation"], plan["tolerance"]
    result(abs(utilisation - required) <= tolerance, f"utilisation ({design.name})",
           f"{utilisation:.2f}% = ({cells:.1f} um2 cells + {macros:.1f} um2 macros) / {core:.1f} um2 core, "
           f"{required:g}% within {tolerance} points required")


def check_density(design, plan):
    # Every standard cell counts, taps, endcaps and spares too, over the rows' area, as flow/scan_swap.tcl prints it
    cells = 0.0
    for component in design.components:
        if component.master not in design.lef.sizes:
            raise ValueError(f"{component.master} of {component.name} is in no LEF")
        if component.master not in design.lef.blocks:
            width, height = design.lef.sizes[component.master]
            cells += width * height
    rows = design.row_area()
    density = 100 * cells / rows
    required, tolerance = plan["density"], plan["tolerance"]
    result(abs(density - required) <= tolerance, f"density ({design.name})",
           f"{density:.2f}% = {cells:.1f} um2 of cells (taps and spares too) / {rows:.1f} um2 of rows, "
           f"{required:g}% within {tolerance} points required")


def check_macros(design, plan):
    found = design.srams()
    order = [position for position, _ in found]
    result(order == plan["sram_order"], f"macros order ({design.name})", f"{' '.join(order)} from west to east")
    if order != plan["sram_order"]:
        raise ValueError("the SRAM row is not whole, so its placement is not checked")
    width, height = (design.um(size) for size in design.lef.sizes[SRAM_MASTER])
    srams = dict(found)

    orientation = plan["sram_orientation"]
    wrong = [f"{position} {sram.orient}" for position, sram in srams.items() if sram.orient != orientation[position[0]]]
    named = {"FN": "FN (MY)", "N": "N (R0)"}
    required = [f"{bank} {named.get(orientation[bank], orientation[bank])}" for bank in ("a", "b")]
    result(not wrong, f"macros orientation ({design.name})",
           f"{listed(wrong)}, {' and '.join(required)} required" if wrong else ", ".join(required))

    wrong = [f"{position} {sram.status}" for position, sram in srams.items() if sram.status not in ("FIXED", "FIRM")]
    result(not wrong, f"macros status ({design.name})", listed(wrong) if wrong else "FIXED or FIRM")

    x0, y0, x1, y1 = design.core
    wrong = [position for position, sram in srams.items()
             if not (x0 <= sram.x and sram.x + width <= x1 and y0 <= sram.y and sram.y + height <= y1)]
    result(not wrong, f"macros inside core ({design.name})", f"{listed(wrong) or 'none'} outside")

    m4_pitch, placement_grid = plan["m4_pitch"], plan["placement_grid"]
    gaps = sorted({(y1 - sram.y - height) / design.dbu for sram in srams.values()})
    ok = len(gaps) == 1 and 0 <= gaps[0] < m4_pitch
    result(ok, f"macros north row ({design.name})",
           f"top {listed(f'{gap:.3f}' for gap in gaps)} um below the core's north edge, under {m4_pitch} required")

    # The channel inside each pair and, where the level's plan holds it, the gap between neighbouring pairs
    order = plan["sram_order"]
    channels = [(srams["b" + position[1:]].x - srams[position].x - width) / design.dbu
                for position in order if position[0] == "a"]
    ok = all(abs(channel - plan["channel"]) < 0.5 / design.dbu for channel in channels)
    figure = f"channels {' '.join(f'{channel:.3f}' for channel in channels)} um, {plan['channel']:.3f} required"
    if plan["pair_gap"] is not None:
        pair_gaps = [(srams[east].x - srams[west].x - width) / design.dbu
                     for west, east in zip(order[1::2], order[2::2])]
        ok = ok and all(abs(gap - plan["pair_gap"]) < 0.5 / design.dbu for gap in pair_gaps)
        figure += f"; pair gaps {' '.join(f'{gap:.3f}' for gap in pair_gaps)} um, {plan['pair_gap']:.3f} required"
    result(ok, f"macros pairs ({design.name})", figure)

    wrong = [f"{position} at {sram.y / design.dbu:.3f} um" for position, sram in srams.items() if sram.y % design.um(m4_pitch)]
    result(not wrong, f"macros y grid ({design.name})",
           f"{listed(wrong) if wrong else 'every origin'} {'off' if wrong else 'on'} the {m4_pitch} um M4 track grid")

    wrong = [f"{position} at {sram.x / design.dbu:.3f} um" for position, sram in srams.items() if sram.x % design.um(placement_grid)]
    result(not wrong, f"macros x grid ({design.name})",
           f"{listed(wrong, 8) if wrong else 'every origin'} {'off' if wrong else 'on'} the {placement_grid} um placement grid")


def check_halos(design, plan, mouths):
    width, height = (design.um(size) for size in design.lef.sizes[SRAM_MASTER])
    halo_x, halo_y = design.um(plan["halo_x"]), design.um(plan["halo_y"])
    srams = dict(design.srams())
    halos = [(sram.x - halo_x, sram.y - halo_y, sram.x + width + halo_x, sram.y + height + halo_y) for sram in srams.values()]

    rows = [row[0] for row in design.rows
            if any(overlaps((row[2], row[3], row[2] + row[4] * row[5], row[3] + design.um(ROW_HEIGHT)), halo) for halo in halos)]
    result(not rows, f"halos rows ({design.name})", f"{len(rows)} rows inside the halos" + (f" ({listed(rows)})" if rows else ""))

    cells = [component.name for component in design.components
             if component.status and component.master not in design.lef.blocks
             and any(overlaps(design.box(component), halo) for halo in halos)]
    result(not cells, f"halos cells ({design.name})",
           f"{len(cells)} standard cells inside the halos" + (f" ({listed(cells)})" if cells else ""))

    if not mouths:
        return
    soft = set()
    for statement in design.statements("BLOCKAGES"):
        match = re.match(r"-\s+PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            soft.add(tuple(int(value) for value in match.groups()))
    missing = []
    for position in ("00", "01", "10", "11"):
        first, second = srams.get("a" + position), srams.get("b" + position)
        top = first.y - halo_y if first else 0
        if not (first and second) or (first.x + width - halo_x, top - design.um(plan["mouth_depth"]), second.x + halo_x, top) not in soft:
            missing.append(position)
    result(not missing, f"halos mouth blockages ({design.name})",
           f"{4 - len(missing)} of 4 soft placement blockages below the channels{', missing ' + listed(missing) if missing else ''}")


def check_pin_plan(design, lef_folder, plan):
    errors, count = check_pins.check(str(design.path), str(Path(lef_folder) / MACRO_LEF), plan["clock_tolerance"],
                                     plan["new_pins"] or [])
    figure = f"{count} pins on their edges and in order"
    if plan["clock_tolerance"] is not None:
        figure += f", core_clk within {plan['clock_tolerance']:.3f} um of the middle of the south edge"
    result(not errors, f"pins ({design.name})", "; ".join(errors[:3]) if errors else figure)


def pin_places(design):
    """Every signal pin's place, orientation and layer, as the DEF gives them."""
    places = {}
    for statement in design.statements("PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+", statement)
        if not match:
            raise ValueError(f"unparsed pin in {design.name}: {statement[:80]}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        if not place:
            raise ValueError(f"pin {match.group(1)} of {design.name} is not placed")
        places[match.group(1).replace("\\", "")] = (place.groups(), tuple(layers))
    return places


def check_held_pins(design, reference, plan):
    """Every pin of the reference level lies where it lay there, on the same layer; the level's new pins are the only others."""
    held, found = pin_places(reference), pin_places(design)
    moved = [name for name in sorted(held) if name in found and found[name] != held[name]]
    missing = sorted(set(held) - set(found))
    added = sorted(set(found) - set(held))
    ok = not moved and not missing and added == sorted(plan["new_pins"])
    figure = (f"{len(held) - len(moved) - len(missing)} of {len(held)} pins of {reference.name} in place; "
              f"new {listed(added) or 'none'}, {listed(plan['new_pins'])} required")
    if moved:
        figure += f"; moved {listed(moved)}"
    if missing:
        figure += f"; missing {listed(missing)}"
    result(ok, f"pins held ({design.name})", figure)


def check_spares(design, plan):
    """Every spare cell of the level's clusters lies whole on a row, clear of the halos and the SRAM row."""
    expected = plan["spare_clusters"] * SPARE_CELLS_PER_CLUSTER
    spares = [component for component in design.components if component.name.startswith(SPARE_PREFIX)]
    width = design.um(design.lef.sizes[SRAM_MASTER][0])
    halo_x, halo_y = design.um(plan["halo_x"]), design.um(plan["halo_y"])
    srams = [sram for _, sram in design.srams()]
    if not srams:
        raise ValueError("no SRAM, so the SRAM row's box is not known")
    # The SRAM row with its halos reaches to the core's north edge
    sram_row = (min(sram.x for sram in srams) - halo_x, min(sram.y for sram in srams) - halo_y,
                max(sram.x for sram in srams) + width + halo_x, design.core[3])
    row_height = design.um(ROW_HEIGHT)
    wrong = []
    for component in spares:
        if component.master not in design.lef.sizes:
            raise ValueError(f"{component.master} of {component.name} is in no LEF")
        if component.status not in ("FIXED", "FIRM"):
            wrong.append(f"{component.name} {component.status or 'UNPLACED'}")
            continue
        box = design.box(component)
        on_row = any(row[3] == box[1] and box[3] - box[1] == row_height and row[2] <= box[0]
                     and box[2] <= row[2] + row[4] * row[5] for row in design.rows)
        if not on_row:
            wrong.append(f"{component.name} on no row")
        elif overlaps(box, sram_row):
            wrong.append(f"{component.name} in the SRAM row or a halo")
    ok = len(spares) == expected and not wrong
    result(ok, f"spares in free rows ({design.name})",
           f"{len(spares)} {SPARE_PREFIX}* cells, {expected} required ({plan['spare_clusters']} clusters of "
           f"{SPARE_CELLS_PER_CLUSTER})" + (f"; {listed(wrong)}" if wrong else ", all fixed on rows clear of the SRAM row and halos"))


def read_stitch_list(path):
    chains = {}
    chain = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) (\d+) ", line)
        if header:
            chain = int(header.group(1))
            chains[chain] = []
        elif re.match(r"  \S+$", line) and chain is not None:
            chains[chain].append(line.strip())
        elif not line.startswith("#"):
            raise ValueError(f"unparsed line in {path}: {line}")
    return chains


def check_scan(design, stitch_list, plan):
    # Connections from NETS
    masters = {component.name: component.master for component in design.components}
    net_of = {}
    loads = defaultdict(list)
    ports = defaultdict(list)
    for statement in design.statements("NETS"):
        name, rest = re.match(r"-\s+(\S+)(.*)", statement, re.S).groups()
        connections = re.split(r"\s\+\s", rest)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance == "PIN":
                ports[name].append(pin)
                net_of["PIN", pin] = name
            else:
                loads[name].append((instance, pin))
                net_of[instance, pin] = name

    # SI pins and scan_out ports that a net reaches through buffers and inverters; a spare flop's SI breaks the chain
    def reach(net):
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            net, inverters = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [("port", port, inverters) for port in ports[net] if port.startswith("scan_out[")]
            for instance, pin in loads[net]:
                master = masters.get(instance, "")
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(("spare" if instance.startswith(SPARE_PREFIX) else "flop", instance, inverters))
                elif pin == "A" and master.startswith(("BUF", "INV")) and (instance, "Y") in net_of:
                    queue.append((net_of[instance, "Y"], inverters + master.startswith("INV")))
        return found

    # Trace from each scan_in
    chain_of = {}
    traced, broken, odd = [], [], 0
    for chain in range(CHAINS):
        flops = []
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        while net is not None:
            found = reach(net)
            flops_found = [item for item in found if item[0] == "flop"]
            if len(flops_found) == 1 and len(found) == 1:
                _, flop, inverters = flops_found[0]
                if flop in chain_of:
                    broken.append(f"chain {chain} reaches {flop} of chain {chain_of[flop]} again")
                    break
                chain_of[flop] = chain
                flops.append(flop)
                odd += inverters % 2
                net = net_of.get((flop, "QN"))
            elif [item[:2] for item in found] == [("port", f"scan_out[{chain}]")]:
                odd += found[0][2] % 2
                break
            else:
                broken.append(f"chain {chain} after {len(flops)} flops reaches {listed(name for _, name, _ in found) or 'nothing'}")
                break
        else:
            broken.append(f"chain {chain} has no net at {'scan_in' if not flops else flops[-1] + ' QN'}")
        traced.append(flops)

    lengths = [len(flops) for flops in traced]
    ok = not broken and max(lengths) <= MAX_CHAIN
    result(ok, f"scan chains ({design.name})", listed(broken, 2) if broken else
           f"{CHAINS} chains from scan_in to scan_out of {min(lengths)} to {max(lengths)} flops, at most {MAX_CHAIN}")

    # Spare flops (spare_*) stay off the chains and are left out by name
    spares = {component.name for component in design.components
              if component.master.startswith("SDFH") and component.name.startswith(SPARE_PREFIX)}
    scan_flops = {component.name for component in design.components if component.master.startswith("SDFH")} - spares
    figure = f"{len(chain_of)} of {len(scan_flops)} SDFH flops on a chain, {len(scan_flops - set(chain_of))} on none"
    if spares or plan["spare_clusters"]:
        figure += f", {len(spares)} spare flops ({SPARE_PREFIX}*) left out by name"
    result(set(chain_of) == scan_flops, f"scan flops on one chain ({design.name})", figure)
    result(odd == 0, f"scan inversion ({design.name})", f"{odd} links through an odd number of inverters")

    listed_chains = read_stitch_list(stitch_list)
    differ = [str(chain) for chain in range(CHAINS) if listed_chains.get(chain) != traced[chain]]
    result(not differ and len(listed_chains) == CHAINS, f"scan stitch list ({design.name})",
           f"{len(listed_chains)} chains in {Path(stitch_list).name}, {len(differ)} traced otherwise"
           + (f" (chain {listed(differ)})" if differ else ""))


def layer_range(value):
    match = re.fullmatch(r"M(\d)(?:-M(\d))?", value)
    if not match:
        raise ValueError(f"unparsed layer setting {value}")
    low = int(match.group(1))
    return low, int(match.group(2) or low)


def check_settings(flow_folder):
    scripts = sorted(Path(flow_folder).glob("*.tcl"))
    if not scripts:
        raise ValueError(f"no Tcl scripts in {flow_folder}")
    seen = set()
    for script in scripts:
        text = re.sub(r"\\\n", " ", script.read_text())
        settings, wrong = [], []
        for line in text.splitlines():
            if line.lstrip().startswith("#"):
                continue
            command = re.match(r"\s*set_routing_layers\b(.*)", line)
            options = re.findall(r"-(signal|clock)\s+(\S+)", command.group(1)) if command else []
            if command and "signal" not in dict(options):
                wrong.append("set_routing_layers without -signal")
            options += re.findall(r"-(bottom|top|min|max)_routing_layer\s+(\S+)", line)
            for option, value in options:
                settings.append(f"{option} {value}")
                seen.add(option)
                low, high = layer_range(value)
                allowed = {"signal": (low, high) == SIGNAL_LAYERS, "clock": SIGNAL_LAYERS[0] <= low <= high <= SIGNAL_LAYERS[1],
                           "bottom": low == SIGNAL_LAYERS[0], "min": low == SIGNAL_LAYERS[0],
                           "top": high == SIGNAL_LAYERS[1], "max": high == SIGNAL_LAYERS[1]}
                if not allowed[option]:
                    wrong.append(f"{option} {value}")
        if settings or wrong:
            result(not wrong, f"settings ({label_of(script)})", f"{listed(wrong)}, M2 to M7 required" if wrong else listed(settings, 8))

    # A flow without any setting would route on every layer of the kit
    missing = [option for option in ("signal", "clock", "bottom", "top") if option not in seen]
    result(not missing, f"settings present ({label_of(flow_folder)})",
           f"no {' or '.join(missing)} layer set" if missing else "signal, clock, bottom and top routing layers set")


def check_high_metal(design):
    vias = set(name for name, layers in design.lef.via_layers.items() if layers & set(HIGH_LAYERS))
    for statement in re.findall(r"^\s*-\s+(\S+)\s+([^;]*);", design.section("VIAS", required=False)[1], re.M):
        if set(re.findall(r"\b(?:M\d|Pad)\b", statement[1])) & set(HIGH_LAYERS):
            vias.add(statement[0])
    layer_pattern = re.compile(r"(?:LAYER|ROUTED|NEW|FIXED|COVER|RECT|POLYGON|SHIELD\s+\S+)\s+(?:" + "|".join(HIGH_LAYERS) + r")\b")
    shapes = 0
    for name, required in (("PINS", True), ("SPECIALNETS", False), ("NETS", True)):
        body = design.section(name, required)[1]
        shapes += len(layer_pattern.findall(body))
        shapes += sum(len(re.findall(rf"\s{re.escape(via)}(?=\s)", body)) for via in vias)
    result(shapes == 0, f"metal above M7 ({design.name})", f"{shapes} wires, vias or pin shapes on M8, M9 or Pad")


def check_supply(design):
    layers = {"VDD": [], "VSS": []}
    for statement in design.statements("PINS"):
        match = re.match(r"-\s+\S+\s+\+\s+NET\s+(\S+)", statement)
        if match and match.group(1) in layers:
            layers[match.group(1)] += re.findall(r"\+\s+LAYER\s+(\S+)", statement)
    wrong = [f"{net} on {layer}" for net, found in layers.items() for layer in sorted(set(found)) if layer != "M7"]
    wrong += [f"{net} has no pin shape" for net, found in layers.items() if not found]
    result(not wrong, f"supply pins on M7 ({design.name})",
           listed(wrong) if wrong else f"VDD {len(layers['VDD'])} and VSS {len(layers['VSS'])} shapes, all on M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="1_floorplan.def")
    parser.add_argument("--pdn", required=True, help="2_pdn.def, with the supply pins")
    parser.add_argument("--placed", required=True, help="placed and stitched DEF")
    parser.add_argument("--stitch-list", required=True, help="scan_chains.txt of the place stage")
    parser.add_argument("--routed", help="a routed DEF, checked for layers only")
    parser.add_argument("--swapped", help="3_scan_swap.def, for the free-row density at the start of a level whose "
                        "outline table holds one (compact); not read for the block")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="block",
                        help="the level's outline table: block (release 1.0 and the low-power revision), compact or parity")
    parser.add_argument("--reference-pins", help="routed DEF of the level whose pins a derivative keeps (release 1.4's "
                        "for the parity derivative)")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    default_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef") if "FLOW_HOME" in os.environ else None
    parser.add_argument("--lef-dir", default=default_lef)
    arguments = parser.parse_args()

    loaded = {}

    def load(path):
        if path not in loaded:
            if not arguments.lef_dir:
                raise ValueError("no LEF folder: set FLOW_HOME or give --lef-dir")
            if "lef" not in loaded:
                loaded["lef"] = Lef(arguments.lef_dir)
            loaded[path] = Def(path, loaded["lef"])
        return loaded[path]

    def no_swapped():
        raise ValueError("no --swapped DEF (3_scan_swap.def) given for the density check")

    plan = OUTLINES[arguments.outline]
    # The SRAM master is the level's; the reference level of held pins has its own
    global SRAM_MASTER, MACRO_LEF
    SRAM_MASTER = check_pins.SRAM_MASTER = plan["sram_master"]
    MACRO_LEF = f"{SRAM_MASTER}.lef"
    floorplan, pdn, placed, routed = arguments.floorplan, arguments.pdn, arguments.placed, arguments.routed
    swapped = arguments.swapped
    steps = [
        ("outline", floorplan, lambda: check_outline(load(floorplan), plan)),
        ("outline", placed, lambda: check_outline(load(placed), plan)),
    ]
    if plan["utilisation"] is not None:
        steps.append(("utilisation", floorplan, lambda: check_utilisation(load(floorplan), plan)))
    if plan["density"] is not None:
        steps.append(("density", swapped or "--swapped", lambda: check_density(load(swapped), plan) if swapped else no_swapped()))
    steps += [
        ("macros", floorplan, lambda: check_macros(load(floorplan), plan)),
        ("macros", placed, lambda: check_macros(load(placed), plan)),
        ("halos", floorplan, lambda: check_halos(load(floorplan), plan, mouths=True)),
        ("halos", placed, lambda: check_halos(load(placed), plan, mouths=False)),
    ]
    if plan["spare_clusters"]:
        steps += [
            ("spares", floorplan, lambda: check_spares(load(floorplan), plan)),
            ("spares", placed, lambda: check_spares(load(placed), plan)),
        ]
    steps += [
        ("pins", floorplan, lambda: check_pin_plan(load(floorplan), arguments.lef_dir, plan)),
        ("pins", placed, lambda: check_pin_plan(load(placed), arguments.lef_dir, plan)),
        ("scan", placed, lambda: check_scan(load(placed), arguments.stitch_list, plan)),
        ("settings", arguments.flow, lambda: check_settings(arguments.flow)),
    ]
    if plan["new_pins"]:
        reference = arguments.reference_pins

        def held_pins(path):
            if not reference:
                raise ValueError("no --reference-pins DEF given for the held pins")
            check_held_pins(load(path), load(reference), plan)

        for path in filter(None, (floorplan, placed, routed)):
            steps.append(("pins held", path, lambda path=path: held_pins(path)))
    for path in filter(None, (floorplan, pdn, placed, routed)):
        steps.append(("metal", path, lambda path=path: check_high_metal(load(path))))
    for path in filter(None, (pdn, placed, routed)):
        steps.append(("supply", path, lambda path=path: check_supply(load(path))))

    for kind, path, step in steps:
        try:
            step()
        except (OSError, ValueError, KeyError) as error:
            result(False, f"{kind} unchecked ({label_of(path)})", str(error))
    print(f"check_plan: {'FAIL' if failures else 'PASS'}, {len(failures)} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
