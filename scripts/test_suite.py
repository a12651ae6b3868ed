#!/usr/bin/env python3
"""Run make targets in order and print one pass/fail line for each and a closing count."""
import subprocess
import sys
import time

steps = sys.argv[1:]
failed = []
for step in steps:
    start = time.time()
    result = subprocess.run(["make", "--no-print-directory", step])
    seconds = time.time() - start
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    print(f"step {step}: {verdict} ({seconds:.0f} s)", flush=True)
    if result.returncode != 0:
        failed.append(step)

print(f"{len(steps) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
