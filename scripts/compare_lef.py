#!/usr/bin/env python3
"""Compares two LEF abstracts of uist_tmc: size and pins must be equal, obstructions are reported."""

import argparse
import sys
from pathlib import Path


class LefError(Exception):
    pass


def nanometres(word, where):
    try:
        return round(float(word) * 1000)
    except ValueError:
        raise LefError(f"{where}: {word} is not a number")


def read_abstract(path):
    """Size, pins {name: (direction, use, {(layer, rect)})} and obstructions {layer: {rect}} of the LEF's one macro."""
    if not Path(path).is_file():
        raise LefError(f"{path} is missing")
    macro = size = pin = layer = None
    pins = {}
    obstructions = {}
    in_obstruction = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro:
                raise LefError(f"{where}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{where}: unread SIZE line")
            size = (nanometres(words[1], where), nanometres(words[3], where))
        elif keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise LefError(f"{where}: pin {pin} twice")
            pins[pin] = ["", "", set()]
        elif keyword == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif keyword == "USE" and pin:
            pins[pin][1] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if len(values) == 5 and words[1] == "MASK":
                values = values[1:]
            if len(values) != 4 or layer is None:
                raise LefError(f"{where}: unread RECT line")
            rect = tuple(nanometres(value, where) for value in values)
            if in_obstruction:
                obstructions.setdefault(layer, set()).add(rect)
            elif pin:
                pins[pin][2].add((layer, rect))
            else:
                raise LefError(f"{where}: RECT outside a pin or obstruction")
        elif keyword == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
            layer = None
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "PORT",
                         "SHAPE", "END", "SYMMETRY", "ORIGIN", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                         "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA"):
            continue
        else:
            raise LefError(f"{where}: unread line: {line.strip()}")
    if macro is None or size is None:
        raise LefError(f"{path}: no macro with a size")
    return macro, size, pins, obstructions


def rectangles(rects):
    return f"{len(rects)} rectangle{'' if len(rects) == 1 else 's'}"


def micrometres(value):
    return f"{value / 1000:g}"


