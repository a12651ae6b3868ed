"""Draws a uist_tmc DEF into a small PNG: routed metal M2 to M7 by colour, SRAMs outlined and named, cells faint,
port pins black."""

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy

BACKGROUND = (255, 255, 255)
CELL_COLOUR = (200, 200, 200)
INK = (20, 20, 20)
MARK_COLOUR = (230, 0, 180)
# Colours of the groups that --mark-master and then --mark-name pick out, in the order given
MASTER_MARK_COLOURS = ((230, 0, 180), (0, 150, 60), (240, 140, 0), (0, 190, 220))
# Routing layers from the bottom up, each drawn over the ones below it
METAL_COLOURS = {
    "M2": (31, 119, 180),
    "M3": (44, 160, 44),
    "M4": (214, 39, 40),
    "M5": (148, 103, 189),
    "M6": (255, 127, 14),
    "M7": (23, 190, 207),
}
# A pixel whose area is this much metal shows the layer at full opacity; one third is about two thirds of the tracks.
METAL_FULL_AREA = 0.6
METAL_OPACITY = 0.7
CELL_OPACITY = 0.5
# Fill, decap and tap cells carry no logic and would grey the whole core.
NO_LOGIC_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
LEGEND_HEIGHT_PX = 34
# Colours of the --mark-net groups in the order given, and of the spares in use
NET_MARK_COLOURS = ((255, 215, 0), (0, 230, 120), (255, 255, 255))
USED_SPARE_COLOUR = (0, 70, 255)
SPARE_PREFIX = "spare_"
SPARE_CLUSTER = re.compile(r"(spare_c\d+)_")
# A marked wire is drawn at least this wide so that a single track shows in the die view
WIRE_MIN_PX = 1.5
# The zoomed panel under the legend is between these shares of the width tall and shows the marks with a margin
ZOOM_HEIGHT_SHARES = (0.3, 0.8)
ZOOM_MARGIN_UM = 3.0


def macro_sizes(lef):
    sizes = {}
    with open(lef) as handle:
        text = handle.read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def layer_widths(tech_lef):
    with open(tech_lef) as handle:
        text = handle.read()
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
        if width:
            widths[match.group(1)] = float(width.group(1))
    return widths


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_routes(nets, scale, widths):
    """Wire boxes of the NETS section by layer, in um. Vias and RECT patches are too small to show, and the supply
    grid of SPECIALNETS is left out so that the signal routes show."""
    boxes = {layer: [] for layer in METAL_COLOURS}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for line in nets.splitlines():
        route = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?(\(.*)", line)
        if not route or route.group(1) not in boxes or "RECT" in route.group(2):
            continue
        half = widths[route.group(1)] / 2
        previous = None
        for x_text, y_text in point.findall(route.group(2)):
            x = previous[0] if x_text == "*" else int(x_text) / scale
            y = previous[1] if y_text == "*" else int(y_text) / scale
            if previous is not None and (x, y) != previous:
                boxes[route.group(1)].append((min(x, previous[0]) - half, min(y, previous[1]) - half,
                                              max(x, previous[0]) + half, max(y, previous[1]) + half))
            previous = (x, y)
    return boxes


def net_statements(nets):
    """Name without the DEF's escapes, (instance, pin) members, USE and text of every net of the NETS section."""
    statements = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.S | re.M):
        body = match.group(2)
        head = re.split(r"\s\+\s", body + " ", maxsplit=1)[0]
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        members = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        statements.append((match.group(1).replace("\\", ""), members, use.group(1) if use else "", body))
    return statements


# Output pins of the kit's cells and of the SRAM; every other pin of a cell is an input
OUTPUT_PINS = re.compile(r"^(Y|Q|QN|SN|CON|GCLK|H|L|rd_out\[\d+\])$")
# The fan-in of a marked pin stops at registers, clock gates and tie cells, and at whatever is not a kit cell
CONE_STOPS = ("SDF", "DFF", "ICG", "TIE")


