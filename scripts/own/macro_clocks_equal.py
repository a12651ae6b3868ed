#!/usr/bin/env python3
"""Table macro clock figures of two releases on the same inputs must be equal, macro by macro."""
import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

RAMS = ("a00", "a01", "a10", "a11", "b00", "b01", "b10", "b11")
KINDS = ("permille", "mw")
NAME = "lp-macro-clocks-equal"
NETLIST_LINE = re.compile(r"NETLIST (\S+) ([0-9a-f]{64})")
FIGURE_LINE = re.compile(r"FIGURE own_macro_clocks_([ab][01][01])_(permille|mw) (\S+)")


class CheckError(Exception):
    pass


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_log(path):
    """The netlist named in the log's first line and the log's 16 figures; the netlist must be unchanged since."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing log {path}")
    lines = path.read_text().splitlines()
    header = NETLIST_LINE.fullmatch(lines[0]) if lines else None
    if not header:
        raise CheckError(f"{path} does not begin with the netlist line")
    netlist, digest = header.groups()
    if not Path(netlist).is_file():
        raise CheckError(f"{path}: netlist {netlist} is missing")
    if sha256(netlist) != digest:
        raise CheckError(f"{path} was run on another version of {netlist}; run it again")
    figures = {}
    for line in lines[1:]:
        if not line.startswith("FIGURE own_macro_clocks_"):
            continue
        match = FIGURE_LINE.fullmatch(line)
        if not match:
            raise CheckError(f"{path}: unparsed figure line: {line}")
        ram, kind, value = match.groups()
        if (ram, kind) in figures:
            raise CheckError(f"{path}: {kind} of u_ram_{ram} twice")
        try:
            figures[(ram, kind)] = (float(value), value)
        except ValueError:
            raise CheckError(f"{path}: unparsed figure line: {line}")
    missing = [f"u_ram_{ram} {kind}" for ram in RAMS for kind in KINDS if (ram, kind) not in figures]
    if missing:
        raise CheckError(f"{path}: no figure for {', '.join(missing)}")
    return netlist, figures


def compare(inputs):
    """Prints each input's table; returns the figures that differ."""
    differences = []
    for name, reference_log, revision_log in inputs:
        reference_netlist, reference = read_log(reference_log)
        revision_netlist, revision = read_log(revision_log)
        print(f"{name}: {reference_netlist} against {revision_netlist}")
        print(f"  {'':<16} {'per_mille':>19} {'power_mw':>19}")
        print(f"  {'instance':<16} {'release':>9} {'revision':>9} {'release':>9} {'revision':>9}  verdict")
        for ram in RAMS:
            changed = [kind for kind in KINDS if reference[(ram, kind)][0] != revision[(ram, kind)][0]]
            texts = [reference[(ram, kind)][1] + " " + revision[(ram, kind)][1] for kind in KINDS]
            columns = " ".join(f"{part:>9}" for text in texts for part in text.split())
            print(f"  u_lut.u_ram_{ram:<4} {columns}  {'differs' if changed else 'equal'}")
            for kind in changed:
                differences.append(f"{name} u_lut.u_ram_{ram} {kind} {reference[(ram, kind)][1]} against "
                                   f"{revision[(ram, kind)][1]}")
    return differences


def run(inputs):
    try:
        differences = compare(inputs)
    except CheckError as error:
        print(f"{NAME}: FAIL: {error}")
        return 1
    if differences:
        print(f"{NAME}: FAIL: {len(differences)} of {16 * len(inputs)} figures differ: {'; '.join(differences)}")
        return 1
    names = ", ".join(name for name, _, _ in inputs)
    print(f"{NAME}: PASS: per mille and mW of 8 of 8 macros equal on {names}")
    return 0


def self_test(inputs, folder):
    """A revision log compared with itself passes; a copy of it with another netlist's hash, or with one figure changed
    or dropped, must fail."""
    folder = Path(folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    name, _, revision_log = inputs[0]
    if not Path(revision_log).is_file():
        print(f"{NAME} self-test: FAIL: missing log {revision_log}")
        return 1
    text = Path(revision_log).read_text()
    figure = re.search(r"^FIGURE own_macro_clocks_b01_permille (\d+)$", text, re.M)
    power = re.search(r"^FIGURE own_macro_clocks_a01_mw (\S+)$", text, re.M)
    if not figure or not power:
        print(f"{NAME} self-test: FAIL: {revision_log} lacks the b01 per-mille or the a01 mW figure")
        return 1
    header = text.split("\n", 1)[0]
    damages = {
        "netlist_changed": text.replace(header, header[:-64] + "0" * 64, 1),
        "b01_permille_changed": text.replace(figure.group(0), f"FIGURE own_macro_clocks_b01_permille {int(figure[1]) + 1}"),
        "a01_mw_changed": text.replace(power.group(0), f"FIGURE own_macro_clocks_a01_mw {float(power[1]) + 0.001:.3f}"),
        "b01_permille_dropped": text.replace(figure.group(0) + "\n", ""),
    }
    print(f"--- undamaged: {revision_log} against itself")
    if run([(name, revision_log, revision_log)]) != 0:
        print(f"{NAME} self-test: FAIL: the log does not equal itself")
        return 1
    missed = []
    for damage, damaged_text in damages.items():
        damaged = folder / f"{damage}.log"
        damaged.write_text(damaged_text)
        print(f"--- {damage}: {damaged}")
        if run([(name, revision_log, str(damaged))]) == 0:
            missed.append(damage)
    if missed:
        print(f"{NAME} self-test: FAIL: {', '.join(missed)} passed")
        return 1
    print(f"{NAME} self-test: PASS: a log of another netlist, a changed per-mille figure, a changed mW figure and a "
          f"dropped figure each fail")
    return 0


def main():
    global NAME
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", nargs=3, action="append", required=True, metavar=("NAME", "RELEASE_LOG", "REVISION_LOG"),
                        help="a bench input and the logs of its runs on the released and the revised netlist")
    parser.add_argument("--self-test", metavar="FOLDER", help="compare damaged copies of the first revision log written here")
    parser.add_argument("--name", default=NAME, help="the make target's name, for the verdict lines")
    arguments = parser.parse_args()
    NAME = arguments.name
    if arguments.self_test:
        return self_test(arguments.input, arguments.self_test)
    return run(arguments.input)


if __name__ == "__main__":
    sys.exit(main())
