#!/usr/bin/env python3
"""Streams the routed DEF to GDS with KLayout and merges the kit's cell layouts into it."""

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

ROUTING_KEYWORDS = {"RECT", "NEW", "MASK", "VIRTUAL", "DO", "BY", "STEP", "SHAPE", "STYLE"}


def fail(message):
    print(f"merge_gds.py: {message}", file=sys.stderr)
    sys.exit(1)


def def_vias(text):
    """Name and count of every via that the DEF's wiring places."""
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail("the DEF has no SPECIALNETS or NETS section")
    words = re.findall(r"\)\s+([^\s()+;]+)", text[start:end])
    return collections.Counter(word for word in words if word not in ROUTING_KEYWORDS)


def def_pins(text):
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail("the DEF has no PINS section")
    return set(re.findall(r"^\s*- (\S+) \+ NET", section.group(1), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--top", required=True, help="top cell, the DEF's design")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts to merge")
    parser.add_argument("--allow-empty", action="append", default=[], help="macro that may stay an empty cell")
    arguments = parser.parse_args()

    inputs = [arguments.def_file, arguments.tech, *arguments.lef, *arguments.gds]
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        fail("missing input: " + " ".join(missing))

    # Reader options of the kit
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The .lyt names its LEF relative to the DEF's folder, and a DEF read from anywhere else loses
    # every LEF via with only a warning. The LEF files are therefore given here in full, and no
    # stray LEF beside the DEF is read.
    config.lef_files = [str(Path(name).resolve()) for name in arguments.lef]
    config.read_lef_with_def = False
    config.produce_pins = True
    config.produce_labels = True
    # The .lyt maps no layer for these, and KLayout would put the floorplan's soft blockages on 31/0.
    config.produce_placement_blockages = False
    config.produce_regions = False
    prefix = config.via_cellname_prefix
    options.lefdef_config = config

    # DEF
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"the DEF has no cell {arguments.top}")

    # Cell layouts
    # The LEF macros come in as empty ghost cells, which the kit's GDS fills by name.
    for name in arguments.gds:
        layout.read(name)
    kept = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in kept])
    if [cell.name for cell in layout.top_cells()] != [arguments.top]:
        fail("more than one top cell after the merge")

    # Missing cells
    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty() or cell.is_ghost_cell())
    allowed = [name for name in empty if name in arguments.allow_empty]
    missing = [name for name in empty if name not in arguments.allow_empty]
    for name in allowed:
        print(f"merge_gds.py: {name} stays an empty cell")
    if missing:
        fail(f"{len(missing)} cells without layout: " + " ".join(missing))

    # Vias
    def_text = Path(arguments.def_file).read_text()
    placed = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(prefix):
            placed[name[len(prefix):]] += instance.size()
    wanted = def_vias(def_text)
    if not sum(placed.values()):
        fail("the GDS has no via")
    short = {name: (count, placed[name]) for name, count in wanted.items() if placed[name] != count}
    if short:
        details = ", ".join(f"{name} {found} of {count}" for name, (count, found) in sorted(short.items()))
        fail(f"vias lost against the DEF: {details}")

    # Pin labels
    # Sign-off's LVS finds each port by a label of its name on the pin's metal.
    labels = collections.Counter()
    names = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[layout.get_info(index).to_s()] += 1
            names.add(shape.text_string)
    unlabelled = sorted(def_pins(def_text) - names)
    if unlabelled:
        fail("pins without a label: " + " ".join(unlabelled))

    # Timestamps off, so that the same DEF gives the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.write_context_info = False
    layout.write(arguments.output, save)

    masters = [cell for cell in used if not cell.name.startswith(prefix)]
    cells = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith(prefix))
    print(f"merge_gds.py: wrote {arguments.output}: top {arguments.top}, {cells} cell instances of {len(masters)} masters, "
          f"{sum(placed.values())} vias of {len(placed)} kinds, {len(names)} pin labels ("
          + ", ".join(f"{layer} {count}" for layer, count in sorted(labels.items())) + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