def exclusive_cone(statements, masters, ends):
    """Logic cells that exist only to feed the pins ends, (instance, pin) pairs: the fan-in of those pins back to
    registers, macros, tie cells and ports, less every cell whose output also reaches anything else."""
    drivers = {}
    loads = {}
    inputs = {}
    for _, members, use, _ in statements:
        if use in ("POWER", "GROUND", "CLOCK"):
            continue
        driver = [member for member in members if member[0] != "PIN" and OUTPUT_PINS.match(member[1])]
        others = [member for member in members if member not in driver]
        for instance, pin in others:
            if driver:
                drivers[(instance, pin)] = driver[0][0]
        for instance, _ in driver:
            loads[instance] = others
        for instance, pin in others:
            inputs.setdefault(instance, []).append((instance, pin))
    cone = set()
    queue = [end for end in ends if end in drivers]
    while queue:
        driver = drivers.get(queue.pop())
        master = masters.get(driver, "")
        if driver in cone or master.startswith(CONE_STOPS) or not re.search(r"_ASAP7_75t_(L|R|SL)$", master):
            continue
        cone.add(driver)
        queue.extend(inputs.get(driver, []))
    ends = set(ends)
    changed = True
    while changed:
        changed = False
        for cell in sorted(cone):
            if any(load not in ends and load[0] not in cone for load in loads.get(cell, [])):
                cone.discard(cell)
                changed = True
    return cone


