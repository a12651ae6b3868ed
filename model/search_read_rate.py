"""Search for the legal input with the highest SRAM read rate of one bank position."""

import argparse
import multiprocessing
import random
import sys
import time

from tmc_model import FRACTION_BITS, index_of

# Minimum fast, attack and release shifts; SLOW_SHIFT 26 keeps the slow state near 0 over a case
FAST_SHIFT = 6
SLOW_SHIFT = 26
ATTACK_SHIFT = 1
RELEASE_SHIFT = 8

# Samples before the window and in it, as in the workload case
WARMUP_SAMPLES = 2000
WINDOW_SAMPLES = 512
RECORD_PREROLL = 64

# Power levels as (I, Q) amplitudes; every sign and order variant has the same power
LEVELS = (
    (0, 0),
    (8192, 4096),
    (16384, 8192),
    (23170, 11585),
    (26000, 18000),
    (30000, 20000),
    (32767, 24000),
    (32767, 32767),
)

FULL_SCALE_POWER = 1 << 31
BUDGET_LIMIT_PERMILLE = 760
PLANNED_PERMILLE = 700
TOP_SCALES = 6


def level_power(level):
    a, b = LEVELS[level]
    return a * a + b * b


def level_sample(level, step):
    """Sample of a level, turned through the eight sign and order variants."""
    a, b = LEVELS[level]
    variants = ((a, b), (-b, a), (-a, -b), (b, -a), (a, -b), (b, a), (-a, b), (-b, -a))
    i, q = variants[step % 8]
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def state_trace(powers, warmup, length):
    """Raw thermal and trapping states (before scaling) of the last length samples."""
    s_fast = 0
    s_slow = 0
    s_trap = 0
    flag = 0
    therm_values = []
    trap_values = []
    total = warmup + length
    count = len(powers)
    for n in range(total):
        pf = powers[n % count]
        e = pf << FRACTION_BITS
        k_trap = ATTACK_SHIFT if flag else RELEASE_SHIFT
        trap_old = s_trap
        s_fast += (e >> FAST_SHIFT) - (s_fast >> FAST_SHIFT)
        s_slow += (e >> SLOW_SHIFT) - (s_slow >> SLOW_SHIFT)
        s_trap += (e >> k_trap) - (trap_old >> k_trap)
        flag = 1 if pf > (trap_old >> FRACTION_BITS) else 0
        if n >= warmup - RECORD_PREROLL:
            therm_values.append((s_fast + s_slow) >> 38)
            trap_values.append(s_trap >> 37)
    return therm_values, trap_values


def pair_lists(values, scale):
    """Even-pair and odd-pair index (row >> 1 of the point that each parity reads)."""
    lines = [index_of(value, scale) >> 8 for value in values]
    return [(line + 1) >> 1 for line in lines], [line >> 1 for line in lines]


def count_reads(keys):
    """Reads of one position under read-on-change with one held word."""
    rec0 = None
    rec1 = None
    reads = 0
    for n, key in enumerate(keys):
        if key == rec0 or key == rec1:
            continue
        rec1 = rec0
        rec0 = key
        if n >= RECORD_PREROLL:
            reads += 1
    return reads


def position_reads(therm_values, trap_values, therm_scale, trap_scale):
    rows = pair_lists(therm_values, therm_scale)
    cols = pair_lists(trap_values, trap_scale)
    reads = []
    for row_parity in range(2):
        for col_parity in range(2):
            keys = [row * 16 + col for row, col in zip(rows[row_parity], cols[col_parity])]
            reads.append(count_reads(keys))
    return reads


