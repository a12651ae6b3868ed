"""Draws a placed uist_tmc DEF into a small PNG with KLayout, no display:
logic cells grey, scan flops blue, taps green, SRAMs dark, port pins red."""

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

SRAM_MASTER = "fakeram7_256x32"

# Drawing layers: name, fill colour, frame colour, hollow
STYLES = [
    ("die", 0xffffff, 0x000000, True),
    ("logic", 0xb4b4b4, 0xb4b4b4, False),
    ("flops", 0x3a64c8, 0x3a64c8, False),
    ("taps", 0x40a040, 0x40a040, False),
    ("srams", 0x505050, 0x202020, False),
    ("pins", 0xe02020, 0xe02020, False),
]


def kind_of(master):
    if master == SRAM_MASTER:
        return "srams"
    if master.startswith("SDF") or master.startswith("DFF"):
        return "flops"
    if master.startswith("TAPCELL"):
        return "taps"
    return "logic"


def macro_sizes(lef):
    sizes = {}
    with open(lef) as handle:
        text = handle.read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    pins_section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section and pins_section):
        sys.exit(f"{path} lacks UNITS, DIEAREA, COMPONENTS or PINS")
    scale = float(units.group(1))
    components = []
    for match in re.finditer(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(2)):
        components.append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4)))
    if len(components) != int(section.group(1)):
        sys.exit(f"{path} declares {section.group(1)} components, {len(components)} placed ones read")
    pins = []
    for entry in pins_section.group(1).split(";\n"):
        if re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if placed:
            pins.append((int(placed.group(1)) / scale, int(placed.group(2)) / scale))
    return [int(value) / scale for value in die.groups()], components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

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
    die, components, pins = read_def(args.def_file)

    # Picture layout: one box per instance on the layer of its kind
    picture = kdb.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("placed")
    layers = {name: picture.layer(index, 0, name) for index, (name, _, _, _) in enumerate(STYLES, start=1)}
    canvas.shapes(layers["die"]).insert(kdb.DBox(*die))
    counts = {}
    for master, x, y, orientation in components:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = kind_of(master)
        canvas.shapes(layers[kind]).insert(kdb.DBox(x, y, x + width, y + height))
        counts[kind] = counts.get(kind, 0) + 1
    for x, y in pins:
        # Pins are drawn larger than they are, so that they show at this scale.
        canvas.shapes(layers["pins"]).insert(kdb.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))
    if counts.get("srams", 0) != 8:
        sys.exit(f"{counts.get('srams', 0)} SRAMs found in {args.def_file}, 8 expected")

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell_name = "placed"
    for number, (name, fill, frame, hollow) in enumerate(STYLES, start=1):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if name == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = canvas.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png_file, args.width, height)
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
    print(f"wrote {args.png_file} ({os.path.getsize(args.png_file)} bytes): {summary}")


if __name__ == "__main__":
    main()
