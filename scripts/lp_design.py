#!/usr/bin/env python3
"""Design file of the low-power revision: release 1.1's design file with its paths moved to the revision's copy."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="design file of the revision's copy, as release 1.1's copy has it")
    parser.add_argument("output", type=Path)
    parser.add_argument("--from", dest="old", required=True, help="folder of release 1.1's copy, as the file names it")
    parser.add_argument("--to", dest="new", required=True, help="folder of the revision's copy")
    arguments = parser.parse_args()

    # Text in, text out, so that the two files differ in these paths and nothing else
    text = arguments.source.read_text()
    count = text.count(arguments.old)
    if count == 0:
        raise SystemExit(f"lp_design: {arguments.source} names no path under {arguments.old}")
    new_text = text.replace(arguments.old, arguments.new)

    design = json.loads(text)
    revision = json.loads(new_text)
    if json.dumps(revision).replace(arguments.new, arguments.old) != json.dumps(design):
        raise SystemExit("lp_design: the revision's file differs from its source beyond the paths")
    for path in revision["files"] + revision["bench"]["files"] + [revision["spec"], revision["model"]]:
        if not path.startswith(arguments.new):
            raise SystemExit(f"lp_design: {path} is not in the revision's copy")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(new_text)
    print(f"lp_design: {count} paths moved to {arguments.new}")


if __name__ == "__main__":
    main()
