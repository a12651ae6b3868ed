#!/usr/bin/env python3
"""Writes signoff's [power] sources: points where the SoC's M8 straps are assumed to cross the block's M7 supply pins."""
import argparse
import re
import sys
from pathlib import Path

LAYER = "M7"
NETS = ("VDD", "VSS")
# Assumed SoC grid: one horizontal M8 strap per rail every 20 um, VDD at 20k um and VSS
# half a pitch higher, counted from the die's lower edge
PITCH_UM = 20.0
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def pin_shapes(text):
    """{net: [(x1, y1, x2, y2) in database units]} of the supply pins' shapes on LAYER."""
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section")
    shapes = {net: [] for net in NETS}
    for pin in re.split(r"^\s*-\s+", section[1], flags=re.M)[1:]:
        net = re.search(r"\+\s*NET\s+(\S+)", pin)
        if not net or net[1] not in NETS:
            continue
        if re.search(r"\+\s*POLYGON\b", pin):
            raise ValueError(f"pin of net {net[1]} has a polygon, which is not read")
        for port in re.split(r"\+\s*PORT\b", pin):
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not layers:
                continue
            if not placed:
                raise ValueError(f"pin of net {net[1]} has a shape but no placement")
            origin_x, origin_y, orient = int(placed[1]), int(placed[2]), placed[3]
            if orient not in ORIENT:
                raise ValueError(f"orientation {orient}")
            for layer, *corners in layers:
                if layer != LAYER:
                    continue
                x1, y1, x2, y2 = map(int, corners)
                a = ORIENT[orient](x1, y1)
                b = ORIENT[orient](x2, y2)
                shapes[net[1]].append((origin_x + min(a[0], b[0]), origin_y + min(a[1], b[1]),
                                       origin_x + max(a[0], b[0]), origin_y + max(a[1], b[1])))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="assumed M8 strap pitch of each rail, um")
    parser.add_argument("--output", help="file for the TOML lines, beside printing them")
    parser.add_argument("--config", default="signoff/uist_tmc.toml", help="configuration that the lines are for")
    arguments = parser.parse_args()

    offsets = {"VDD": 0.0, "VSS": arguments.pitch / 2}
    path = Path(arguments.def_file)
    try:
        if not path.exists():
            raise FileNotFoundError(f"missing input: {path}")
        text = path.read_text()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise ValueError("no UNITS or DIEAREA line")
        scale = int(units[1])
        die_bottom = int(die[2])
        shapes = pin_shapes(text)
        points = {}
        for net in NETS:
            if not shapes[net]:
                raise ValueError(f"no {LAYER} pin shape of {net}")
            found = set()
            for x1, y1, x2, y2 in shapes[net]:
                x = (x1 + x2) / 2 / scale
                first = -(-((y1 - die_bottom) / scale - offsets[net]) // arguments.pitch)
                strap = first
                while True:
                    y = die_bottom / scale + offsets[net] + strap * arguments.pitch
                    if y > y2 / scale:
                        break
                    found.add((round(x, 3), round(y, 3)))
                    strap += 1
            if not found:
                raise ValueError(f"no assumed M8 strap crosses an {LAYER} pin shape of {net}")
            points[net] = sorted(found)
    except (FileNotFoundError, ValueError) as error:
        print(f"own-irpoints: FAIL: {error}")
        return 1

    lines = [f"# Written by scripts/own/ir_feed_points.py from {path}; goes under [power] in {arguments.config}",
             f"# Assumed: the SoC's M8 straps every {arguments.pitch:g} um per rail, VDD at y = {offsets['VDD']:g} + "
             f"{arguments.pitch:g}k um and VSS at y = {offsets['VSS']:g} + {arguments.pitch:g}k um above the die's lower edge"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points[net]]
        lines.append("]")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(text)
    for net in NETS:
        print(f"FIGURE own_ir_feed_points_{net} {len(points[net])}")
    print(f"own-irpoints: PASS: {sum(len(found) for found in points.values())} feed points from {len(shapes['VDD'])} VDD "
          f"and {len(shapes['VSS'])} VSS {LAYER} pin shapes of {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
