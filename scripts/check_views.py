#!/usr/bin/env python3
"""Checks the hand-off LEF against the final DEF, and the Liberty models' clock, arcs and port budgets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
CLOCK = "core_clk"
# Output load of the hand-off sheet (fF)
SHEET_LOAD = 5.0


def fail(message):
    print(f"check_views.py: {message}")
    print("FAIL")
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path).read_text()


# LEF and DEF

def tech_layer_types(path):
    types = {}
    layer = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and layer:
            types[layer] = words[1]
            layer = None
    if not types:
        fail(f"{path} gives no layer")
    return types


def nanometres(value):
    return round(float(value) * 1000)


def read_abstract(path):
    """Size, pins {name: (direction, {(layer, rect)})} and obstructions {layer: [rect]} of the LEF's one macro."""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro:
                fail(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE":
            size = (nanometres(words[1]), nanometres(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = ["", set()]
        elif keyword == "DIRECTION" and pin:
            pins[pin][0] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            try:
                rect = tuple(nanometres(value) for value in values[-4:])
            except ValueError:
                fail(f"{path}:{number}: unread RECT line")
            if in_obstruction:
                obstructions.setdefault(layer, []).append(rect)
            elif pin:
                pins[pin][1].add((layer, rect))
            else:
                fail(f"{path}:{number}: RECT outside a pin or the obstructions")
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif keyword in {"POLYGON", "VIA"}:
            fail(f"{path}:{number}: {keyword} is not read by this check")
    if not macro or not size:
        fail(f"{path} has no macro with a size")
    return macro, size, {name: (direction, shapes) for name, (direction, shapes) in pins.items()}, obstructions


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orientation]


def read_def_pins(path):
    """Design, die size and pins {name: (direction, use, {(layer, rect)})} of the DEF, in nm."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    design = re.search(r"^DESIGN (\S+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and design and die and section):
        fail(f"{path}: no UNITS, DESIGN, rectangular DIEAREA or PINS section")
    scale = 1000 / int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    if (x0, y0) != (0, 0):
        fail(f"{path}: the die does not start at the origin")
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers or re.search(r"\+ (POLYGON|VIA)\b", port):
                fail(f"{path}: pin {name} has a port that this check does not read")
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                ax, ay = orient(int(corners[0]), int(corners[1]), orientation)
                bx, by = orient(int(corners[2]), int(corners[3]), orientation)
                rect = (min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py)
                shapes.add((layer, tuple(round(value * scale) for value in rect)))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    return design.group(1), (round(x1 * scale), round(y1 * scale)), pins


def edges(shapes, size):
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= 0:
            found.add("W")
        if x1 >= size[0]:
            found.add("E")
        if y0 <= 0:
            found.add("S")
        if y1 >= size[1]:
            found.add("N")
    return "".join(sorted(found)) or "inside"


def covers(rects, size):
    """True if the rectangles together cover the die."""
    xs = sorted({0, size[0], *(rect[0] for rect in rects), *(rect[2] for rect in rects)})
    ys = sorted({0, size[1], *(rect[1] for rect in rects), *(rect[3] for rect in rects)})
    xs = [x for x in xs if 0 <= x <= size[0]]
    ys = [y for y in ys if 0 <= y <= size[1]]
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            mx, my = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= mx <= r[2] and r[1] <= my <= r[3] for r in rects):
                return False
    return True


def check_abstract(arguments, problems):
    types = tech_layer_types(arguments.tech_lef)
    macro, size, lef_pins, obstructions = read_abstract(arguments.lef)
    design, die, def_pins = read_def_pins(arguments.def_file)
    if macro != design:
        problems.append(f"LEF macro {macro} is not the DEF's design {design}")
    if size != die:
        problems.append(f"LEF size {size[0] / 1000} x {size[1] / 1000} um, DEF die {die[0] / 1000} x {die[1] / 1000} um")

    # Pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name}: in the LEF, not in the DEF")
    sides = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, _, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        if def_direction != lef_direction:
            problems.append(f"pin {name}: direction {lef_direction} in the LEF, {def_direction} in the DEF")
        def_edge, lef_edge = edges(def_shapes, die), edges(lef_shapes, size)
        if def_edge != lef_edge:
            problems.append(f"pin {name}: edge {lef_edge} in the LEF, {def_edge} in the DEF")
        for layer, rect in sorted(lef_shapes ^ def_shapes):
            where = "LEF" if (layer, rect) in lef_shapes else "DEF"
            problems.append(f"pin {name}: {layer} {tuple(value / 1000 for value in rect)} only in the {where}")
        sides.setdefault(lef_edge, 0)
        sides[lef_edge] += 1
    print(f"LEF {arguments.lef}: {len(lef_pins)} pins, DEF {arguments.def_file}: {len(def_pins)} pins; "
          "by edge " + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))

    # Obstructions
    judged = {layer for layer, kind in types.items() if kind in {"ROUTING", "CUT", "MASTERSLICE"}}
    for layer in OBSTRUCTED:
        if layer not in obstructions:
            problems.append(f"obstruction: none on {layer}")
        elif not covers(obstructions[layer], size):
            problems.append(f"obstruction: {layer} does not cover the die")
    for layer in sorted(obstructions):
        if layer not in types:
            problems.append(f"obstruction on {layer}, which the technology LEF does not define")
        elif layer in judged and layer not in OBSTRUCTED:
            problems.append(f"obstruction on {layer}, outside M1 to M7")
    others = sorted(layer for layer in obstructions if layer in types and layer not in judged)
    print(f"LEF obstructions on {', '.join(layer for layer in OBSTRUCTED if layer in obstructions)}"
          + (f"; implant layers {', '.join(others)} are not routing layers and are not judged" if others else ""))
    return def_pins


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, name):
        nonlocal position
        node = Group(kind, name)
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return node
            position += 1
            following = tokens[position]
            if following == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                node.attributes[word] = value
            elif following == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    node.groups.append(group(word, values[0] if values else ""))
                else:
                    if tokens[position] == ";":
                        position += 1
                    node.attributes[word] = values
            else:
                raise ValueError(f"unexpected {following!r} after {word!r}")
        raise ValueError("unclosed group")

    try:
        if tokens[0] != "library":
            raise ValueError("no library group")
        position = 1
        name = arguments()[0]
        if tokens[position] != "{":
            raise ValueError("no library body")
        position += 1
        return group("library", name)
    except (IndexError, ValueError) as error:
        fail(f"{path}: unread Liberty ({error})")


def numbers(text):
    return [float(value) for value in text.split(",")]


def table(group, templates):
    """Axes [(variable, values)] and rows of a delay or constraint table."""
    template = templates.get(group.name)
    if template is None:
        raise ValueError(f"unknown template {group.name}")
    axes = []
    for index in ("1", "2"):
        variable = template.attributes.get(f"variable_{index}")
        values = group.attributes.get(f"index_{index}") or template.attributes.get(f"index_{index}")
        if variable:
            axes.append((variable, numbers(values[0])))
    rows = [numbers(row) for row in group.attributes["values"]]
    return axes, rows


def interpolate(points, values, at):
    at = min(max(at, points[0]), points[-1])
    upper = next(index for index, point in enumerate(points) if point >= at)
    if upper == 0:
        return values[0]
    share = (at - points[upper - 1]) / (points[upper] - points[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def lookup(group, templates):
    """Table value at ideal edges and the hand-off sheet's output load."""
    axes, rows = table(group, templates)
    point = [SHEET_LOAD if variable == "total_output_net_capacitance" else 0.0 for variable, _ in axes]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], point[0])
    column = [interpolate(axes[1][1], row, point[1]) for row in rows]
    return interpolate(axes[0][1], column, point[0])


