#!/usr/bin/env python3
"""Writes a copy of a DEF with the places of two pins exchanged: the bad
input on which the pin check must fail."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    places = {}
    for name in (arguments.first, arguments.second):
        escaped = re.escape(name)
        pattern = re.compile(rf"(-\s+{escaped}\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+)(\(\s*-?\d+\s+-?\d+\s*\)\s+\S+)")
        match = pattern.search(text)
        if not match:
            print(f"swap_pins.py: pin {name} not found placed in {arguments.def_file}", file=sys.stderr)
            return 1
        places[name] = (pattern, match.group(2))
    for name, other in ((arguments.first, arguments.second), (arguments.second, arguments.first)):
        pattern, _ = places[name]
        text = pattern.sub(lambda match: match.group(1) + "SWAP_" + other, text, count=1)
    for name in (arguments.first, arguments.second):
        text = text.replace("SWAP_" + name, places[name][1], 1)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