def boundary_scales(values):
    """Scales that put a grid line between two neighbouring states."""
    distinct = sorted(set(values))
    scales = set()
    for low, high in zip(distinct, distinct[1:]):
        if high == 0:
            continue
        for line in range(1, 31):
            target = line << 8
            scale = -(-(target << 16) // high)
            if scale <= 0xFFFF and index_of(low, scale) < target:
                scales.add(scale)
    return sorted(scales)


def score(reads):
    return (max(reads), sum(reads))


def best_scales(therm_values, trap_values):
    """Best (reads, therm_scale, trap_scale) for one power sequence."""
    trap_ranked = sorted(
        ((score(position_reads(therm_values, trap_values, 0, scale)), scale) for scale in boundary_scales(trap_values)),
        reverse=True,
    )[:TOP_SCALES]
    therm_ranked = sorted(
        ((score(position_reads(therm_values, trap_values, scale, 0)), scale) for scale in boundary_scales(therm_values)),
        reverse=True,
    )[:TOP_SCALES]
    trap_choices = [scale for _, scale in trap_ranked] or [0]
    therm_choices = [scale for _, scale in therm_ranked] or [0]
    results = []
    for therm_scale in therm_choices + [0]:
        for trap_scale in trap_choices + [0]:
            reads = position_reads(therm_values, trap_values, therm_scale, trap_scale)
            results.append((reads, therm_scale, trap_scale))
    return results


def evaluate_pattern(pattern):
    # the states do not depend on the scales, so each pattern is filtered once
    powers = [level_power(level) for level in pattern]
    therm_values, trap_values = state_trace(powers, WARMUP_SAMPLES, WINDOW_SAMPLES)
    return [
        ("periodic", pattern, permille(reads, WINDOW_SAMPLES), therm_scale, trap_scale)
        for reads, therm_scale, trap_scale in best_scales(therm_values, trap_values)
    ]


def noise_powers(kind, seed, count):
    generator = random.Random(seed)
    powers = []
    for _ in range(count):
        if kind == "uniform":
            i = generator.randint(-32768, 32767)
            q = generator.randint(-32768, 32767)
        else:
            i = max(-32768, min(32767, round(generator.gauss(0.0, 11585.0))))
            q = max(-32768, min(32767, round(generator.gauss(0.0, 11585.0))))
        powers.append(i * i + q * q)
    return powers


def evaluate_noise(job):
    kind, seed = job
    samples = WINDOW_SAMPLES * 4
    powers = noise_powers(kind, seed, WARMUP_SAMPLES + samples)
    therm_values, trap_values = state_trace(powers, WARMUP_SAMPLES, samples)
    results = []
    for therm_scale in range(0, 65536, 4096):
        for trap_scale in range(0, 65536, 4096):
            reads = position_reads(therm_values, trap_values, therm_scale, trap_scale)
            results.append((f"noise-{kind}", seed, permille(reads, samples), therm_scale, trap_scale))
    return results


def patterns(seed):
    """Two-level runs of every period 2 to 16, then random multi-level patterns."""
    found = [(7, 7, 7, 0)]
    for period in range(2, 17):
        for high_run in range(1, period):
            for low in (0, 2):
                found.append((7,) * high_run + (low,) * (period - high_run))
    generator = random.Random(seed)
    for _ in range(160):
        period = generator.randint(2, 16)
        levels = generator.sample(range(len(LEVELS)), generator.randint(3, 4))
        found.append(tuple(generator.choice(levels) for _ in range(period)))
    return found


def permille(reads, samples):
    return [(2000 * read + samples) // (2 * samples) for read in reads]


def describe(result):
    kind, pattern, rates, therm_scale, trap_scale = result
    if kind == "periodic":
        text = "power pattern " + ",".join(f"L{level}" for level in pattern)
    else:
        text = f"{kind} seed {pattern}"
    rates = " ".join(f"{rate:4d}" for rate in rates)
    return f"{rates}  THERM_SCALE {therm_scale:5d} TRAP_SCALE {trap_scale:5d}  {text}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=2, help="worker processes")
    parser.add_argument("--seed", type=int, default=7, help="seed of the random patterns")
    arguments = parser.parse_args()

    start = time.monotonic()
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = []
        for batch in pool.imap_unordered(evaluate_pattern, patterns(arguments.seed), chunksize=4):
            results.extend(batch)
        noise_jobs = [(kind, seed) for kind in ("uniform", "gauss") for seed in range(3)]
        for batch in pool.imap_unordered(evaluate_noise, noise_jobs):
            results.extend(batch)
    elapsed = time.monotonic() - start

    print(f"shifts: fast {FAST_SHIFT} slow {SLOW_SHIFT} attack {ATTACK_SHIFT} release {RELEASE_SHIFT}; "
          f"{WARMUP_SAMPLES} samples settle, {WINDOW_SAMPLES} counted; {elapsed:.0f} s")
    print("levels: " + ", ".join(f"L{n} = {level_power(n) / FULL_SCALE_POWER:.3f}" for n in range(len(LEVELS))) + " of 2^31")
    print("read rate per mille of positions 00 01 10 11")

    print("worst per position:")
    for position in range(4):
        worst = max(results, key=lambda result: (result[2][position], sum(result[2])))
        print(f"  {position:02b}: {describe(worst)}")

    print("worst total of the four positions:")
    print("  " + describe(max(results, key=lambda result: (sum(result[2]), max(result[2])))))

    noise = [result for result in results if result[0] != "periodic"]
    print("worst noise-like signal:")
    print("  " + describe(max(noise, key=lambda result: (max(result[2]), sum(result[2])))))

    example = [result for result in results if result[0] == "periodic" and result[1] == (7, 7, 7, 0)]
    print("example L7,L7,L7,L0:")
    print("  " + describe(max(example, key=lambda result: (sum(result[2]), max(result[2])))))

    worst = max(max(result[2]) for result in results)
    verdict = "above" if worst > BUDGET_LIMIT_PERMILLE else "within"
    print(f"worst rate {worst} per mille: {verdict} the {BUDGET_LIMIT_PERMILLE} per mille power limit "
          f"(planned {PLANNED_PERMILLE})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
