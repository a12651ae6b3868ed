#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence checker, without the scan outputs and without pinless cells."""

import argparse
import fnmatch
import re
import sys


def fail(message):
    sys.exit(f"strip_scan_ports: {message}")


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"module {top} not found")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail("the netlist is not flat")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The declaration becomes a wire, so the drivers stay and are simply left unread.
    for port in ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)"
                                 + re.escape(port) + r"\s*;[ \t]*\n", re.M)
        found = declaration.findall(text)
        if len(found) != 1:
            fail(f"port {port} is declared {len(found)} times")
        if found[0][1] != "output":
            fail(f"port {port} is an {found[0][1]}: only outputs can be removed")
        wire = re.search(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", text, re.M)
        if wire:
            text = declaration.sub("", text)
        else:
            text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(3)}{port};\n", text)
    return text


def drop_pinless(text, patterns):
    instance = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*?)\)\s*;[ \t]*\n", re.M)
    dropped = 0

    def replace(match):
        nonlocal dropped
        master = match.group(1)
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            return match.group(0)
        if match.group(3).strip():
            fail(f"{master} {match.group(2)} has pins connected, so it is no tap or filler")
        dropped += 1
        return ""

    return instance.sub(replace, text), dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="output port to remove (repeatable)")
    parser.add_argument("--drop-cell", action="append", default=[],
                        help="master pattern of pinless cells to leave out, such as taps and fillers (repeatable)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.port:
        text = remove_ports(text, args.top, args.port)
    dropped = 0
    if args.drop_cell:
        text, dropped = drop_pinless(text, args.drop_cell)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"strip_scan_ports: {args.output}: ports removed: {' '.join(args.port) or 'none'}, pinless cells left out: {dropped}")


if __name__ == "__main__":
    main()