def arc_value(timings, kinds, templates):
    return max(lookup(group, templates) for timing in timings for group in timing.groups if group.kind in kinds)


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name] = pin
    return pins


def arcs_from_clock(pin):
    arcs = {}
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin", CLOCK) == CLOCK:
            arcs.setdefault(timing.attributes.get("timing_type", "combinational"), []).append(timing)
    return arcs


def check_liberty(path, ports, held, budgets, period, fit, problems):
    library = parse_liberty(path)
    templates = {group.name: group for group in library.groups if group.kind.endswith("_template")}
    unit = library.attributes.get("time_unit", "")
    load_unit = library.attributes.get("capacitive_load_unit", [])
    if unit != "1ps" or load_unit[:2] != ["1", "fF"]:
        problems.append(f"{path}: units {unit} and {load_unit}, this check reads 1ps and 1fF")
        return
    cells = library.children("cell")
    if len(cells) != 1:
        problems.append(f"{path}: {len(cells)} cells, one expected")
        return
    pins = liberty_pins(cells[0])
    clocks = sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true")
    if clocks != [CLOCK]:
        problems.append(f"{path}: clock pins {clocks or 'none'}, {CLOCK} expected")
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"{path}: port {name} has no pin")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"{path}: pin {name} is no port of the DEF")

    # Clock insertion
    # The budgets count from the mean clock arrival at the registers, which lies between the model's
    # min and max clock-tree paths. Inputs take the latest and outputs the earliest, the harder bound.
    insertion = {}
    if fit and CLOCK in pins:
        tree = arcs_from_clock(pins[CLOCK])
        try:
            insertion = {kind: arc_value(tree[f"{kind}_clock_tree_path"], {"cell_rise"}, templates)
                         for kind in ("min", "max")}
        except (KeyError, ValueError) as error:
            problems.append(f"{path}: {CLOCK} has no readable clock-tree path ({error})")

    worst = {}
    for name in sorted(set(ports) & set(pins)):
        if name == CLOCK:
            continue
        pin = pins[name]
        direction = pin.attributes.get("direction")
        if direction != ports[name]:
            problems.append(f"{path}: {name} is {direction} in Liberty, {ports[name]} in the DEF")
            continue
        arcs = arcs_from_clock(pin)
        if name in held:
            if arcs:
                problems.append(f"{path}: {name} is held by case analysis but has arcs {sorted(arcs)}")
            continue
        wanted = ["setup_rising", "hold_rising"] if direction == "input" else ["rising_edge"]
        missing = [kind for kind in wanted if kind not in arcs]
        if missing:
            problems.append(f"{path}: {name} has no {' or '.join(missing)} arc from {CLOCK}")
            continue
        if not insertion:
            continue
        budget = budgets.get((name, direction))
        if budget is None:
            problems.append(f"{path}: {name} has no {direction} budget in mode func")
            continue
        try:
            if direction == "input":
                value = arc_value(arcs["setup_rising"], {"rise_constraint", "fall_constraint"}, templates)
                total = value + insertion["max"] + budget
            else:
                value = arc_value(arcs["rising_edge"], {"cell_rise", "cell_fall"}, templates)
                total = value - insertion["min"] + budget
        except (KeyError, ValueError) as error:
            problems.append(f"{path}: {name}: unread table ({error})")
            continue
        kind = "setup" if direction == "input" else "clock-to-output"
        family = re.sub(r"\[\d+\]$", "[*]", name)
        if family not in worst or total > worst[family][0]:
            worst[family] = (total, kind, value, budget)
        if total > period:
            problems.append(f"{path}: {name} {kind} {value:.1f} ps with budget {budget:.1f} ps needs {total:.1f} ps, "
                         f"over {period:.0f} ps")

    held_text = f", {', '.join(sorted(held))} held by case analysis and without arcs" if held else ""
    print(f"Liberty {path}: clock {', '.join(clocks) or 'none'}, {len(pins)} pins{held_text}")
    if insertion:
        print(f"  clock-tree path {insertion['min']:.1f} to {insertion['max']:.1f} ps; "
              f"at ideal edges and {SHEET_LOAD:g} fF, each group's worst port needs (period {period:.0f} ps):")
        for family, (total, kind, value, budget) in sorted(worst.items(), key=lambda item: -item[1][0]):
            tree = f"+ {insertion['max']:5.1f}" if kind == "setup" else f"- {insertion['min']:5.1f}"
            print(f"    {family:12s} {kind:15s} {value:6.1f} {tree} + budget {budget:5.1f} = {total:6.1f} ps, "
                  f"{period - total:5.1f} ps spare")