def area_um2(rects):
    """Area of the union of rectangles, by sweeping the x coordinates."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total / 1e6


def compare(old_path, new_path):
    """Lines of the comparison and the number of held differences."""
    old_macro, old_size, old_pins, old_obstructions = read_abstract(old_path)
    new_macro, new_size, new_pins, new_obstructions = read_abstract(new_path)
    lines = []
    held = 0

    # Held: macro, size, pins
    if old_macro != new_macro:
        held += 1
        lines.append(f"DIFFER macro {old_macro} against {new_macro}")
    if old_size != new_size:
        held += 1
        lines.append(f"DIFFER size {micrometres(old_size[0])} x {micrometres(old_size[1])} um against "
                     f"{micrometres(new_size[0])} x {micrometres(new_size[1])} um")
    else:
        lines.append(f"SAME size {micrometres(old_size[0])} x {micrometres(old_size[1])} um")
    for name in sorted(set(old_pins) - set(new_pins)):
        held += 1
        lines.append(f"DIFFER pin {name} only in {old_path}")
    for name in sorted(set(new_pins) - set(old_pins)):
        held += 1
        lines.append(f"DIFFER pin {name} only in {new_path}")
    same_pins = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        old_direction, old_use, old_shapes = old_pins[name]
        new_direction, new_use, new_shapes = new_pins[name]
        if (old_direction, old_use) != (new_direction, new_use):
            held += 1
            lines.append(f"DIFFER pin {name} {old_direction} {old_use} against {new_direction} {new_use}")
        elif old_shapes != new_shapes:
            held += 1
            old_layers = sorted({layer for layer, _ in old_shapes})
            new_layers = sorted({layer for layer, _ in new_shapes})
            lines.append(f"DIFFER pin {name} shapes: {len(old_shapes - new_shapes)} only in the first, "
                         f"{len(new_shapes - old_shapes)} only in the second, layers {','.join(old_layers)} "
                         f"against {','.join(new_layers)}")
        else:
            same_pins += 1
    lines.append(f"SAME pins {same_pins} of {len(set(old_pins) | set(new_pins))} (direction, use, layers and shapes)")

    # Reported: obstructions by layer
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        old_rects = old_obstructions.get(layer, set())
        new_rects = new_obstructions.get(layer, set())
        if old_rects == new_rects:
            lines.append(f"SAME obstruction {layer}: {rectangles(old_rects)}, {area_um2(old_rects):.3f} um2")
        else:
            lines.append(f"OBSTRUCTION {layer}: {rectangles(old_rects)}, {area_um2(old_rects):.3f} um2 against "
                         f"{rectangles(new_rects)}, {area_um2(new_rects):.3f} um2; {len(old_rects - new_rects)} only "
                         f"in the first, {len(new_rects - old_rects)} only in the second")
    return lines, held


def run(old_path, new_path):
    try:
        lines, held = compare(old_path, new_path)
    except LefError as error:
        print(f"compare_lef.py: FAIL: {error}")
        return 1
    print(f"compare_lef.py: {old_path} against {new_path}")
    print("\n".join(lines))
    if held:
        print(f"compare_lef.py: FAIL: {held} differences in size or pins")
        return 1
    print("compare_lef.py: PASS: size and pins equal; obstructions reported")
    return 0


def damages(text):
    """Damaged copies of a LEF: a pin moved, a pin dropped, the size changed, a line the reader does not know."""
    lines = text.splitlines(keepends=True)
    pin_start = next(index for index, line in enumerate(lines) if line.strip().startswith("PIN"))
    pin_name = lines[pin_start].split()[1]
    pin_end = next(index for index, line in enumerate(lines) if line.split() == ["END", pin_name])
    pin_rect = next(index for index in range(pin_start, pin_end) if lines[index].strip().startswith("RECT"))
    x0, y0, x1, y1 = (float(word) for word in lines[pin_rect].replace(";", " ").split()[1:5])
    moved = lines[:pin_rect] + [f"        RECT  {x0:g} {y0 + 0.144:g} {x1:g} {y1 + 0.144:g} ;\n"] + lines[pin_rect + 1:]
    dropped = lines[:pin_start] + lines[pin_end + 1:]
    size = next(index for index, line in enumerate(lines) if line.strip().startswith("SIZE"))
    resized = lines[:size] + ["  SIZE 151.2 BY 95.04 ;\n"] + lines[size + 1:]
    unread = lines[:size + 1] + ["  PROPERTY spare 1 ;\n"] + lines[size + 1:]
    return {"pin_moved": "".join(moved), "pin_dropped": "".join(dropped), "size_changed": "".join(resized),
            "unread_line": "".join(unread)}


def self_test(old_path, new_path, folder):
    """Every damaged copy of the second LEF must fail against the first one."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    if not Path(new_path).is_file():
        print(f"compare_lef.py: FAIL: {new_path} is missing")
        return 1
    missed = []
    for name, text in damages(Path(new_path).read_text()).items():
        damaged = folder / f"{name}.lef"
        damaged.write_text(text)
        print(f"--- {name}: {damaged}")
        if run(old_path, damaged) == 0:
            missed.append(name)
    if missed:
        print(f"compare_lef.py self-test: FAIL: {', '.join(missed)} passed")
        return 1
    print("compare_lef.py self-test: PASS: every damaged copy fails")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old_lef", help="the released abstract")
    parser.add_argument("new_lef", help="the abstract to compare with it")
    parser.add_argument("--self-test", metavar="FOLDER", help="compare damaged copies of the second LEF written here")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.old_lef, arguments.new_lef, arguments.self_test)
    return run(arguments.old_lef, arguments.new_lef)


if __name__ == "__main__":
    sys.exit(main())
