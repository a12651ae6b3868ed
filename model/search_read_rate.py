"""Search for the legal input with the highest SRAM read rate of one bank position."""

import argparse
import itertools
import math
import multiprocessing
import random
import sys
import time

from tmc_model import FRACTION_BITS, INDEX_LIMIT, RECORDS, index_of

# Minimum fast, attack and release shifts; SLOW_SHIFT 26 keeps the slow state near 0 over a case
FAST_SHIFT = 6
SLOW_SHIFT = 26
ATTACK_SHIFT = 1
RELEASE_SHIFT = 8

# Samples before the window and in it; a periodic pattern is counted over whole periods
WARMUP_SAMPLES = 2000
WINDOW_SAMPLES = 512
RECORD_PREROLL = 64

# Boundary scales kept per axis, evenly spread, so long patterns stay within the time bound
BOUNDARY_SCALES = 160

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
REFINED_PATTERNS = 80
REFINED_TOP_SCALES = 32

# Patterns up to this period are searched over every scale; longer ones over chosen scales
EXHAUSTIVE_PERIOD = 28

# Every orbit of this period over these levels. Two row lines of one parity crossed each way take
# five falling samples and two rising ones, and give at most six changes of entry, so only a
# period of seven can pass 760 per mille with one set and no writes.
ORBIT_PERIOD = 7
ORBIT_LEVELS = (0, 1, 3, 5, 7)

# Short orbits with a SWAP after every period, both sets at the same scales, or with a table write
# to the position after every period. A SWAP makes each entry two keys and a write clears the
# records, so four entries in turn then miss on every sample.
SHORT_PERIODS = (2, 3, 4)
SHORT_LEVELS = (0, 1, 2, 3, 7)

# Table writes within a cap on their share of all cycles. Each TBL_Q clocks the shadow macro of its
# position, so the shadow-set limit alone keeps writes to 56 per mille of cycles. Patterns up to
# CAPPED_PERIOD are counted over one steady period at every scale, longer ones at the scale pairs of
# the main search. Gaps run from the smallest that the cap allows to one period above it.
SHADOW_LIMIT_PERMILLE = 56
CAPPED_PERIOD = 28
RELATIVE_HIGH_RUNS = range(1, 7)
RELATIVE_LOW_RUNS = range(1, 17)

# A SWAP excursion runs a few samples on set B between two writes, which evicts records of set A.
# Excursions are tried up to EXCURSION_PERIOD and for the worst longer patterns of the write-only
# schedules.
EXCURSION_PERIOD = 9
EXCURSION_SAMPLES = 4
EXCURSION_PATTERNS = 60
CONFIRMED_INPUTS = 12
REPORTED_INPUTS = 3

# Every orbit of these periods over three levels, in the capped search only
CAPPED_ORBIT_PERIODS = (8, 9)
CAPPED_ORBIT_LEVELS = (0, 3, 7)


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
    therm_values = []
    trap_values = []
    total = warmup + length
    count = len(powers)
    for n in range(total):
        pf = powers[n % count]
        e = pf << FRACTION_BITS
        k_trap = ATTACK_SHIFT if pf > (s_trap >> FRACTION_BITS) else RELEASE_SHIFT
        s_fast += (e >> FAST_SHIFT) - (s_fast >> FAST_SHIFT)
        s_slow += (e >> SLOW_SHIFT) - (s_slow >> SLOW_SHIFT)
        s_trap += (e >> k_trap) - (s_trap >> k_trap)
        if n >= warmup - RECORD_PREROLL:
            therm_values.append((s_fast + s_slow) >> 38)
            trap_values.append(s_trap >> 37)
    return therm_values, trap_values


def pair_lists(values, scale):
    """Even-pair and odd-pair index (row >> 1 of the point that each parity reads)."""
    lines = [index_of(value, scale) >> 8 for value in values]
    return [(line + 1) >> 1 for line in lines], [line >> 1 for line in lines]


def count_reads(keys, word_set=None, clears=None):
    """Reads of one position under read-on-change with three held words: four records, FIFO on a miss.

    With word_set, only the reads of that set's macro (key >> 12) are counted. A table write before
    sample n, where clears[n] is true, clears the records.
    """
    records = [None] * RECORDS
    reads = 0
    for n, key in enumerate(keys):
        if clears and clears[n]:
            records = [None] * RECORDS
        if key in records:
            continue
        records = [key] + records[:-1]
        if n >= RECORD_PREROLL and (word_set is None or key >> 12 == word_set):
            reads += 1
    return reads


def set_bits(sets, count):
    """Set of each sample as a key bit; no sets means set A throughout."""
    return [word_set << 12 for word_set in sets] if sets else [0] * count