def wire_paths(text, scale):
    """Centre lines of one net's routed wire on every metal layer as (layer, points) in um; a via alone is one point."""
    paths = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for line in text.splitlines():
        route = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?(\(.*)", line)
        if not route or "RECT" in route.group(2):
            continue
        points = []
        for x_text, y_text in point.findall(route.group(2)):
            x = points[-1][0] if x_text == "*" else int(x_text) / scale
            y = points[-1][1] if y_text == "*" else int(y_text) / scale
            points.append((x, y))
        if points:
            paths.append((route.group(1), points))
    return paths


def wire_boxes(paths, widths, pitch):
    boxes = []
    for layer, points in paths:
        half = max(widths.get(layer, 0.0), WIRE_MIN_PX * pitch) / 2
        if len(points) == 1:
            x, y = points[0]
            boxes.append((x - half, y - half, x + half, y + half))
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            boxes.append((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
    return boxes


def wire_length(paths):
    return sum(abs(xb - xa) + abs(yb - ya) for _, points in paths for (xa, ya), (xb, yb) in zip(points, points[1:]))


def spares_in_use(statements):
    """spare_* cells with a pin on a net that is neither their cluster's tie net (spare_cNN_lo) nor a clock net."""
    used = set()
    for name, members, use, _ in statements:
        if use == "CLOCK":
            continue
        for instance, pin in members:
            cluster = SPARE_CLUSTER.match(instance)
            if instance.startswith(SPARE_PREFIX) and not (cluster and name == f"{cluster.group(1)}_lo"):
                used.add(instance)
    return used


def zoom_window(boxes, die, width):
    """A window around the boxes, with a margin, widened to the zoomed panel's shape and kept inside the die."""
    x0 = min(box[0] for box in boxes) - ZOOM_MARGIN_UM
    y0 = min(box[1] for box in boxes) - ZOOM_MARGIN_UM
    x1 = max(box[2] for box in boxes) + ZOOM_MARGIN_UM
    y1 = max(box[3] for box in boxes) + ZOOM_MARGIN_UM
    share = min(max((y1 - y0) / (x1 - x0), ZOOM_HEIGHT_SHARES[0]), ZOOM_HEIGHT_SHARES[1])
    pitch = max((x1 - x0) / width, (y1 - y0) / (share * width))
    span_x, span_y = width * pitch, round(share * width) * pitch
    window = []
    for low, high, die_low, die_high, span in ((x0, x1, die[0], die[2], span_x), (y0, y1, die[1], die[3], span_y)):
        start = (low + high - span) / 2
        if span <= die_high - die_low:
            start = min(max(start, die_low), die_high - span)
        window.append((start, start + span))
    return window[0][0], window[1][0], window[0][1], window[1][1]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components_section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    pins_section = section(text, "PINS")
    if not (units and die and components_section and pins_section):
        sys.exit(f"{path} lacks UNITS, DIEAREA, COMPONENTS or PINS")
    scale = float(units.group(1))
    components = []
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, components_section.group(2)):
        components.append((match.group(1), match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                           match.group(5)))
    if len(components) != int(components_section.group(1)):
        sys.exit(f"{path} declares {components_section.group(1)} components, {len(components)} placed ones read")
    pins = []
    for entry in pins_section.split(";\n"):
        if re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if placed:
            pins.append((int(placed.group(1)) / scale, int(placed.group(2)) / scale))
    return scale, [int(value) / scale for value in die.groups()], components, pins, section(text, "NETS") or ""


class Canvas:
    """An RGB picture of a window of the layout, with exact area coverage of each drawn region."""

    def __init__(self, window, width, extra_rows):
        self.x0, self.y0, x1, y1 = window
        self.pitch = (x1 - self.x0) / width
        self.width = width
        self.height = int(round((y1 - self.y0) / self.pitch))
        self.pixels = numpy.empty((self.height + extra_rows, width, 3), dtype=float)
        self.pixels[:] = BACKGROUND
        self.dbu = 0.001

    def coverage(self, region, x0=None, y0=None, columns=None, rows=None):
        x0 = self.x0 if x0 is None else x0
        y0 = self.y0 if y0 is None else y0
        columns = self.width if columns is None else columns
        rows = self.height if rows is None else rows
        step = int(round(self.pitch / self.dbu))
        origin = kdb.Point(int(round(x0 / self.dbu)), int(round(y0 / self.dbu)))
        areas = numpy.array(region.rasterize(origin, kdb.Vector(step, step), kdb.Vector(step, step), columns, rows))
        # Rasterized rows run upwards; picture rows run downwards.
        return areas[::-1] / float(step * step)

    def paint(self, share, colour, opacity=1.0, top=0):
        alpha = numpy.clip(share, 0.0, 1.0)[..., None] * opacity
        rows, columns = share.shape
        target = self.pixels[top:top + rows, :columns]
        target[:] = target * (1 - alpha) + numpy.array(colour, dtype=float) * alpha

    def region(self, boxes):
        region = kdb.Region()
        for x0, y0, x1, y1 in boxes:
            region.insert(kdb.DBox(x0, y0, x1, y1).to_itype(self.dbu))
        return region.merged()

    def outline(self, box, pixels=1.0):
        """The frame of a box (x0, y0, x1, y1), this many pixels wide."""
        inner = kdb.DBox(*box).to_itype(self.dbu)
        return kdb.Region(inner) - kdb.Region(inner.enlarged(-int(round(pixels * self.pitch / self.dbu))))

    def text(self, string, x, y, height):
        generator = kdb.TextGenerator.default_generator()
        glyphs = generator.text(string, self.dbu, height / generator.dheight())
        bbox = glyphs.bbox()
        # Centred on (x, y)
        shift = kdb.Vector(int(round(x / self.dbu)) - bbox.center().x, int(round(y / self.dbu)) - bbox.center().y)
        return glyphs.moved(shift)

    def png(self, path):
        # An indexed PNG of at most 256 colours stays small; colours are rounded in coarser steps until they fit.
        for step in (8, 12, 16, 24, 32, 48, 64):
            data = (numpy.round(self.pixels / step) * step).clip(0, 255).astype(numpy.uint32)
            keys = (data[..., 0] << 16) | (data[..., 1] << 8) | data[..., 2]
            colours, indices = numpy.unique(keys, return_inverse=True)
            if len(colours) <= 256:
                break
        else:
            sys.exit(f"{len(colours)} colours left in the picture, 256 at most")
        indices = indices.reshape(keys.shape).astype(numpy.uint8)
        palette = numpy.stack([(colours >> 16) & 255, (colours >> 8) & 255, colours & 255], axis=1).astype(numpy.uint8)
        rows = b"".join(b"\x00" + row.tobytes() for row in indices)

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

        header = struct.pack(">IIBBBBB", indices.shape[1], indices.shape[0], 8, 3, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette.tobytes())
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
        return step


def draw_ink(canvas, srams, pins, die):
    """SRAM outlines and names, port pins and the die's edge."""
    outline_um = 2 * canvas.pitch
    marks = kdb.Region()
    for name, (x0, y0, x1, y1) in srams:
        box = kdb.DBox(x0, y0, x1, y1).to_itype(canvas.dbu)
        marks += kdb.Region(box) - kdb.Region(box.enlarged(-int(round(outline_um / canvas.dbu))))
        label = re.search(r"([ab][01][01])$", name)
        marks += canvas.text(label.group(1) if label else name, (x0 + x1) / 2, (y0 + y1) / 2, 14 * canvas.pitch)
    # Pins are drawn larger than they are, so that they show at this scale.
    pin_um = 1.5 * canvas.pitch
    for x, y in pins:
        marks.insert(kdb.DBox(x - pin_um, y - pin_um, x + pin_um, y + pin_um).to_itype(canvas.dbu))
    die_box = kdb.DBox(*die).to_itype(canvas.dbu)
    marks += kdb.Region(die_box) - kdb.Region(die_box.enlarged(-int(round(canvas.pitch / canvas.dbu))))
    canvas.paint(canvas.coverage(marks.merged()), INK)


def draw_legend(canvas, entries, row, fit=False):
    """One legend row under the die, row 0 first, of (label, colour, opacity) or (label, colour, opacity, edged).
    An entry without a colour is an empty frame, and an edged swatch gets the dark edge of its marks. With fit, a
    label too long for its slot is drawn smaller."""
    legend_y0 = canvas.y0 - (row + 1) * LEGEND_HEIGHT_PX * canvas.pitch
    slot = canvas.width * canvas.pitch / len(entries)
    swatch = 12 * canvas.pitch
    centre_y = legend_y0 + LEGEND_HEIGHT_PX * canvas.pitch / 2
    for index, (label, colour, opacity, *edged) in enumerate(entries):
        left = canvas.x0 + index * slot + 4 * canvas.pitch
        box_um = (left, centre_y - swatch / 2, left + swatch, centre_y + swatch / 2)
        box = kdb.Region(kdb.DBox(*box_um).to_itype(canvas.dbu))
        height = min(11, 88 / len(entries)) * canvas.pitch
        text = canvas.text(label, 0, centre_y, height)
        room = slot - swatch - 12 * canvas.pitch
        if fit and text.bbox().width() * canvas.dbu > room:
            text = canvas.text(label, 0, centre_y, height * room / (text.bbox().width() * canvas.dbu))
        text.move(int(round((left + swatch + 4 * canvas.pitch) / canvas.dbu)) - text.bbox().left, 0)
        layers = [] if colour is None else [(box, colour, opacity)]
        if any(edged) or colour is None:
            layers.append((canvas.outline(box_um), INK, 1.0))
        for region, ink, alpha in layers + [(text, INK, 1.0)]:
            share = canvas.coverage(region, y0=legend_y0, rows=LEGEND_HEIGHT_PX)
            canvas.paint(share, ink, alpha, top=canvas.height + row * LEGEND_HEIGHT_PX)


def draw_edged(canvas, boxes, colour):
    """Boxes in a colour over a one-pixel dark edge, so that they stand out on metal of any colour."""
    region = canvas.region(boxes)
    canvas.paint(canvas.coverage(region.sized(int(round(canvas.pitch / canvas.dbu)))), INK)
    canvas.paint(canvas.coverage(region), colour)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--sram-master", default="fakeram7_256x32", help="master of the eight table macros")
    parser.add_argument("--mark", help="start of the names of cells to draw as large marks, such as an ECO's")
    parser.add_argument("--mark-label", default="marked cells")
    parser.add_argument("--mark-master", action="append", default=[], metavar="PATTERN=LABEL",
                        help="mark the logic cells whose master matches the regular expression, such as a Vt flavour")
    parser.add_argument("--mark-name", action="append", default=[], metavar="PATTERN=LABEL",
                        help="mark the logic cells whose instance name, without the DEF's escapes, matches the "
                             "regular expression")
    parser.add_argument("--mark-net", action="append", default=[], metavar="PATTERN=LABEL",
                        help="draw the routed wire of the nets whose name, without the DEF's escapes, matches the "
                             "regular expression")
    parser.add_argument("--mark-cone", action="append", default=[], metavar="PATTERN/PIN=LABEL",
                        help="mark the logic cells that only feed the pin PIN of the instances whose name, without the "
                             "DEF's escapes, matches PATTERN: their fan-in back to registers, macros and ports")
    parser.add_argument("--mark-resized", metavar="DEF=LABEL",
                        help="mark the logic cells whose master differs from the one they have in DEF, an earlier "
                             "stage's layout of the same netlist, and the cells that DEF lacks")
    parser.add_argument("--mark-used-spares", nargs="?", const="used spares", metavar="LABEL",
                        help=f"draw the {SPARE_PREFIX}* cells that have a pin on a net other than their tie net "
                             "(spare_cNN_lo) and the clock in a colour of their own, with this label")
    parser.add_argument("--zoom", metavar="X0,Y0,X1,Y1",
                        help="window in um of the zoomed panel; by default the marked wire and spares in use")
    args = parser.parse_args()
    master_marks = []
    for entry in args.mark_master:
        pattern, separator, label = entry.partition("=")
        if not separator or not pattern or not label:
            sys.exit(f"--mark-master takes PATTERN=LABEL, not {entry}")
        master_marks.append((re.compile(pattern), label, []))
    # A name pattern may hold an equals sign, a label does not
    name_marks = []
    for entry in args.mark_name:
        pattern, separator, label = entry.rpartition("=")
        if not separator or not pattern or not label:
            sys.exit(f"--mark-name takes PATTERN=LABEL, not {entry}")
        name_marks.append((re.compile(pattern), label, []))
    cone_marks = []
    for entry in args.mark_cone:
        target, separator, label = entry.rpartition("=")
        pattern, slash, pin = target.rpartition("/")
        if not separator or not slash or not pattern or not pin or not label:
            sys.exit(f"--mark-cone takes PATTERN/PIN=LABEL, not {entry}")
        cone_marks.append((re.compile(pattern), pin, label))
    resized_mark = None
    if args.mark_resized:
        earlier, separator, label = args.mark_resized.rpartition("=")
        if not separator or not earlier or not label:
            sys.exit(f"--mark-resized takes DEF=LABEL, not {args.mark_resized}")
        if not os.path.isfile(earlier):
            sys.exit(f"missing DEF {earlier}")
        resized_mark = (earlier, label)
    if len(master_marks) + len(name_marks) + len(cone_marks) + bool(resized_mark) > len(MASTER_MARK_COLOURS):
        sys.exit(f"at most {len(MASTER_MARK_COLOURS)} --mark-master and --mark-name groups")
    net_marks = []
    for entry in args.mark_net:
        pattern, separator, label = entry.rpartition("=")
        if not separator or not pattern or not label:
            sys.exit(f"--mark-net takes PATTERN=LABEL, not {entry}")
        net_marks.append((re.compile(pattern), label, []))
    if len(net_marks) > len(NET_MARK_COLOURS):
        sys.exit(f"at most {len(NET_MARK_COLOURS)} --mark-net groups")
    zoom_box = None
    if args.zoom:
        try:
            zoom_box = tuple(float(value) for value in args.zoom.split(","))
        except ValueError:
            zoom_box = ()
        if len(zoom_box) != 4 or zoom_box[0] >= zoom_box[2] or zoom_box[1] >= zoom_box[3]:
            sys.exit(f"--zoom takes X0,Y0,X1,Y1 in um with X0 < X1 and Y0 < Y1, not {args.zoom}")

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{args.sram_master}.lef")]
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"missing LEF {lef}")

    sizes = {}
    for lef in lefs[1:]:
        sizes.update(macro_sizes(lef))
    widths = layer_widths(lefs[0])
    missing = [layer for layer in METAL_COLOURS if layer not in widths]
    if missing:
        sys.exit(f"no WIDTH for {' '.join(missing)} in {lefs[0]}")
    scale, die, components, pins, nets = read_def(args.def_file)

    # Cells of the marked fan-in cones, each a name group of its own
    if cone_marks:
        statements = net_statements(nets)
        masters = {name.replace("\\", ""): master for name, master, _, _, _ in components}
        for pattern, pin, label in cone_marks:
            ends = [(name, pin) for name in masters if pattern.search(name)]
            if not ends:
                sys.exit(f"no instance name matches {pattern.pattern} in {args.def_file}")
            cone = exclusive_cone(statements, masters, ends)
            if not cone:
                sys.exit(f"no logic cell feeds only {pattern.pattern}/{pin} in {args.def_file}")
            name_marks.append((re.compile("^(" + "|".join(re.escape(name) for name in sorted(cone)) + ")$"), label, []))

    # Cells resized or added since an earlier stage, a name group of their own
    if resized_mark:
        earlier_masters = {name: master for name, master, _, _, _ in read_def(resized_mark[0])[2]}
        changed = sorted(name.replace("\\", "") for name, master, _, _, _ in components
                         if not master.startswith(NO_LOGIC_PREFIXES) and earlier_masters.get(name) != master)
        if not changed:
            sys.exit(f"no logic cell of {args.def_file} differs from {resized_mark[0]}")
        print(f"{len(changed)} cells resized or added since {resized_mark[0]}")
        name_marks.append((re.compile("^(" + "|".join(re.escape(name) for name in changed) + ")$"), resized_mark[1], []))

    # Marked nets and spares in use, from the nets' connections
    used = set()
    if net_marks or args.mark_used_spares:
        statements = net_statements(nets)
        for name, _, _, text in statements:
            for pattern, label, paths in net_marks:
                if pattern.search(name):
                    paths.append(wire_paths(text, scale))
        for pattern, label, paths in net_marks:
            if not paths:
                sys.exit(f"no net name matches {pattern.pattern} in {args.def_file}")
        if args.mark_used_spares:
            used = spares_in_use(statements)
            if not used:
                sys.exit(f"no {SPARE_PREFIX}* cell in use in {args.def_file}")

    # Cell and SRAM boxes
    cells = []
    srams = []
    marked = []
    named = [[] for _ in master_marks + name_marks]
    marked_boxes = []
    used_boxes = []
    for name, master, x, y, orientation in components:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if args.mark and name.startswith(args.mark):
            marked.append((x + width / 2, y + height / 2))
            marked_boxes.append((x, y, x + width, y + height))
        if master == args.sram_master:
            srams.append((name, (x, y, x + width, y + height)))
        elif not master.startswith(NO_LOGIC_PREFIXES):
            cells.append((x, y, x + width, y + height))
            for (pattern, label, group), boxes in zip(master_marks, named):
                if pattern.search(master):
                    group.append((x + width / 2, y + height / 2))
                    boxes.append((x, y, x + width, y + height))
            plain = name.replace("\\", "")
            if plain in used:
                used_boxes.append((plain, (x, y, x + width, y + height)))
                continue
            for (pattern, label, group), boxes in zip(name_marks, named[len(master_marks):]):
                if pattern.search(plain):
                    group.append((x + width / 2, y + height / 2))
                    boxes.append((x, y, x + width, y + height))
    if len(srams) != 8:
        sys.exit(f"{len(srams)} SRAMs found in {args.def_file}, 8 expected")
    if args.mark and not marked:
        sys.exit(f"no cell named {args.mark}* in {args.def_file}")
    for pattern, label, group in name_marks:
        if not group:
            sys.exit(f"no logic cell name matches {pattern.pattern} in {args.def_file}")

    extra = bool(net_marks or used or zoom_box)
    # More than two groups of marks take a legend row of their own
    mark_row = not extra and (bool(args.mark) + len(master_marks) + len(name_marks)) > 2
    canvas = Canvas(die, args.width, LEGEND_HEIGHT_PX * (2 if extra or mark_row else 1))
    canvas.paint(canvas.coverage(canvas.region(cells)), CELL_COLOUR, CELL_OPACITY)

    # Routed metal, the lowest layer first
    routes = read_routes(nets, scale, widths)
    for layer, colour in METAL_COLOURS.items():
        if routes[layer]:
            share = canvas.coverage(canvas.region(routes[layer])) / METAL_FULL_AREA
            canvas.paint(share, colour, METAL_OPACITY)

    # SRAM outlines and names, pins and the die's edge
    draw_ink(canvas, srams, pins, die)

    # Marked cells, drawn larger than they are
    if marked:
        mark_um = 2 * canvas.pitch
        region = canvas.region([(x - mark_um, y - mark_um, x + mark_um, y + mark_um) for x, y in marked])
        canvas.paint(canvas.coverage(region), MARK_COLOUR)
    for (pattern, label, group), colour in zip(master_marks + name_marks, MASTER_MARK_COLOURS):
        mark_um = 2 * canvas.pitch
        region = canvas.region([(x - mark_um, y - mark_um, x + mark_um, y + mark_um) for x, y in group])
        canvas.paint(canvas.coverage(region), colour)

    # Marked wire, then the spares in use over it
    for (pattern, label, paths), colour in zip(net_marks, NET_MARK_COLOURS):
        draw_edged(canvas, wire_boxes([path for net in paths for path in net], widths, canvas.pitch), colour)
    if used_boxes:
        mark_um = 2 * canvas.pitch
        centres = [((x0 + x1) / 2, (y0 + y1) / 2) for _, (x0, y0, x1, y1) in used_boxes]
        draw_edged(canvas, [(x - mark_um, y - mark_um, x + mark_um, y + mark_um) for x, y in centres], USED_SPARE_COLOUR)

    # Legend under the die, with the marks in a second row when there is one
    entries = [(layer, colour, METAL_OPACITY) for layer, colour in METAL_COLOURS.items()]
    entries += [("cells", CELL_COLOUR, CELL_OPACITY), ("pins, SRAMs", INK, 1.0)]
    marks = []
    if marked:
        marks.append((args.mark_label, MARK_COLOUR, 1.0))
    for (pattern, label, group), colour in zip(master_marks + name_marks, MASTER_MARK_COLOURS):
        marks.append((f"{label} ({len(group)})", colour, 1.0))
    draw_legend(canvas, entries + ([] if extra or mark_row else marks), 0)
    if mark_row:
        draw_legend(canvas, marks, 1, fit=True)

    # Zoomed panel of the marks under the legend, its window framed in the die view
    summary = ""
    if extra:
        wire = [path for _, _, paths in net_marks for net in paths for path in net]
        if zoom_box is None:
            shown = wire_boxes(wire, widths, 0.0) + [box for _, box in used_boxes]
            if not shown:
                sys.exit(f"the marked nets have no routed wire in {args.def_file}; give --zoom")
            zoom_box = zoom_window(shown, die, args.width)
        zoom = Canvas(zoom_box, args.width, 0)
        inside = [box for box in cells if box[2] > zoom_box[0] and box[0] < zoom_box[2]
                  and box[3] > zoom_box[1] and box[1] < zoom_box[3]]
        zoom.paint(zoom.coverage(zoom.region(inside)), CELL_COLOUR, CELL_OPACITY)
        # The other wire is left out because at this scale its tracks hide the marks and double the picture's size.
        draw_ink(zoom, srams, pins, die)
        if marked_boxes:
            zoom.paint(zoom.coverage(zoom.region(marked_boxes)), MARK_COLOUR)
        for boxes, colour in zip(named, MASTER_MARK_COLOURS):
            zoom.paint(zoom.coverage(zoom.region(boxes)), colour)
        for (pattern, label, paths), colour in zip(net_marks, NET_MARK_COLOURS):
            draw_edged(zoom, wire_boxes([path for net in paths for path in net], widths, zoom.pitch), colour)
        if used_boxes:
            draw_edged(zoom, [box for _, box in used_boxes], USED_SPARE_COLOUR)
        # Names of the clusters in use, above their row on a clear patch
        labels = kdb.Region()
        patches = kdb.Region()
        for cluster in sorted({SPARE_CLUSTER.match(name).group(1) for name, _ in used_boxes if SPARE_CLUSTER.match(name)}):
            row = [box for name, box in used_boxes if name.startswith(cluster + "_")]
            x = (min(box[0] for box in row) + max(box[2] for box in row)) / 2
            y = max(box[3] for box in row) + 10 * zoom.pitch
            text = zoom.text(cluster, x, y, 11 * zoom.pitch)
            labels += text
            patches.insert(text.bbox().enlarged(int(round(2 * zoom.pitch / zoom.dbu))))
        zoom.paint(zoom.coverage(patches), BACKGROUND)
        zoom.paint(zoom.coverage(labels + zoom.outline(zoom_box)), INK)
        canvas.paint(canvas.coverage(canvas.outline(zoom_box, 1.5)), INK)

        entries = list(marks)
        if used_boxes:
            entries.append((f"{args.mark_used_spares} ({len(used_boxes)})", USED_SPARE_COLOUR, 1.0, True))
        for (pattern, label, paths), colour in zip(net_marks, NET_MARK_COLOURS):
            length = wire_length([path for net in paths for path in net])
            nets = f"{len(paths)} net" + ("s" if len(paths) != 1 else "")
            entries.append((f"{label} ({nets}, {length:.0f} um)", colour, 1.0, True))
        entries.append(("zoomed below", None, 1.0))
        draw_legend(canvas, entries, 1, fit=True)
        canvas.pixels = numpy.concatenate([canvas.pixels, zoom.pixels])
        summary = (f"; marked nets {sum(len(paths) for _, _, paths in net_marks)}, spares in use {len(used_boxes)}, "
                   f"zoom x {zoom_box[0]:.1f} to {zoom_box[2]:.1f} um, y {zoom_box[1]:.1f} to {zoom_box[3]:.1f} um")

    step = canvas.png(args.png_file)
    counts = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in routes.items())
    print(f"wrote {args.png_file} ({os.path.getsize(args.png_file)} bytes, {args.width} px wide, colour step {step}): "
          f"cells {len(cells)}, SRAMs {len(srams)}, pins {len(pins)}, wires {counts}{summary}")


if __name__ == "__main__":
    main()
