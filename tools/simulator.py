"""Poppy command lines for the project's own simulations (scripts/own)."""

NAME = "poppy"


def command(listing, top, seed, threads, plusargs=(), gate_level=False):
    """Compiles and runs the files of LISTING (a .f file) with TOP as the testbench, in four states."""
    words = [NAME, "sim", "-f", str(listing), "--top", top, "--seed", str(seed), "--timescale", "1ns/1ps",
             "--threads", str(threads), "--build-threads", str(threads)]
    if gate_level:
        # Cell models from Liberty carry no timing: no specify blocks are read
        words.append("-nospecify")
    return words + list(plusargs)
