#!/usr/bin/env python3
"""Content-hash stamp for make: a stage reruns when the content of its inputs changes, not their dates."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest_file(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
    parser.add_argument("--text", action="append", default=[], help="a setting or tool version the stage depends on")
    arguments = parser.parse_args()

    lines = []
    for word in arguments.text:
        lines.append(f"{hashlib.sha256(word.encode()).hexdigest()}  text:{word}")
    for name in arguments.inputs:
        path = Path(name)
        if not path.is_file():
            print(f"stamp.py: input {name} is missing", file=sys.stderr)
            return 1
        lines.append(f"{digest_file(path)}  {name}")
    content = "".join(line + "\n" for line in lines)

    # Left untouched when equal, so that the stage behind it keeps its date
    if arguments.stamp.is_file() and arguments.stamp.read_text() == content:
        return 0
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = arguments.stamp.with_name(arguments.stamp.name + ".new")
    temporary.write_text(content)
    temporary.replace(arguments.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