# Budgets of the specification

def func_budgets(path, ports):
    limits = tomllib.loads(read_text(path))
    timing = limits.get("timing", {})
    periods = [clock["period_ns"] for clock in timing.get("clock", [])
               if CLOCK in clock.get("name", []) and "func" in clock.get("modes", [])]
    if len(periods) != 1:
        fail(f"{path}: no single period of {CLOCK} in mode func")
    budgets = {}
    for name, direction in ports.items():
        key = "input_ns" if direction == "input" else "output_ns"
        best = None
        for entry in timing.get("port", []):
            if "func" not in entry.get("modes", []) or key not in entry:
                continue
            for pattern in entry["name"]:
                if fnmatch.fnmatchcase(name, pattern):
                    rank = (pattern == name, len(pattern.replace("*", "")))
                    if best is None or rank > best[0]:
                        best = (rank, entry[key][1] * 1000)
        if best is not None:
            budgets[(name, direction)] = best[1]
    return periods[0] * 1000, budgets


def held_ports(path):
    held = set()
    for line in read_text(path).splitlines():
        if line.strip().startswith("set_case_analysis"):
            match = re.fullmatch(r"\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^}\]]+)\}?\]\s*", line)
            if not match:
                fail(f"{path}: unread line: {line.strip()}")
            held.update(match.group(1).split())
    return held