def position_reads(therm_values, trap_values, therm_scale, trap_scale, sets=None, word_set=None, written=None, clears=None):
    """Reads of each position; clears apply to the written position only."""
    rows = pair_lists(therm_values, therm_scale)
    cols = pair_lists(trap_values, trap_scale)
    bits = set_bits(sets, len(therm_values))
    reads = []
    for row_parity in range(2):
        for col_parity in range(2):
            keys = [bit | (row << 6) | col for bit, row, col in zip(bits, rows[row_parity], cols[col_parity])]
            reads.append(count_reads(keys, word_set, clears if len(reads) == written else None))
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
    scales = sorted(scales)
    if len(scales) > BOUNDARY_SCALES:
        scales = [scales[(n * len(scales)) // BOUNDARY_SCALES] for n in range(BOUNDARY_SCALES)]
    return scales


def spread_scales(values):
    """Scales that spread the state range over the grid, and the large scales where a fall moves at most index/64."""
    scales = set(range(0x8000, 0x10000, 0x800)) | {0xFFFF}
    highest = max(values)
    if highest:
        full = (INDEX_LIMIT << 16) // highest
        for eighths in range(4, 17):
            scale = (full * eighths) // 8
            if 0 < scale <= 0xFFFF:
                scales.add(scale)
    return sorted(scales)


def score(reads):
    return (max(reads), sum(reads))


def best_scales(therm_values, trap_values, top):
    """Best (reads, therm_scale, trap_scale) for one power sequence: the top scales of each axis alone, then paired."""
    trap_ranked = sorted(
        ((score(position_reads(therm_values, trap_values, 0, scale)), scale)
         for scale in sorted(set(boundary_scales(trap_values)) | set(spread_scales(trap_values)))),
        reverse=True,
    )[:top]
    therm_ranked = sorted(
        ((score(position_reads(therm_values, trap_values, scale, 0)), scale)
         for scale in sorted(set(boundary_scales(therm_values)) | set(spread_scales(therm_values)))),
        reverse=True,
    )[:top]
    trap_choices = [scale for _, scale in trap_ranked] or [0]
    therm_choices = [scale for _, scale in therm_ranked] or [0]
    results = []
    for therm_scale in therm_choices + [0]:
        for trap_scale in trap_choices + [0]:
            reads = position_reads(therm_values, trap_values, therm_scale, trap_scale)
            results.append((reads, therm_scale, trap_scale))
    return results


def line_breakpoints(values):
    """Every scale at which some state crosses a grid line, and 0; between them no line moves."""
    scales = {0}
    for value in set(values):
        if value == 0:
            continue
        for line in range(1, 31):
            scale = -(-((line << 8) << 16) // value)
            if scale <= 0xFFFF:
                scales.add(scale)
    return sorted(scales)


def pair_forms(values):
    """For each parity, the distinct pair sequences up to relabelling, each with a scale that gives it."""
    forms = ({}, {})
    for scale in line_breakpoints(values):
        for parity, pairs in enumerate(pair_lists(values, scale)):
            labels = {}
            form = tuple(labels.setdefault(pair, len(labels)) for pair in pairs)
            forms[parity].setdefault(form, scale)
    return forms


def exhaustive_scales(therm_values, trap_values, sets=None, clears=None):
    """For each position, the scales with its most reads over every legal THERM_SCALE and TRAP_SCALE.

    Reads depend only on which samples share an entry, so each axis is reduced to its distinct
    pair sequences and every pair of them is counted.
    """
    row_forms = pair_forms(therm_values)
    col_forms = pair_forms(trap_values)
    bits = set_bits(sets, len(therm_values))
    results = []
    for row_parity in range(2):
        for col_parity in range(2):
            most = (-1, 0, 0)
            for rows, therm_scale in row_forms[row_parity].items():
                for cols, trap_scale in col_forms[col_parity].items():
                    reads = count_reads([bit | (row << 6) | col for bit, row, col in zip(bits, rows, cols)], clears=clears)
                    if reads > most[0]:
                        most = (reads, therm_scale, trap_scale)
            _, therm_scale, trap_scale = most
            reads = position_reads(therm_values, trap_values, therm_scale, trap_scale, sets, written=len(results), clears=clears)
            results.append((reads, therm_scale, trap_scale))
    return results


def joint_forms(values):
    """Distinct (even-pair, odd-pair) sequences of one axis over every line breakpoint, each with a scale."""
    forms = {}
    for scale in line_breakpoints(values):
        forms.setdefault(tuple(tuple(pairs) for pairs in pair_lists(values, scale)), scale)
    return forms


def worst_total(family, pattern):
    """Scales with the most reads over the four positions together, over every legal scale pair."""
    powers = [level_power(level) for level in pattern]
    window = window_length(len(pattern))
    therm_values, trap_values = state_trace(powers, WARMUP_SAMPLES, window)
    row_forms = joint_forms(therm_values)
    col_forms = joint_forms(trap_values)
    most = None
    for rows, therm_scale in row_forms.items():
        for cols, trap_scale in col_forms.items():
            reads = [count_reads([row * 64 + col for row, col in zip(rows[row_parity], cols[col_parity])])
                     for row_parity in range(2) for col_parity in range(2)]
            if most is None or (sum(reads), max(reads)) > (sum(most[0]), max(most[0])):
                most = (reads, therm_scale, trap_scale)
    reads, therm_scale, trap_scale = most
    return (family, pattern, permille(reads, window), therm_scale, trap_scale)


def window_length(period):
    return -(-WINDOW_SAMPLES // period) * period


def swap_sets(period, count):
    """Set of each traced sample with a SWAP before every period."""
    first = WARMUP_SAMPLES - RECORD_PREROLL
    return [((first + n) // period) % 2 for n in range(count)]


def write_clears(period, count):
    """Samples that follow a table write, with one write before every period."""
    first = WARMUP_SAMPLES - RECORD_PREROLL
    return [(first + n) % period == 0 for n in range(count)]


def evaluate_pattern(job):
    # the states do not depend on the scales, so each pattern is filtered once
    family, pattern, top = job
    powers = [level_power(level) for level in pattern]
    window = window_length(len(pattern))
    therm_values, trap_values = state_trace(powers, WARMUP_SAMPLES, window)
    if family == "swap":
        # both sets at the same scales; each SWAP costs a cycle that reads nothing
        sets = swap_sets(len(pattern), len(therm_values))
        chosen = exhaustive_scales(therm_values, trap_values, sets)
        cycles = window + window // len(pattern)
    elif family == "write":
        # each write clocks the shadow macro of the position that it clears
        clears = write_clears(len(pattern), len(therm_values))
        chosen = exhaustive_scales(therm_values, trap_values, clears=clears)
        cycles = window + window // len(pattern)
        for position, (reads, _, _) in enumerate(chosen):
            reads[position] += window // len(pattern)
    elif len(pattern) <= EXHAUSTIVE_PERIOD:
        chosen = exhaustive_scales(therm_values, trap_values)
        cycles = window
    else:
        chosen = best_scales(therm_values, trap_values, top)
        cycles = window
    return [(family, pattern, permille(reads, cycles), therm_scale, trap_scale) for reads, therm_scale, trap_scale in chosen]


def write_permille(period):
    """Share of cycles taken by the table writes of the write family."""
    window = window_length(period)
    return permille([window // period], window + window // period)[0]


def macro_permille(result):
    """Clocked cycles of each macro of the worst position: sets A and B for a swap result, the
    active and the written shadow macro for a write result."""
    family, pattern, rates, therm_scale, trap_scale = result
    position = rates.index(max(rates))
    powers = [level_power(level) for level in pattern]
    window = window_length(len(pattern))
    therm_values, trap_values = state_trace(powers, WARMUP_SAMPLES, window)
    cycles = window + window // len(pattern)
    if family == "write":
        clears = write_clears(len(pattern), len(therm_values))
        reads = position_reads(therm_values, trap_values, therm_scale, trap_scale, written=position, clears=clears)
        return [permille(reads, cycles)[position], write_permille(len(pattern))]
    sets = swap_sets(len(pattern), len(therm_values))
    return [permille(position_reads(therm_values, trap_values, therm_scale, trap_scale, sets, word_set), cycles)[position]
            for word_set in range(2)]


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
    """Two-level runs of every period 2 to 16, random multi-level patterns, bursts and thermal ramps."""
    found = [("periodic", (7, 7, 7, 0))]
    for period in range(2, 17):
        for high_run in range(1, period):
            for low in (0, 2):
                found.append(("periodic", (7,) * high_run + (low,) * (period - high_run)))
    generator = random.Random(seed)
    for _ in range(160):
        period = generator.randint(2, 16)
        levels = generator.sample(range(len(LEVELS)), generator.randint(3, 4))
        found.append(("periodic", tuple(generator.choice(levels) for _ in range(period))))

    # a burst of high samples lifts the trapping state by half its gap per sample; the low
    # stretch then lets it fall by 1/256 per sample
    for high in (7, 5):
        for low in (0, 2):
            for high_run in range(1, 9):
                for low_run in (20, 24, 32, 40, 48, 64, 96, 128, 192, 256):
                    found.append(("burst", (high,) * high_run + (low,) * low_run))

    # at FAST_SHIFT 6 a full-scale sample lifts the thermal index by up to two rows, a zero
    # sample lowers it by index/64 at most; ramps of one, two or three levels
    for period in range(17, 29):
        for high_run in range(1, 5):
            found.append(("thermal", (7,) * high_run + (0,) * (period - high_run)))
    for _ in range(30):
        period = generator.randint(6, 28)
        levels = (7, generator.choice((0, 1, 2)), generator.choice((3, 4, 5, 6)))
        found.append(("thermal", tuple(generator.choice(levels) for _ in range(period))))
    found.extend(four_record_patterns(generator))
    found.extend(("orbit", pattern) for pattern in every_orbit(ORBIT_PERIOD, ORBIT_LEVELS))
    return found


def every_orbit(period, levels):
    """Every pattern of exactly this period over the levels, once per rotation."""
    found = []
    for pattern in itertools.product(levels, repeat=period):
        rotations = [pattern[n:] + pattern[:n] for n in range(period)]
        if pattern == min(rotations) and len(set(rotations)) == period:
            found.append(pattern)
    return found


def short_patterns():
    """Every short orbit, with a SWAP and with a table write after every period."""
    orbits = [pattern for period in SHORT_PERIODS for pattern in every_orbit(period, SHORT_LEVELS)]
    return [(family, pattern) for family in ("swap", "write") for pattern in orbits]


def four_record_patterns(generator):
    """Orbits that can visit five or more entries of one position, which four records can't hold."""
    found = []

    # larger periodic orbits: three to five levels, periods 17 to 28, every scale
    for _ in range(100):
        period = generator.randint(17, 28)
        levels = generator.sample(range(len(LEVELS)), generator.randint(3, 5))
        found.append(("periodic", tuple(generator.choice(levels) for _ in range(period))))

    # staircases up and down: the thermal index steps through several rows while the trapping
    # index rises at each step and falls on the way down
    for width in (1, 2, 3):
        for top in (5, 6, 7):
            rise = tuple(level for level in range(top + 1) for _ in range(width))
            found.append(("thermal", rise + rise[-2:0:-1]))

    # long thermal ramps: a full-scale run of up to 16 samples lifts the thermal index by up to
    # a quarter of its span, which a large THERM_SCALE spreads over many rows
    for period in (32, 40, 48, 64, 96):
        for high_run in (1, 2, 3, 4, 6, 8, 12, 16):
            if high_run < period // 2:
                found.append(("thermal", (7,) * high_run + (0,) * (period - high_run)))
    for _ in range(40):
        period = generator.randint(29, 64)
        levels = (7, generator.choice((0, 1, 2)), generator.choice((3, 4, 5, 6)))
        found.append(("thermal", tuple(generator.choice(levels) for _ in range(period))))

    # bursts whose run moves both indices by several rows and columns
    for high in (7, 6):
        for low in (0, 1, 2):
            for high_run in (10, 12, 16, 24):
                for low_run in (24, 32, 48, 64):
                    found.append(("burst", (high,) * high_run + (low,) * low_run))
    return found


def capped_patterns(seed):
    """Two-level relatives of L7x3,L0x6, every one-sample change of it and of L0,L2,L0,L3, the short
    orbits, orbits of periods 8 and 9 over three levels, then every pattern of the main search."""
    found = []
    for high in (7, 6, 5):
        for low in (0, 1, 2):
            for high_run in RELATIVE_HIGH_RUNS:
                for low_run in RELATIVE_LOW_RUNS:
                    found.append(("periodic", (high,) * high_run + (low,) * low_run))
    for base in ((7, 7, 7, 0, 0, 0, 0, 0, 0), (0, 2, 0, 3)):
        for place in range(len(base) + 1):
            if place < len(base):
                found.append(("periodic", base[:place] + base[place + 1:]))
            for level in range(len(LEVELS)):
                found.append(("periodic", base[:place] + (level,) + base[place:]))
                if place < len(base):
                    found.append(("periodic", base[:place] + (level,) + base[place + 1:]))
    found.extend(("orbit", pattern) for period in SHORT_PERIODS for pattern in every_orbit(period, SHORT_LEVELS))
    found.extend(("orbit", pattern) for period in CAPPED_ORBIT_PERIODS
                 for pattern in every_orbit(period, CAPPED_ORBIT_LEVELS))
    # longer patterns last, at the scale pairs of the main search, once the floors stand
    found.extend(sorted(patterns(seed), key=lambda item: len(item[1]) > CAPPED_PERIOD))
    unique = {}
    for family, pattern in found:
        if len(pattern) > 1:
            unique.setdefault(pattern, family)
    return [(family, pattern) for pattern, family in unique.items()]


def steady_period(therm_values, trap_values, period):
    """Shortest multiple of the pattern period over which the end of the trace repeats; the pattern
    period itself where the slow state still moves the states."""
    for repeats in range(1, 9):
        length = repeats * period
        if 3 * length > len(therm_values):
            break
        if all(values[-length:] == values[-2 * length:-length] == values[-3 * length:-2 * length]
               for values in (therm_values, trap_values)):
            return length
    return period


def period_values(values, length):
    """The last length values, item i taken at a sample whose number is i modulo length."""
    first = WARMUP_SAMPLES - RECORD_PREROLL + len(values) - length
    ordered = [0] * length
    for n, value in enumerate(values[-length:]):
        ordered[(first + n) % length] = value
    return ordered


def relabel(keys):
    labels = {}
    return tuple(labels.setdefault(key, len(labels)) for key in keys)


def period_sequences(therm_values, trap_values, length):
    """Distinct key sequences of one steady period, for each position at every scale pair, each
    with the first position and scale pair that gives it."""
    row_forms = pair_forms(period_values(therm_values, length))
    col_forms = pair_forms(period_values(trap_values, length))
    found = {}
    for row_parity in range(2):
        for col_parity in range(2):
            for rows, therm_scale in row_forms[row_parity].items():
                for cols, trap_scale in col_forms[col_parity].items():
                    found.setdefault(relabel(zip(rows, cols)), (2 * row_parity + col_parity, therm_scale, trap_scale))
    return found


def chosen_sequences(therm_values, trap_values, length):
    """Key sequences of one steady period at the scale pairs that the main search pairs for a long pattern."""
    therm_period = period_values(therm_values, length)
    trap_period = period_values(trap_values, length)
    found = {}
    for _, therm_scale, trap_scale in best_scales(therm_values, trap_values, TOP_SCALES):
        rows = pair_lists(therm_period, therm_scale)
        cols = pair_lists(trap_period, trap_scale)
        for position in range(4):
            found.setdefault(relabel(zip(rows[position >> 1], cols[position & 1])), (position, therm_scale, trap_scale))
    return found


def fresh_counts(keys, start, length):
    """Reads after each of length samples of the periodic keys from item start, with empty records."""
    records = [None] * RECORDS
    counts = [0]
    for n in range(length):
        key = keys[(start + n) % len(keys)]
        if key not in records:
            records = [key] + records[:-1]
            counts.append(counts[-1] + 1)
        else:
            counts.append(counts[-1])
    return counts


def excursion_reads(keys, start, length, first, count):
    """Reads of the set A and set B macro over length samples from item start, with empty records
    and samples first to first + count - 1 on set B."""
    records = [None] * RECORDS
    reads = [0, 0]
    for n in range(length):
        word_set = 1 if first <= n < first + count else 0
        key = (word_set, keys[(start + n) % len(keys)])
        if key not in records:
            records = [key] + records[:-1]
            reads[word_set] += 1
    return reads


def smallest_gap(cap, writes, packets):
    """Fewest samples between writes (over writes of them) that keep the writes within cap per mille."""
    return -(-1000 * writes // cap) - writes * (1 + packets)


def capped_schedules(keys, cap, excursions, floor):
    """Worst schedule of each kind for one key sequence: (kind, score, reads of A, clocked of B,
    cycles, phase, segments). A segment is a write, then gap samples, with an optional excursion.

    A read needs a new key, a write or a SWAP just before it, so the share of samples that change
    key bounds each kind. Gaps whose bound can't pass floor[kind] are skipped.
    """
    size = len(keys)
    changes = sum(keys[n] != keys[n - 1] for n in range(size))
    regular = smallest_gap(cap, 1, 0)
    paired = smallest_gap(cap, 2, 0)
    extended = smallest_gap(cap, 1, 2)
    found = {}

    def bound(kind, resets, gap, packets):
        return (1000000 * (resets * size + gap * changes)) // (size * (gap + packets)) > floor.get(kind, -1)

    # The bounds fall as the gap grows, so the smallest gaps decide whether the counts are needed.
    # An excursion is bounded with three resets (write, SWAP back and one spare) to keep that true.
    if not (bound("writes", 1, regular, 1) or bound("two gaps", 2, paired, 2)
            or (excursions and bound("excursion", 3, extended, 3))):
        return []
    longest = max(regular, paired) + size
    counts = [fresh_counts(keys, start, longest) for start in range(size)]

    def consider(kind, phase, segments, reads, clocked, cycles):
        score = (1000000 * reads) // cycles
        if kind not in found or score > found[kind][1]:
            found[kind] = (kind, score, reads, clocked, cycles, phase, segments)

    # one write every gap samples
    for gap in range(regular, regular + size):
        if not bound("writes", 1, gap, 1):
            continue
        turns = size // math.gcd(size, gap)
        for phase in range(math.gcd(size, gap)):
            reads = sum(counts[(phase + turn * gap) % size][gap] for turn in range(turns))
            consider("writes", phase, ((gap, None),), reads, turns, turns * (gap + 1))

    # two writes with unequal gaps in turn
    for total in range(paired, paired + size):
        if not bound("two gaps", 2, total, 2):
            continue
        turns = size // math.gcd(size, total)
        for short in range(1, (total + 1) // 2):
            for phase in range(math.gcd(size, total)):
                reads = 0
                for turn in range(turns):
                    start = (phase + turn * total) % size
                    reads += counts[start][short] + counts[(start + short) % size][total - short]
                consider("two gaps", phase, ((short, None), (total - short, None)), reads, 2 * turns, turns * (total + 2))

    # one write and one excursion on set B per gap, two SWAP packets each
    for gap in range(extended, extended + size):
        if not excursions or not bound("excursion", 3, gap, 3):
            continue
        turns = size // math.gcd(size, gap)
        cache = {}
        for count in range(1, EXCURSION_SAMPLES + 1):
            for first in range(gap - count + 1):
                for phase in range(math.gcd(size, gap)):
                    reads = [0, 0]
                    for turn in range(turns):
                        start = (phase + turn * gap) % size
                        if (start, first, count) not in cache:
                            cache[(start, first, count)] = excursion_reads(keys, start, gap, first, count)
                        part = cache[(start, first, count)]
                        reads[0] += part[0]
                        reads[1] += part[1]
                    consider("excursion", phase, ((gap, (first, count)),), reads[0], reads[1] + turns,
                             turns * (gap + 3))
    return list(found.values())


# Per process: results of each key sequence, and the worst score of each kind so far
SEQUENCE_RESULTS = {}
FLOORS = {}


def evaluate_capped(job):
    """The worst schedule of each kind for one pattern, over every position and scale pair."""
    family, pattern, cap, excursions = job
    powers = [level_power(level) for level in pattern]
    window = window_length(len(pattern))
    therm_values, trap_values = state_trace(powers, WARMUP_SAMPLES, window)
    length = steady_period(therm_values, trap_values, len(pattern))
    excursions = excursions or length <= EXCURSION_PERIOD
    floor = FLOORS.setdefault(cap, {})
    if len(pattern) <= CAPPED_PERIOD:
        sequences = period_sequences(therm_values, trap_values, length)
    else:
        sequences = chosen_sequences(therm_values, trap_values, length)
    worst = {}
    for keys, (position, therm_scale, trap_scale) in sequences.items():
        # A sequence skipped below the floor of its process can't be the worst; its memo entry may be
        # partial, which is safe for the same reason.
        memo = (keys, cap, excursions)
        if memo not in SEQUENCE_RESULTS:
            SEQUENCE_RESULTS[memo] = capped_schedules(keys, cap, excursions, floor)
        for kind, score, reads, clocked, cycles, phase, segments in SEQUENCE_RESULTS[memo]:
            if kind not in worst or score > worst[kind][0]:
                worst[kind] = (score, family, pattern, position, therm_scale, trap_scale, length, phase, segments)
            floor[kind] = max(floor.get(kind, -1), score)
    return [(kind,) + result for kind, result in worst.items()]


def schedule_packets(phase, segments, count):
    """Packets before each traced sample (W for a table write to the position, S for a SWAP) and the
    set that is active before the first of them."""
    total = sum(gap for gap, _ in segments)
    cycle = [""] * total
    base = 0
    for gap, excursion in segments:
        cycle[base] += "W"
        if excursion:
            first, samples = excursion
            cycle[base + first] += "S"
            # an excursion that ends at the next write swaps back ahead of it, so the write still goes to set B
            end = (base + first + samples) % total
            cycle[end] = "S" + cycle[end]
        base += gap
    # set A is active at every write, so a SWAP ahead of the first write ends an excursion on set B
    start = cycle[0][:cycle[0].index("W")].count("S")
    offset = (WARMUP_SAMPLES - RECORD_PREROLL - phase) % total
    return [cycle[(offset + n) % total] for n in range(count)], (start + "".join(cycle[:offset]).count("S")) % 2


def macro_clocks(entries, packets, counted_from=0, active=0):
    """Clocked cycles of the set A and set B macro of one position, and the cycles counted.

    packets[n] holds the packets before sample n: S for a SWAP, W for a table write to the position,
    which clocks the shadow macro and clears the records. Samples before counted_from and their
    packets only fill the records.
    """
    records = [None] * RECORDS
    clocked = [0, 0]
    cycles = 0
    for n, entry in enumerate(entries):
        counted = n >= counted_from
        for packet in packets[n]:
            if packet == "S":
                active ^= 1
            elif packet == "W":
                records = [None] * RECORDS
                clocked[active ^ 1] += counted
            else:
                raise ValueError(f"unknown packet {packet!r}")
            cycles += counted
        cycles += counted
        key = (active, entry)
        if key not in records:
            records = [key] + records[:-1]
            clocked[active] += counted
    return clocked, cycles


def confirm_capped(result):
    """Macro rates of a capped result over the whole window from the traced states: the position's
    set A macro, its set B macro and the write share, all per mille of cycles."""
    kind, _, family, pattern, position, therm_scale, trap_scale, period, phase, segments = result
    total = sum(gap for gap, _ in segments)
    cycle = period * total // math.gcd(period, total)
    window = -(-WINDOW_SAMPLES // cycle) * cycle
    powers = [level_power(level) for level in pattern]
    therm_values, trap_values = state_trace(powers, WARMUP_SAMPLES, window)
    rows = pair_lists(therm_values, therm_scale)[position >> 1]
    cols = pair_lists(trap_values, trap_scale)[position & 1]
    packets, active = schedule_packets(phase, segments, len(rows))
    clocked, cycles = macro_clocks([(row << 6) | col for row, col in zip(rows, cols)], packets, RECORD_PREROLL, active)
    writes = sum(text.count("W") for text in packets[RECORD_PREROLL:])
    return permille(clocked + [writes], cycles)


def describe_schedule(result):
    kind, _, family, pattern, position, therm_scale, trap_scale, period, phase, segments = result
    if kind == "writes":
        plan = f"a table write every {segments[0][0]} samples"
    elif kind == "two gaps":
        plan = f"table writes {segments[0][0]} and {segments[1][0]} samples apart in turn"
    else:
        gap, (first, count) = segments[0]
        samples = f"sample {first + 1}" if count == 1 else f"samples {first + 1} to {first + count}"
        plan = f"a table write every {gap} samples, {samples} after it on set B between two SWAPs"
    return (f"position {position:02b}  THERM_SCALE {therm_scale:5d} TRAP_SCALE {trap_scale:5d}  "
            f"{family} pattern {compact(pattern)}, {plan}, first write before sample {phase % len(pattern) + 1}")


def shadow_verdict(rate):
    relation = "above" if rate > SHADOW_LIMIT_PERMILLE else "within"
    return f"{relation} {SHADOW_LIMIT_PERMILLE}"


def report_capped(results, cap):
    for kind, title in (("writes", "table writes evenly spaced"),
                        ("two gaps", "table writes at two gaps in turn"),
                        ("excursion", "table writes and a SWAP excursion on set B")):
        members = sorted((result for result in results if result[0] == kind), key=lambda result: result[1], reverse=True)
        if not members:
            raise RuntimeError(f"no {kind} results")
        confirmed = sorted(((confirm_capped(result), result) for result in members[:CONFIRMED_INPUTS]),
                           key=lambda item: (item[0][0], -item[0][2]), reverse=True)
        print(f"with {title}, writes within {cap} per mille, the worst {REPORTED_INPUTS} of {CONFIRMED_INPUTS} recounted:")
        for rates, result in confirmed[:REPORTED_INPUTS]:
            print(f"  {describe_schedule(result)}")
            print(f"    set A (active) {rates[0]}, set B {rates[1]}, writes {rates[2]} per mille "
                  f"({verdict(rates[0])} for the active macro; set B {shadow_verdict(rates[1])})")


def permille(reads, samples):
    return [(2000 * read + samples) // (2 * samples) for read in reads]


PATTERN_FAMILIES = ("periodic", "burst", "thermal", "orbit")


def compact(pattern):
    """L7x3,L0x40 for runs of one level."""
    runs = []
    for level in pattern:
        if runs and runs[-1][0] == level:
            runs[-1][1] += 1
        else:
            runs.append([level, 1])
    return ",".join(f"L{level}" if count == 1 else f"L{level}x{count}" for level, count in runs)


def describe(result):
    kind, pattern, rates, therm_scale, trap_scale = result
    if kind in PATTERN_FAMILIES:
        text = f"{kind} pattern " + compact(pattern)
    elif kind == "swap":
        text = "pattern " + compact(pattern) + ", SWAP after every period"
    elif kind == "write":
        text = "pattern " + compact(pattern) + ", table write to the position after every period"
    else:
        text = f"{kind} seed {pattern}"
    rates = " ".join(f"{rate:4d}" for rate in rates)
    return f"{rates}  THERM_SCALE {therm_scale:5d} TRAP_SCALE {trap_scale:5d}  {text}"


def verdict(rate):
    if rate > BUDGET_LIMIT_PERMILLE:
        return f"above {BUDGET_LIMIT_PERMILLE}"
    if rate > PLANNED_PERMILLE:
        return f"within {BUDGET_LIMIT_PERMILLE}, above {PLANNED_PERMILLE}"
    return f"within {PLANNED_PERMILLE}"


def report_short(short):
    # a position's rate counts both macros; the power limits hold for each macro. The write family
    # is ranked by its active macro, the position's rate less the write cycles.
    for family, title, macros, rank in (
            ("swap", "a SWAP after every period, both sets at the same scales", "sets A and B",
             lambda result: (max(result[2]), sum(result[2]))),
            ("write", "a table write to the position after every period", "active and shadow",
             lambda result: (max(result[2]) - write_permille(len(result[1])), max(result[2])))):
        worst_short = max((result for result in short if result[0] == family), key=rank)
        rates = macro_permille(worst_short)
        print(f"with {title}:")
        print(f"  {describe(worst_short)}  ({verdict(max(worst_short[2]))} for the position)")
        print(f"  macros of that position, {macros}: {rates[0]} {rates[1]} per mille "
              f"({verdict(max(rates))} for one macro)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=3, help="worker processes")
    parser.add_argument("--seed", type=int, default=7, help="seed of the random patterns")
    parser.add_argument("--short", action="store_true",
                        help="only the short orbits with a SWAP or a table write after every period")
    parser.add_argument("--max-write-permille", type=int, metavar="N",
                        help="only patterns with table writes to the position, at most N per mille of cycles")
    arguments = parser.parse_args()
    if arguments.max_write_permille is not None and not 0 < arguments.max_write_permille <= 1000:
        parser.error("--max-write-permille takes 1 to 1000")

    start = time.monotonic()
    if arguments.max_write_permille is not None:
        cap = arguments.max_write_permille
        capped_jobs = [(family, pattern, cap, False) for family, pattern in capped_patterns(arguments.seed)]
        with multiprocessing.Pool(arguments.jobs) as pool:
            results = []
            for batch in pool.imap(evaluate_capped, capped_jobs, chunksize=16):
                results.extend(batch)

            # excursions again for the worst longer patterns of the write-only schedules
            ranked = sorted((result for result in results if result[0] in ("writes", "two gaps")),
                            key=lambda result: result[1], reverse=True)
            refined = []
            for result in ranked:
                if result[7] > EXCURSION_PERIOD and (result[2], result[3]) not in refined:
                    refined.append((result[2], result[3]))
                if len(refined) == EXCURSION_PATTERNS:
                    break
            for batch in pool.imap(evaluate_capped, [(family, pattern, cap, True) for family, pattern in refined]):
                results.extend(batch)
        print(f"shifts: fast {FAST_SHIFT} slow {SLOW_SHIFT} attack {ATTACK_SHIFT} release {RELEASE_SHIFT}; "
              f"{len(capped_jobs)} patterns, every scale up to period {CAPPED_PERIOD}, with table writes to the "
              f"position at most {cap} per mille of cycles; excursions up to period {EXCURSION_PERIOD} and for "
              f"the worst {len(refined)} longer patterns; {time.monotonic() - start:.0f} s on {arguments.jobs} processes")
        print("worst set A (active) macro read rate, per mille of all cycles, packets included:")
        report_capped(results, cap)
        return 0

    short_jobs = [(family, pattern, TOP_SCALES) for family, pattern in short_patterns()]
    if arguments.short:
        with multiprocessing.Pool(arguments.jobs) as pool:
            short = []
            for batch in pool.imap_unordered(evaluate_pattern, short_jobs, chunksize=4):
                short.extend(batch)
        print(f"shifts: fast {FAST_SHIFT} slow {SLOW_SHIFT} attack {ATTACK_SHIFT} release {RELEASE_SHIFT}; "
              f"{len(short_jobs)} short orbits with a SWAP or a table write after every period; "
              f"{time.monotonic() - start:.0f} s on {arguments.jobs} processes")
        report_short(short)
        return 0

    jobs = [(family, pattern, TOP_SCALES) for family, pattern in patterns(arguments.seed)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = []
        for batch in pool.imap_unordered(evaluate_pattern, jobs, chunksize=2):
            results.extend(batch)

        # the worst long patterns again, with more scales of each axis paired
        ranked = sorted((result for result in results if len(result[1]) > EXHAUSTIVE_PERIOD),
                        key=lambda result: (max(result[2]), sum(result[2])), reverse=True)
        refined = []
        for family, pattern, _, _, _ in ranked:
            if (family, pattern) not in refined:
                refined.append((family, pattern))
            if len(refined) == REFINED_PATTERNS:
                break
        refined_jobs = [(family, pattern, REFINED_TOP_SCALES) for family, pattern in refined]
        for batch in pool.imap_unordered(evaluate_pattern, refined_jobs):
            results.extend(batch)
        noise_jobs = [(kind, seed) for kind in ("uniform", "gauss") for seed in range(3)]
        for batch in pool.imap_unordered(evaluate_noise, noise_jobs):
            results.extend(batch)
        short = []
        for batch in pool.imap_unordered(evaluate_pattern, short_jobs, chunksize=4):
            short.extend(batch)

        # the pattern with the highest rate of any position, the highest peak level and the shortest
        # period, over every scale pair: the workload case's pattern
        worst_rate = max(max(result[2]) for result in results)
        candidates = sorted({result[:2] for result in results if max(result[2]) == worst_rate and result[0] in PATTERN_FAMILIES},
                            key=lambda candidate: (-max(candidate[1]), len(candidate[1]), candidate[1]))
        total = worst_total(*candidates[0])
    elapsed = time.monotonic() - start

    print(f"shifts: fast {FAST_SHIFT} slow {SLOW_SHIFT} attack {ATTACK_SHIFT} release {RELEASE_SHIFT}; "
          f"{WARMUP_SAMPLES} samples settle, whole periods of at least {WINDOW_SAMPLES} counted; "
          f"{len(jobs)} patterns, every scale up to period {EXHAUSTIVE_PERIOD}, the worst {REFINED_PATTERNS} longer ones refined, "
          f"{len(short_jobs)} short ones with a SWAP or a table write after every period; "
          f"{elapsed:.0f} s on {arguments.jobs} processes")
    print("levels: " + ", ".join(f"L{n} = {level_power(n) / FULL_SCALE_POWER:.3f}" for n in range(len(LEVELS))) + " of 2^31")
    print("read rate per mille of positions 00 01 10 11")

    print("worst per position:")
    for position in range(4):
        worst = max(results, key=lambda result: (result[2][position], sum(result[2])))
        print(f"  {position:02b}: {describe(worst)}  ({verdict(worst[2][position])})")

    print("worst total of the four positions:")
    print("  " + describe(max(results, key=lambda result: (sum(result[2]), max(result[2])))))
    print("most reads of the four positions together for the worst pattern of the highest peak, every scale pair:")
    print("  " + describe(total))

    print("worst of each family:")
    for family in PATTERN_FAMILIES:
        members = [result for result in results if result[0] == family]
        print("  " + describe(max(members, key=lambda result: (max(result[2]), sum(result[2])))))
    noise = [result for result in results if result[0] not in PATTERN_FAMILIES]
    print("  " + describe(max(noise, key=lambda result: (max(result[2]), sum(result[2])))))

    example = [result for result in results if result[1] == (7, 7, 7, 0)]
    print("example L7,L7,L7,L0:")
    print("  " + describe(max(example, key=lambda result: (sum(result[2]), max(result[2])))))

    worst = max(max(result[2]) for result in results)
    print(f"worst rate {worst} per mille: {verdict(worst)} "
          f"(power limit {BUDGET_LIMIT_PERMILLE}, planned {PLANNED_PERMILLE})")

    report_short(short)
    return 0


if __name__ == "__main__":
    sys.exit(main())
