#!/usr/bin/env python3
"""Checks that the low-power revision's copy holds release 1.1's bench, model, cases and design file byte for byte."""
import argparse
import filecmp
import shutil
import sys
from pathlib import Path

PARTS = ("tb", "model", "tests", "design.json")
NAME = "lp-copy-check"

# Case file that the self-test damages
DAMAGED_FILE = "tests/cases/workload.exp"


def is_cache(path):
    return "__pycache__" in path.parts or path.suffix == ".pyc"


def listing(root):
    """Files of the compared parts, as paths from root, and the byte-code caches left out."""
    files = set()
    caches = 0
    for part in PARTS:
        top = root / part
        if top.is_file() or top.is_symlink():
            files.add(Path(part))
            continue
        if not top.is_dir():
            continue
        for path in top.rglob("*"):
            if path.is_dir() and not path.is_symlink():
                continue
            relative = path.relative_to(root)
            if is_cache(relative):
                caches += 1
            else:
                files.add(relative)
    return files, caches


def compare(source, reference):
    """(files compared, caches left out, problems) for the copy at source against the one at reference."""
    problems = []
    for root in (source, reference):
        if not root.is_dir():
            problems.append(f"missing folder: {root}")
        else:
            for part in PARTS:
                if not (root / part).exists():
                    problems.append(f"missing: {root / part}")
    if problems:
        return 0, 0, problems

    ours, our_caches = listing(source)
    theirs, their_caches = listing(reference)
    for path in sorted(theirs - ours):
        problems.append(f"missing in {source}: {path}")
    for path in sorted(ours - theirs):
        problems.append(f"extra in {source}: {path}")
    compared = 0
    for path in sorted(ours & theirs):
        left = source / path
        right = reference / path
        if left.is_symlink() or right.is_symlink():
            if not (left.is_symlink() and right.is_symlink() and left.readlink() == right.readlink()):
                problems.append(f"differs: {path} (link)")
        elif not filecmp.cmp(left, right, shallow=False):
            problems.append(f"differs: {path}")
        compared += 1
    return compared, our_caches + their_caches, problems


def report(source, reference):
    compared, caches, problems = compare(source, reference)
    for line in problems:
        print(f"{NAME}: {line}")
    left_out = f", {caches} byte-code cache files left out" if caches else ""
    parts = ", ".join(PARTS)
    if problems:
        print(f"{NAME}: FAIL: {len(problems)} differences in {parts} of {source} against {reference} "
              f"({compared} files compared{left_out})")
        return False
    print(f"{NAME}: PASS: {compared} files of {parts} in {source} equal {reference} byte for byte{left_out}")
    return True


def damaged_copy(source, work):
    """A scratch copy of the compared parts of source with one byte of DAMAGED_FILE changed."""
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for part in PARTS:
        origin = source / part
        if origin.is_dir():
            shutil.copytree(origin, work / part, symlinks=True,
                            ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        elif origin.exists():
            shutil.copy2(origin, work / part)
    target = work / DAMAGED_FILE
    lines = target.read_bytes().split(b"\n")

    # The last hex digit of the first data line, changed to another hex digit
    number = next(index for index, line in enumerate(lines) if line and not line.startswith(b"//"))
    line = bytearray(lines[number])
    line[-1] = ord("1") if line[-1] != ord("1") else ord("2")
    lines[number] = bytes(line)
    target.write_bytes(b"\n".join(lines))
    return work


def self_test(source, reference, work):
    try:
        scratch = damaged_copy(source, work)
    except (OSError, StopIteration) as error:
        print(f"{NAME}-self-test: FAIL: no damaged copy: {error}")
        return False
    print(f"{NAME}-self-test: one byte of {DAMAGED_FILE} changed in {scratch}")
    compared, _, problems = compare(scratch, reference)
    caught = problems == [f"differs: {DAMAGED_FILE}"]
    for line in problems:
        print(f"{NAME}: {line}")
    print(f"{NAME}-self-test: the damaged copy {'fails' if problems else 'passes'} ({compared} files compared)")
    real = report(source, reference)
    verdict = caught and real
    if not caught:
        print(f"{NAME}-self-test: FAIL: the damaged copy must fail on {DAMAGED_FILE} alone")
    if not real:
        print(f"{NAME}-self-test: FAIL: the real copy must pass")
    if verdict:
        print(f"{NAME}-self-test: PASS: the check fails on the damaged copy with 'differs: {DAMAGED_FILE}' "
              f"and passes on {source}")
    shutil.rmtree(work, ignore_errors=True)
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="the revision's copy")
    parser.add_argument("reference", type=Path, help="release 1.1's patched copy")
    parser.add_argument("--self-test", action="store_true",
                        help="also run the check on a scratch copy with one changed case byte, which must fail")
    parser.add_argument("--work", type=Path, default=Path("build/bench_lp/copy_self_test"))
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.source, arguments.reference, arguments.work) else 1
    return 0 if report(arguments.source, arguments.reference) else 1


if __name__ == "__main__":
    sys.exit(main())