def run_checks(arguments):
    problems = []
    def_pins = check_abstract(arguments, problems)
    ports = {name: direction.lower() for name, (direction, use, _) in def_pins.items() if use == "SIGNAL"}
    period, budgets = func_budgets(arguments.limits, ports)
    held = held_ports(arguments.sdc)
    for path in arguments.liberty:
        check_liberty(path, ports, held, budgets, period, path == arguments.slow, problems)
    for line in problems:
        print(f"  miss: {line}")
    return problems


# Self-test on damaged copies

def block(text, start):
    """Span of the brace group that begins at start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    raise ValueError("unclosed group")


def damage(arguments, folder):
    folder.mkdir(parents=True, exist_ok=True)

    # LEF: in_data[0] one M4 track along the west edge, and an obstruction on M8
    text = read_text(arguments.lef)
    pin = re.search(r"PIN in_data\[0\]\n.*?END in_data\[0\]\n", text, re.S)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = pin.group(0).replace(rect.group(0), f"RECT  {x0:g} {y0 + 0.048:g} {x1:g} {y1 + 0.048:g} ;")
    text = text.replace(pin.group(0), moved).replace("  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT  0 0 10 10 ;\n", 1)
    lef = folder / Path(arguments.lef).name
    lef.write_text(text)

    # SS Liberty: no setup arc on in_valid, and scan_out[8] 500 ps later
    text = read_text(arguments.slow)
    begin, end = block(text, text.index('pin("in_valid")'))
    text = text[:begin] + text[begin:end].replace("setup_rising", "setup_falling") + text[end:]
    begin, end = block(text, text.index('pin("scan_out[8]")'))
    later = re.sub(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                   lambda match: match.group(1) + re.sub(r"-?\d+(?:\.\d+)?",
                                                         lambda number: f"{float(number.group(0)) + 500:g}",
                                                         match.group(2)) + match.group(3),
                   text[begin:end], flags=re.S)
    text = text[:begin] + later + text[end:]
    slow = folder / Path(arguments.slow).name
    slow.write_text(text)

    copy = argparse.Namespace(**vars(arguments))
    copy.lef = str(lef)
    copy.slow = str(slow)
    copy.liberty = [str(slow) if path == arguments.slow else path for path in arguments.liberty]
    return copy


def self_test(arguments):
    expected = ["pin in_data[0]: M4", "obstruction on M8", "in_valid has no setup_rising arc",
                "scan_out[8] clock-to-output"]
    print(f"Damaged copies in {arguments.self_test}")
    found = run_checks(damage(arguments, Path(arguments.self_test)))
    unseen = [text for text in expected if not any(text in line for line in found)]
    for text in unseen:
        print(f"  not caught: {text}")
    print(f"self-test: {len(found)} misses on the damaged copies, {len(expected) - len(unseen)} of {len(expected)} damages caught")
    return 0 if found and not unseen else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="hand-off LEF abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same database")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for layer types")
    parser.add_argument("--liberty", action="append", required=True, help="hand-off Liberty model")
    parser.add_argument("--slow", required=True, help="the SS model, whose arcs must fit the budgets")
    parser.add_argument("--limits", required=True, help="the specification's limits, for period and budgets")
    parser.add_argument("--sdc", required=True, help="SDC of mode func, for the ports that case analysis holds")
    parser.add_argument("--self-test", metavar="FOLDER", help="check damaged copies written here; pass only if caught")
    arguments = parser.parse_args()
    if arguments.slow not in arguments.liberty:
        fail("--slow must be one of the --liberty files")

    if arguments.self_test:
        result = self_test(arguments)
    else:
        result = 1 if run_checks(arguments) else 0
    print("PASS" if result == 0 else "FAIL")
    return result


if __name__ == "__main__":
    sys.exit(main())
