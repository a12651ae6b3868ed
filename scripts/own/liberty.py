"""Cell pins, functions and storage groups from the kit's Liberty files, cached per file."""
import gzip
import json
import os
import re
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
PG_PIN = re.compile(r'^\s*pg_pin\s*\(')
STORAGE = re.compile(r'^\s*(ff|latch)\s*\(\s*"?([^",\s]+)"?\s*,\s*"?([^")\s]+)"?\s*\)')
STATETABLE = re.compile(r'^\s*statetable\s*\(')
ATTRIBUTE = re.compile(r'^\s*(direction|function|state_function|clocked_on|next_state|data_in|enable|clear|preset|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
PIN_KEYS = ("direction", "function", "state_function")
STORAGE_KEYS = ("clocked_on", "next_state", "data_in", "enable", "clear", "preset")


def kit_files(flow_home, corner="TT"):
    """The standard-cell Liberty files of every flavour at one corner, and the fakeram macros'."""
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for family in FAMILIES:
        for flavour in FLAVOURS.values():
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
            if not found:
                raise FileNotFoundError(f"missing input: no {family} {flavour} {corner} Liberty in {folder}")
            files.append(found[0])
    return files


def _lines(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        yield from stream


def parse(path):
    """Cells of one file: {cell: {"pins": {name: {direction, function}}, "storage": [...], "statetable": bool, "gating": str}}."""
    cells = {}
    cell = None
    group = None
    for line in _lines(path):
        if match := CELL.match(line):
            cell = {"pins": {}, "storage": [], "statetable": False, "gating": ""}
            cells[match[1]] = cell
            group = None
            continue
        if cell is None:
            continue
        if PG_PIN.match(line):
            group = None
            continue
        if match := PIN.match(line):
            group = cell["pins"].setdefault(match[1], {"direction": "", "function": ""})
            continue
        if match := STORAGE.match(line):
            group = {"kind": match[1], "state": match[2], "inverse": match[3]}
            cell["storage"].append(group)
            continue
        if STATETABLE.match(line):
            cell["statetable"] = True
            group = None
            continue
        if match := ATTRIBUTE.match(line):
            key, value = match[1], match[2].strip()
            if key == "clock_gating_integrated_cell":
                cell["gating"] = value
            elif group is not None and key in (STORAGE_KEYS if "kind" in group else PIN_KEYS):
                group[key] = value
    return cells


def load(files, cache_folder):
    """Cells of all files, each file parsed once and kept as JSON in the cache folder."""
    cache = Path(cache_folder)
    cache.mkdir(parents=True, exist_ok=True)
    cells = {}
    for path in files:
        path = Path(path)
        if not path.exists():
            raise FileNotFoundError(f"missing input: {path}")
        stamp = f"{path.stat().st_size}-{int(path.stat().st_mtime)}"
        kept = cache / f"{path.name}.{stamp}.json"
        if kept.exists():
            cells.update(json.loads(kept.read_text()))
            continue
        parsed = parse(path)
        if not parsed:
            raise ValueError(f"no cell read from {path}")
        kept.write_text(json.dumps(parsed))
        cells.update(parsed)
    return cells


def default_cells(cache_folder, macro_libs=()):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise FileNotFoundError("missing input: FLOW_HOME is not set")
    return load(kit_files(flow_home) + [Path(path) for path in macro_libs], cache_folder)
