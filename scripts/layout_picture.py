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

SRAM_MASTER = "fakeram7_256x32"
BACKGROUND = (255, 255, 255)
CELL_COLOUR = (200, 200, 200)
INK = (20, 20, 20)
MARK_COLOUR = (230, 0, 180)
# Colours of the groups that --mark-master and then --mark-name pick out, in the order given
MASTER_MARK_COLOURS = ((230, 0, 180), (0, 150, 60), (240, 140, 0))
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", help="start of the names of cells to draw as large marks, such as an ECO's")
    parser.add_argument("--mark-label", default="marked cells")
    parser.add_argument("--mark-master", action="append", default=[], metavar="PATTERN=LABEL",
                        help="mark the logic cells whose master matches the regular expression, such as a Vt flavour")
    parser.add_argument("--mark-name", action="append", default=[], metavar="PATTERN=LABEL",
                        help="mark the logic cells whose instance name, without the DEF's escapes, matches the "
                             "regular expression")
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
    if len(master_marks) + len(name_marks) > len(MASTER_MARK_COLOURS):
        sys.exit(f"at most {len(MASTER_MARK_COLOURS)} --mark-master and --mark-name groups")

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs += [os.path.join(lef_dir, f"{SRAM_MASTER}.lef")]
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

    # Cell and SRAM boxes
    cells = []
    srams = []
    marked = []
    for name, master, x, y, orientation in components:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if args.mark and name.startswith(args.mark):
            marked.append((x + width / 2, y + height / 2))
        if master == SRAM_MASTER:
            srams.append((name, (x, y, x + width, y + height)))
        elif not master.startswith(NO_LOGIC_PREFIXES):
            cells.append((x, y, x + width, y + height))
            for pattern, label, group in master_marks:
                if pattern.search(master):
                    group.append((x + width / 2, y + height / 2))
            for pattern, label, group in name_marks:
                if pattern.search(name.replace("\\", "")):
                    group.append((x + width / 2, y + height / 2))
    if len(srams) != 8:
        sys.exit(f"{len(srams)} SRAMs found in {args.def_file}, 8 expected")
    if args.mark and not marked:
        sys.exit(f"no cell named {args.mark}* in {args.def_file}")
    for pattern, label, group in name_marks:
        if not group:
            sys.exit(f"no logic cell name matches {pattern.pattern} in {args.def_file}")

    canvas = Canvas(die, args.width, LEGEND_HEIGHT_PX)
    canvas.paint(canvas.coverage(canvas.region(cells)), CELL_COLOUR, CELL_OPACITY)

    # Routed metal, the lowest layer first
    routes = read_routes(nets, scale, widths)
    for layer, colour in METAL_COLOURS.items():
        if routes[layer]:
            share = canvas.coverage(canvas.region(routes[layer])) / METAL_FULL_AREA
            canvas.paint(share, colour, METAL_OPACITY)

    # SRAM outlines and names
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

    # Marked cells, drawn larger than they are
    if marked:
        mark_um = 2 * canvas.pitch
        region = canvas.region([(x - mark_um, y - mark_um, x + mark_um, y + mark_um) for x, y in marked])
        canvas.paint(canvas.coverage(region), MARK_COLOUR)
    for (pattern, label, group), colour in zip(master_marks + name_marks, MASTER_MARK_COLOURS):
        mark_um = 2 * canvas.pitch
        region = canvas.region([(x - mark_um, y - mark_um, x + mark_um, y + mark_um) for x, y in group])
        canvas.paint(canvas.coverage(region), colour)

    # Legend under the die
    legend_y0 = die[1] - LEGEND_HEIGHT_PX * canvas.pitch
    entries = [(layer, colour, METAL_OPACITY) for layer, colour in METAL_COLOURS.items()]
    entries += [("cells", CELL_COLOUR, CELL_OPACITY), ("pins, SRAMs", INK, 1.0)]
    if marked:
        entries.append((args.mark_label, MARK_COLOUR, 1.0))
    for (pattern, label, group), colour in zip(master_marks + name_marks, MASTER_MARK_COLOURS):
        entries.append((f"{label} ({len(group)})", colour, 1.0))
    slot = args.width * canvas.pitch / len(entries)
    swatch = 12 * canvas.pitch
    centre_y = legend_y0 + LEGEND_HEIGHT_PX * canvas.pitch / 2
    for index, (label, colour, opacity) in enumerate(entries):
        left = die[0] + index * slot + 4 * canvas.pitch
        box = kdb.Region(kdb.DBox(left, centre_y - swatch / 2, left + swatch, centre_y + swatch / 2).to_itype(canvas.dbu))
        text = canvas.text(label, 0, centre_y, min(11, 88 / len(entries)) * canvas.pitch)
        text.move(int(round((left + swatch + 4 * canvas.pitch) / canvas.dbu)) - text.bbox().left, 0)
        for region, ink, alpha in ((box, colour, opacity), (text, INK, 1.0)):
            share = canvas.coverage(region, y0=legend_y0, rows=LEGEND_HEIGHT_PX)
            canvas.paint(share, ink, alpha, top=canvas.height)

    step = canvas.png(args.png_file)
    counts = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in routes.items())
    print(f"wrote {args.png_file} ({os.path.getsize(args.png_file)} bytes, {args.width} px wide, colour step {step}): "
          f"cells {len(cells)}, SRAMs {len(srams)}, pins {len(pins)}, wires {counts}")


if __name__ == "__main__":
    main()
