diff --git a/model/search_read_rate.py b/model/search_read_rate.py
--- a/model/search_read_rate.py
+++ b/model/search_read_rate.py
@@ -52,16 +52,29 @@
 ORBIT_PERIOD = 7
 ORBIT_LEVELS = (0, 1, 3, 5, 7)
 
-# Short orbits with a SWAP after every period, both sets at the same scales, or with a table write
-# to the position after every period. A SWAP makes each entry two keys and a write clears the
-# records, so four entries in turn then miss on every sample.
+# Short orbits with a SWAP after every period, both sets at the same scales, with a table write to
+# the position after every period, or with a SWAP, a write and a SWAP back after every period. A SWAP
+# makes each entry two keys. A write clears only the records of the set that it writes, so a write
+# alone leaves the active set's records, and a write between two SWAPs empties them; four entries in
+# turn then miss on every sample.
 SHORT_PERIODS = (2, 3, 4)
 SHORT_LEVELS = (0, 1, 2, 3, 7)
+SHORT_FAMILIES = ("swap", "write", "swap write")
 
-# Table writes within a cap on their share of all cycles. Each TBL_Q clocks the shadow macro of its
-# position, so the shadow-set limit alone keeps writes to 56 per mille of cycles. Patterns up to
-# CAPPED_PERIOD are counted over one steady period at every scale, longer ones at the scale pairs of
-# the main search. Gaps run from the smallest that the cap allows to one period above it.
+# Set written and cycles taken by the writes of each write family. Set A is active at every sample.
+WRITTEN_SET = {"write": 1, "swap write": 0}
+WRITE_PACKETS = {"write": 1, "swap write": 3}
+
+# Macro power from the clocked share: both clock edges of a clocked cycle at the 889 ps period, and leakage
+PERIOD_NS = 0.889
+CYCLE_ENERGY_PJ = 2 * 1.345
+LEAKAGE_MW = 0.13
+
+# Table writes within a cap on their share of all cycles. Each TBL_Q clocks the macro of the set that
+# it writes, so the shadow-set limit alone keeps writes to the shadow set at 56 per mille of cycles;
+# a write between two SWAPs clocks the active macro instead. Patterns up to CAPPED_PERIOD are counted
+# over one steady period at every scale, longer ones at the scale pairs of the main search. Gaps run
+# from the smallest that the cap allows to one period above it.
 SHADOW_LIMIT_PERMILLE = 56
 CAPPED_PERIOD = 28
 RELATIVE_HIGH_RUNS = range(1, 7)
@@ -69,13 +82,30 @@
 
 # A SWAP excursion runs a few samples on set B between two writes, which evicts records of set A.
 # Excursions are tried up to EXCURSION_PERIOD and for the worst longer patterns of the write-only
-# schedules.
+# schedules. Excursions without writes take no share of the cap, so their gaps run from 2 to
+# EXCURSION_GAP samples whatever the cap, with at least one sample on set A in each.
 EXCURSION_PERIOD = 9
 EXCURSION_SAMPLES = 4
 EXCURSION_PATTERNS = 60
+EXCURSION_GAP = 18
 CONFIRMED_INPUTS = 12
 REPORTED_INPUTS = 3
 
+# Contents of the records at the window's start are ranked for the worst input from at most this
+# many keys, 18,001 contents
+START_KEYS = 12
+
+# Capped schedules: the packets before the first sample of each segment, and the kinds of the report
+SEGMENT_PACKETS = {"writes": "W", "swap writes": "SWS", "swap two gaps": "SWS", "excursion": "W",
+                   "swap excursion": ""}
+CAPPED_KINDS = (
+    ("writes", "table writes evenly spaced"),
+    ("swap writes", "a SWAP, a table write and a SWAP back, evenly spaced"),
+    ("swap two gaps", "a SWAP, a table write and a SWAP back, at two gaps in turn"),
+    ("excursion", "table writes and a SWAP excursion on set B"),
+    ("swap excursion", "a SWAP excursion on set B without writes"),
+)
+
 # Every orbit of these periods over three levels, in the capped search only
 CAPPED_ORBIT_PERIODS = (8, 9)
 CAPPED_ORBIT_LEVELS = (0, 3, 7)
@@ -126,13 +156,13 @@
     """Reads of one position under read-on-change with three held words: four records, FIFO on a miss.
 
     With word_set, only the reads of that set's macro (key >> 12) are counted. A table write before
-    sample n, where clears[n] is true, clears the records.
+    sample n, where clears[n] names a set, clears the records of that set and leaves the others.
     """
     records = [None] * RECORDS
     reads = 0
     for n, key in enumerate(keys):
-        if clears and clears[n]:
-            records = [None] * RECORDS
+        if clears and clears[n] is not None:
+            records = [None if record is not None and record >> 12 == clears[n] else record for record in records]
         if key in records:
             continue
         records = [key] + records[:-1]
@@ -300,10 +330,11 @@
     return [((first + n) // period) % 2 for n in range(count)]
 
 
-def write_clears(period, count):
-    """Samples that follow a table write, with one write before every period."""
+def write_clears(period, count, written):
+    """The set whose records a table write clears before each traced sample, with one write before
+    every period, and None between the writes."""
     first = WARMUP_SAMPLES - RECORD_PREROLL
-    return [(first + n) % period == 0 for n in range(count)]
+    return [written if (first + n) % period == 0 else None for n in range(count)]
 
 
 def evaluate_pattern(job):
@@ -317,11 +348,11 @@
         sets = swap_sets(len(pattern), len(therm_values))
         chosen = exhaustive_scales(therm_values, trap_values, sets)
         cycles = window + window // len(pattern)
-    elif family == "write":
-        # each write clocks the shadow macro of the position that it clears
-        clears = write_clears(len(pattern), len(therm_values))
+    elif family in WRITTEN_SET:
+        # each write clocks the macro of the set that it writes at the position, for the position's rate
+        clears = write_clears(len(pattern), len(therm_values), WRITTEN_SET[family])
         chosen = exhaustive_scales(therm_values, trap_values, clears=clears)
-        cycles = window + window // len(pattern)
+        cycles = window + WRITE_PACKETS[family] * (window // len(pattern))
         for position, (reads, _, _) in enumerate(chosen):
             reads[position] += window // len(pattern)
     elif len(pattern) <= EXHAUSTIVE_PERIOD:
@@ -333,25 +364,34 @@
     return [(family, pattern, permille(reads, cycles), therm_scale, trap_scale) for reads, therm_scale, trap_scale in chosen]
 
 
-def write_permille(period):
-    """Share of cycles taken by the table writes of the write family."""
+def write_permille(period, packets=1):
+    """Share of cycles taken by the table writes of a write family."""
     window = window_length(period)
-    return permille([window // period], window + window // period)[0]
+    return permille([window // period], window + packets * (window // period))[0]
+
+
+def macro_mw(rate):
+    return LEAKAGE_MW + rate * CYCLE_ENERGY_PJ / (1000 * PERIOD_NS)
 
 
 def macro_permille(result):
     """Clocked cycles of each macro of the worst position: sets A and B for a swap result, the
-    active and the written shadow macro for a write result."""
+    active and the shadow macro for a write result. A write alone clocks the shadow macro, a write
+    between two SWAPs the active one."""
     family, pattern, rates, therm_scale, trap_scale = result
     position = rates.index(max(rates))
     powers = [level_power(level) for level in pattern]
     window = window_length(len(pattern))
     therm_values, trap_values = state_trace(powers, WARMUP_SAMPLES, window)
-    cycles = window + window // len(pattern)
-    if family == "write":
-        clears = write_clears(len(pattern), len(therm_values))
+    if family in WRITTEN_SET:
+        writes = window // len(pattern)
+        cycles = window + WRITE_PACKETS[family] * writes
+        clears = write_clears(len(pattern), len(therm_values), WRITTEN_SET[family])
         reads = position_reads(therm_values, trap_values, therm_scale, trap_scale, written=position, clears=clears)
-        return [permille(reads, cycles)[position], write_permille(len(pattern))]
+        if WRITTEN_SET[family] == 0:
+            return permille([reads[position] + writes, 0], cycles)
+        return permille([reads[position], writes], cycles)
+    cycles = window + window // len(pattern)
     sets = swap_sets(len(pattern), len(therm_values))
     return [permille(position_reads(therm_values, trap_values, therm_scale, trap_scale, sets, word_set), cycles)[position]
             for word_set in range(2)]
@@ -430,9 +470,9 @@
 
 
 def short_patterns():
-    """Every short orbit, with a SWAP and with a table write after every period."""
+    """Every short orbit, with a SWAP, with a table write and with a write between two SWAPs after every period."""
     orbits = [pattern for period in SHORT_PERIODS for pattern in every_orbit(period, SHORT_LEVELS)]
-    return [(family, pattern) for family in ("swap", "write") for pattern in orbits]
+    return [(family, pattern) for family in SHORT_FAMILIES for pattern in orbits]
 
 
 def four_record_patterns(generator):
@@ -569,18 +609,55 @@
     return counts
 
 
-def excursion_reads(keys, start, length, first, count):
-    """Reads of the set A and set B macro over length samples from item start, with empty records
-    and samples first to first + count - 1 on set B."""
-    records = [None] * RECORDS
-    reads = [0, 0]
-    for n in range(length):
-        word_set = 1 if first <= n < first + count else 0
-        key = (word_set, keys[(start + n) % len(keys)])
-        if key not in records:
-            records = [key] + records[:-1]
-            reads[word_set] += 1
-    return reads
+def steady_reads(keys):
+    """Reads of periodic keys of one set in the steady state from empty records, and the number of
+    periods over which the records repeat."""
+    records = (None,) * RECORDS
+    seen = {}
+    reads = []
+    while records not in seen:
+        seen[records] = len(reads)
+        current = list(records)
+        count = 0
+        for key in keys:
+            if key not in current:
+                current = [key] + current[:-1]
+                count += 1
+        records = tuple(current)
+        reads.append(count)
+    loop = reads[seen[records]:]
+    return sum(loop), len(loop)
+
+
+def schedule_clocks(keys, phase, gap, excursion, write):
+    """Clocked cycles of the set A and set B macro over one steady period of a schedule, and its cycles.
+
+    Each segment of gap samples starts with a table write to set B where write is 1, and runs samples
+    first to first + count - 1 of it on set B between two SWAPs. The write clears set B's records
+    only, so set A's records carry over, and the segments run from empty records until the records
+    at a segment's start repeat.
+    """
+    size = len(keys)
+    first, count = excursion
+    records = (None,) * RECORDS
+    start = phase % size
+    seen = {}
+    totals = []
+    while (records, start) not in seen:
+        seen[(records, start)] = len(totals)
+        current = [None if write and record is not None and record[0] == 1 else record for record in records]
+        clocked = [0, write]
+        for n in range(gap):
+            word_set = 1 if first <= n < first + count else 0
+            key = (word_set, keys[(start + n) % size])
+            if key not in current:
+                current = [key] + current[:-1]
+                clocked[word_set] += 1
+        records = tuple(current)
+        totals.append(clocked)
+        start = (start + gap) % size
+    loop = totals[seen[(records, start)]:]
+    return [sum(part[0] for part in loop), sum(part[1] for part in loop)], len(loop) * (gap + 2 + write)
 
 
 def smallest_gap(cap, writes, packets):
@@ -589,76 +666,79 @@
 
 
 def capped_schedules(keys, cap, excursions, floor):
-    """Worst schedule of each kind for one key sequence: (kind, score, reads of A, clocked of B,
+    """Worst schedule of each kind for one key sequence: (kind, score, clocked of A, clocked of B,
     cycles, phase, segments). A segment is a write, then gap samples, with an optional excursion.
 
-    A read needs a new key, a write or a SWAP just before it, so the share of samples that change
-    key bounds each kind. Gaps whose bound can't pass floor[kind] are skipped.
+    Set A is active. A write alone goes to set B and clears only set B's records, so set A reads as
+    it would without writes. A SWAP, the write and a SWAP back write set A instead: that empties set
+    A's records and clocks its macro. A read of set A needs a new key, such a write or a SWAP just
+    before it, so the share of samples that change key bounds each kind. Gaps whose bound can't pass
+    floor[kind] are skipped.
     """
     size = len(keys)
     changes = sum(keys[n] != keys[n - 1] for n in range(size))
-    regular = smallest_gap(cap, 1, 0)
-    paired = smallest_gap(cap, 2, 0)
-    extended = smallest_gap(cap, 1, 2)
+    regular = max(1, smallest_gap(cap, 1, 0))
+    swapped = max(1, smallest_gap(cap, 1, 2))
+    paired = max(2, smallest_gap(cap, 2, 2))
     found = {}
 
     def bound(kind, resets, gap, packets):
         return (1000000 * (resets * size + gap * changes)) // (size * (gap + packets)) > floor.get(kind, -1)
 
-    # The bounds fall as the gap grows, so the smallest gaps decide whether the counts are needed.
-    # An excursion is bounded with three resets (write, SWAP back and one spare) to keep that true.
-    if not (bound("writes", 1, regular, 1) or bound("two gaps", 2, paired, 2)
-            or (excursions and bound("excursion", 3, extended, 3))):
-        return []
-    longest = max(regular, paired) + size
-    counts = [fresh_counts(keys, start, longest) for start in range(size)]
-
-    def consider(kind, phase, segments, reads, clocked, cycles):
-        score = (1000000 * reads) // cycles
+    def consider(kind, phase, segments, clocked_a, clocked_b, cycles):
+        score = (1000000 * clocked_a) // cycles
         if kind not in found or score > found[kind][1]:
-            found[kind] = (kind, score, reads, clocked, cycles, phase, segments)
+            found[kind] = (kind, score, clocked_a, clocked_b, cycles, phase, segments)
 
-    # one write every gap samples
+    # one write every gap samples; set A reads its steady share whatever the gap and phase
+    reads, periods = steady_reads(keys)
     for gap in range(regular, regular + size):
-        if not bound("writes", 1, gap, 1):
-            continue
-        turns = size // math.gcd(size, gap)
-        for phase in range(math.gcd(size, gap)):
-            reads = sum(counts[(phase + turn * gap) % size][gap] for turn in range(turns))
-            consider("writes", phase, ((gap, None),), reads, turns, turns * (gap + 1))
-
-    # two writes with unequal gaps in turn
-    for total in range(paired, paired + size):
-        if not bound("two gaps", 2, total, 2):
+        if not bound("writes", 0, gap, 1):
             continue
-        turns = size // math.gcd(size, total)
-        for short in range(1, (total + 1) // 2):
-            for phase in range(math.gcd(size, total)):
-                reads = 0
-                for turn in range(turns):
-                    start = (phase + turn * total) % size
-                    reads += counts[start][short] + counts[(start + short) % size][total - short]
-                consider("two gaps", phase, ((short, None), (total - short, None)), reads, 2 * turns, turns * (total + 2))
-
-    # one write and one excursion on set B per gap, two SWAP packets each
-    for gap in range(extended, extended + size):
-        if not excursions or not bound("excursion", 3, gap, 3):
-            continue
-        turns = size // math.gcd(size, gap)
-        cache = {}
-        for count in range(1, EXCURSION_SAMPLES + 1):
-            for first in range(gap - count + 1):
-                for phase in range(math.gcd(size, gap)):
-                    reads = [0, 0]
+        length = periods * size * gap // math.gcd(periods * size, gap)
+        consider("writes", 0, ((gap, None),), reads * length // (periods * size), length // gap, length + length // gap)
+
+    # The bounds fall as the gap grows, so the smallest gaps decide whether the counts are needed. A
+    # write between two SWAPs is bounded with two resets, its own clock and the read after it.
+    if bound("swap writes", 2, swapped, 3) or bound("swap two gaps", 4, paired, 6):
+        longest = max(swapped, paired) + size
+        counts = [fresh_counts(keys, start, longest) for start in range(size)]
+
+        # a SWAP, a write and a SWAP back every gap samples
+        for gap in range(swapped, swapped + size):
+            if not bound("swap writes", 2, gap, 3):
+                continue
+            turns = size // math.gcd(size, gap)
+            for phase in range(math.gcd(size, gap)):
+                reads = sum(counts[(phase + turn * gap) % size][gap] for turn in range(turns))
+                consider("swap writes", phase, ((gap, None),), reads + turns, 0, turns * (gap + 3))
+
+        # two of them with unequal gaps in turn
+        for total in range(paired, paired + size):
+            if not bound("swap two gaps", 4, total, 6):
+                continue
+            turns = size // math.gcd(size, total)
+            for short in range(1, (total + 1) // 2):
+                for phase in range(math.gcd(size, total)):
+                    reads = 0
                     for turn in range(turns):
-                        start = (phase + turn * gap) % size
-                        if (start, first, count) not in cache:
-                            cache[(start, first, count)] = excursion_reads(keys, start, gap, first, count)
-                        part = cache[(start, first, count)]
-                        reads[0] += part[0]
-                        reads[1] += part[1]
-                    consider("excursion", phase, ((gap, (first, count)),), reads[0], reads[1] + turns,
-                             turns * (gap + 3))
+                        start = (phase + turn * total) % size
+                        reads += counts[start][short] + counts[(start + short) % size][total - short]
+                    consider("swap two gaps", phase, ((short, None), (total - short, None)), reads + 2 * turns, 0,
+                             turns * (total + 6))
+
+    # one excursion on set B per gap, after a write to set B or without one; the SWAP back is one reset
+    if excursions:
+        for kind, write, gaps in (("excursion", 1, range(swapped, swapped + size)),
+                                  ("swap excursion", 0, range(2, EXCURSION_GAP + 1))):
+            for gap in gaps:
+                if not bound(kind, 1, gap, 2 + write):
+                    continue
+                for count in range(1, min(EXCURSION_SAMPLES, gap - 1) + 1):
+                    for first in range(gap - count + 1):
+                        for phase in range(math.gcd(size, gap)):
+                            clocked, cycles = schedule_clocks(keys, phase, gap, (first, count), write)
+                            consider(kind, phase, ((gap, (first, count)),), clocked[0], clocked[1], cycles)
     return list(found.values())
 
 
@@ -694,35 +774,43 @@
     return [(kind,) + result for kind, result in worst.items()]
 
 
-def schedule_packets(phase, segments, count):
+def schedule_packets(phase, segments, count, write="W"):
     """Packets before each traced sample (W for a table write to the position, S for a SWAP) and the
-    set that is active before the first of them."""
+    set that is active before the first of them. Each segment starts with the packets of write: W for
+    a write alone, SWS for a write between two SWAPs, none for an excursion without writes."""
     total = sum(gap for gap, _ in segments)
     cycle = [""] * total
     base = 0
+    closing = 0
     for gap, excursion in segments:
-        cycle[base] += "W"
+        cycle[base] += write
         if excursion:
             first, samples = excursion
             cycle[base + first] += "S"
             # an excursion that ends at the next write swaps back ahead of it, so the write still goes to set B
             end = (base + first + samples) % total
             cycle[end] = "S" + cycle[end]
+            closing = end == 0
         base += gap
-    # set A is active at every write, so a SWAP ahead of the first write ends an excursion on set B
-    start = cycle[0][:cycle[0].index("W")].count("S")
+    # set A is active at the start of every segment, so an excursion that closes at the first one starts on set B
     offset = (WARMUP_SAMPLES - RECORD_PREROLL - phase) % total
-    return [cycle[(offset + n) % total] for n in range(count)], (start + "".join(cycle[:offset]).count("S")) % 2
+    return [cycle[(offset + n) % total] for n in range(count)], (closing + "".join(cycle[:offset]).count("S")) % 2
 
 
-def macro_clocks(entries, packets, counted_from=0, active=0):
+def macro_clocks(entries, packets, counted_from=0, active=0, records=None):
     """Clocked cycles of the set A and set B macro of one position, and the cycles counted.
 
     packets[n] holds the packets before sample n: S for a SWAP, W for a table write to the position,
-    which clocks the shadow macro and clears the records. Samples before counted_from and their
-    packets only fill the records.
+    which clocks the shadow macro and clears the shadow set's records. Samples before counted_from
+    and their packets only fill the records, which start as given or invalid.
     """
-    records = [None] * RECORDS
+    clocked, cycles, _ = play(entries, packets, counted_from, active, records)
+    return clocked, cycles
+
+
+def play(entries, packets, counted_from, active, records):
+    """macro_clocks, and the records after the last sample."""
+    records = list(records) if records else [None] * RECORDS
     clocked = [0, 0]
     cycles = 0
     for n, entry in enumerate(entries):
@@ -731,8 +819,9 @@
             if packet == "S":
                 active ^= 1
             elif packet == "W":
-                records = [None] * RECORDS
-                clocked[active ^ 1] += counted
+                written = active ^ 1
+                records = [None if record is not None and record[0] == written else record for record in records]
+                clocked[written] += counted
             else:
                 raise ValueError(f"unknown packet {packet!r}")
             cycles += counted
@@ -741,12 +830,12 @@
         if key not in records:
             records = [key] + records[:-1]
             clocked[active] += counted
-    return clocked, cycles
+    return clocked, cycles, tuple(records)
 
 
-def confirm_capped(result):
-    """Macro rates of a capped result over the whole window from the traced states: the position's
-    set A macro, its set B macro and the write share, all per mille of cycles."""
+def capped_trace(result):
+    """Entries, packets and the set active at the start of the trace of a capped result, over whole
+    schedule periods of at least the window."""
     kind, _, family, pattern, position, therm_scale, trap_scale, period, phase, segments = result
     total = sum(gap for gap, _ in segments)
     cycle = period * total // math.gcd(period, total)
@@ -755,24 +844,86 @@
     therm_values, trap_values = state_trace(powers, WARMUP_SAMPLES, window)
     rows = pair_lists(therm_values, therm_scale)[position >> 1]
     cols = pair_lists(trap_values, trap_scale)[position & 1]
-    packets, active = schedule_packets(phase, segments, len(rows))
-    clocked, cycles = macro_clocks([(row << 6) | col for row, col in zip(rows, cols)], packets, RECORD_PREROLL, active)
+    packets, active = schedule_packets(phase, segments, len(rows), SEGMENT_PACKETS[kind])
+    return [(row << 6) | col for row, col in zip(rows, cols)], packets, active
+
+
+def confirm_capped(result):
+    """Macro rates of a capped result over the whole window from the traced states: the position's
+    set A macro, its set B macro and the write share, all per mille of cycles."""
+    entries, packets, active = capped_trace(result)
+    clocked, cycles = macro_clocks(entries, packets, RECORD_PREROLL, active)
     writes = sum(text.count("W") for text in packets[RECORD_PREROLL:])
     return permille(clocked + [writes], cycles)
 
 
+def start_contents(keys):
+    """Every content of the records: each record invalid or one of the keys, no key in two records."""
+    for valid in range(RECORDS + 1):
+        for places in itertools.combinations(range(RECORDS), valid):
+            for chosen in itertools.permutations(keys, valid):
+                content = [None] * RECORDS
+                for place, key in zip(places, chosen):
+                    content[place] = key
+                yield tuple(content)
+
+
+def rank_starts(result):
+    """Set A's rate over the window of a capped result for every content of the records at the
+    window's start, built from the keys that the window uses: (rate, content) of the worst, of the
+    content that the preroll leaves, of invalid records, and the number of contents counted."""
+    entries, packets, active = capped_trace(result)
+    _, _, records = play(entries[:RECORD_PREROLL], packets[:RECORD_PREROLL], 0, active, None)
+    for text in packets[:RECORD_PREROLL]:
+        active ^= text.count("S") & 1
+    entries = entries[RECORD_PREROLL:]
+    packets = packets[RECORD_PREROLL:]
+    keys = set()
+    word_set = active
+    for entry, text in zip(entries, packets):
+        word_set ^= text.count("S") & 1
+        keys.add((word_set, entry))
+    if len(keys) > START_KEYS:
+        return None
+
+    def rate(content):
+        clocked, cycles = macro_clocks(entries, packets, 0, active, content)
+        return permille(clocked, cycles)[0]
+
+    worst = None
+    counted = 0
+    for content in start_contents(sorted(keys)):
+        counted += 1
+        value = rate(content)
+        if worst is None or value > worst[0]:
+            worst = (value, content)
+    return worst, (rate(records), records), (rate(None), (None,) * RECORDS), counted
+
+
+def describe_records(content):
+    """rec0 to rec3 as set and entry address, the address {row pair, column pair} of the position's macro."""
+    return " ".join("invalid" if record is None else f"{'AB'[record[0]]}:{((record[1] >> 6) << 4) | (record[1] & 63):#04x}"
+                    for record in content)
+
+
 def describe_schedule(result):
     kind, _, family, pattern, position, therm_scale, trap_scale, period, phase, segments = result
     if kind == "writes":
         plan = f"a table write every {segments[0][0]} samples"
-    elif kind == "two gaps":
-        plan = f"table writes {segments[0][0]} and {segments[1][0]} samples apart in turn"
+    elif kind == "swap writes":
+        plan = f"a SWAP, a table write and a SWAP back every {segments[0][0]} samples"
+    elif kind == "swap two gaps":
+        plan = f"a SWAP, a table write and a SWAP back {segments[0][0]} and {segments[1][0]} samples apart in turn"
     else:
         gap, (first, count) = segments[0]
         samples = f"sample {first + 1}" if count == 1 else f"samples {first + 1} to {first + count}"
-        plan = f"a table write every {gap} samples, {samples} after it on set B between two SWAPs"
+        if kind == "excursion":
+            plan = f"a table write every {gap} samples, {samples} after it on set B between two SWAPs"
+        else:
+            plan = f"no writes, every {gap} samples {samples} on set B between two SWAPs"
+    first = "segment" if kind == "swap excursion" else "write"
     return (f"position {position:02b}  THERM_SCALE {therm_scale:5d} TRAP_SCALE {trap_scale:5d}  "
-            f"{family} pattern {compact(pattern)}, {plan}, first write before sample {phase % len(pattern) + 1}")
+            f"{family} pattern {compact(pattern)}, {plan}, first {first} before sample {phase % len(pattern) + 1}")
 
 
 def shadow_verdict(rate):
@@ -780,10 +931,18 @@
     return f"{relation} {SHADOW_LIMIT_PERMILLE}"
 
 
+def describe_starts(ranked):
+    if ranked is None:
+        return f"record contents at the window's start not ranked: more than {START_KEYS} keys in the window"
+    (rate, content), (preroll_rate, preroll), (invalid_rate, _), counted = ranked
+    return (f"record content at the window's start ranked worst of {counted}: {describe_records(content)}, "
+            f"set A {rate} per mille {macro_mw(rate):.2f} mW; after the preroll {describe_records(preroll)}, "
+            f"{preroll_rate}; all invalid, {invalid_rate}")
+
+
 def report_capped(results, cap):
-    for kind, title in (("writes", "table writes evenly spaced"),
-                        ("two gaps", "table writes at two gaps in turn"),
-                        ("excursion", "table writes and a SWAP excursion on set B")):
+    worst = None
+    for kind, title in CAPPED_KINDS:
         members = sorted((result for result in results if result[0] == kind), key=lambda result: result[1], reverse=True)
         if not members:
             raise RuntimeError(f"no {kind} results")
@@ -792,8 +951,19 @@
         print(f"with {title}, writes within {cap} per mille, the worst {REPORTED_INPUTS} of {CONFIRMED_INPUTS} recounted:")
         for rates, result in confirmed[:REPORTED_INPUTS]:
             print(f"  {describe_schedule(result)}")
-            print(f"    set A (active) {rates[0]}, set B {rates[1]}, writes {rates[2]} per mille "
+            print(f"    set A (active) {rates[0]} per mille {macro_mw(rates[0]):.2f} mW, set B {rates[1]} per mille "
+                  f"{macro_mw(rates[1]):.2f} mW, writes {rates[2]} per mille "
                   f"({verdict(rates[0])} for the active macro; set B {shadow_verdict(rates[1])})")
+        ranked = rank_starts(confirmed[0][1])
+        print(f"  first input, {describe_starts(ranked)}")
+        if worst is None or confirmed[0][0][0] > worst[0][0]:
+            worst = confirmed[0] + (ranked,)
+
+    rates, result, ranked = worst
+    print(f"worst set A (active) macro with writes within {cap} per mille: {rates[0]} per mille, "
+          f"{macro_mw(rates[0]):.2f} mW ({verdict(rates[0])}), writes {rates[2]} per mille:")
+    print(f"  {describe_schedule(result)}")
+    print(f"  {describe_starts(ranked)}")
 
 
 def permille(reads, samples):
@@ -822,6 +992,8 @@
         text = "pattern " + compact(pattern) + ", SWAP after every period"
     elif kind == "write":
         text = "pattern " + compact(pattern) + ", table write to the position after every period"
+    elif kind == "swap write":
+        text = "pattern " + compact(pattern) + ", SWAP, table write to the position and SWAP after every period"
     else:
         text = f"{kind} seed {pattern}"
     rates = " ".join(f"{rate:4d}" for rate in rates)
@@ -838,18 +1010,21 @@
 
 def report_short(short):
     # a position's rate counts both macros; the power limits hold for each macro. The write family
-    # is ranked by its active macro, the position's rate less the write cycles.
+    # is ranked by its active macro, the position's rate less the write cycles; a write between two
+    # SWAPs clocks the active macro, so that family is ranked by the position's rate.
     for family, title, macros, rank in (
             ("swap", "a SWAP after every period, both sets at the same scales", "sets A and B",
              lambda result: (max(result[2]), sum(result[2]))),
             ("write", "a table write to the position after every period", "active and shadow",
-             lambda result: (max(result[2]) - write_permille(len(result[1])), max(result[2])))):
+             lambda result: (max(result[2]) - write_permille(len(result[1])), max(result[2]))),
+            ("swap write", "a SWAP, a table write to the position and a SWAP back after every period",
+             "active and shadow", lambda result: (max(result[2]), sum(result[2])))):
         worst_short = max((result for result in short if result[0] == family), key=rank)
         rates = macro_permille(worst_short)
         print(f"with {title}:")
         print(f"  {describe(worst_short)}  ({verdict(max(worst_short[2]))} for the position)")
-        print(f"  macros of that position, {macros}: {rates[0]} {rates[1]} per mille "
-              f"({verdict(max(rates))} for one macro)")
+        print(f"  macros of that position, {macros}: {rates[0]} {rates[1]} per mille, "
+              f"{macro_mw(rates[0]):.2f} {macro_mw(rates[1]):.2f} mW ({verdict(max(rates))} for one macro)")
 
 
 def main():
@@ -857,7 +1032,7 @@
     parser.add_argument("--jobs", type=int, default=3, help="worker processes")
     parser.add_argument("--seed", type=int, default=7, help="seed of the random patterns")
     parser.add_argument("--short", action="store_true",
-                        help="only the short orbits with a SWAP or a table write after every period")
+                        help="only the short orbits with a SWAP, a table write or both after every period")
     parser.add_argument("--max-write-permille", type=int, metavar="N",
                         help="only patterns with table writes to the position, at most N per mille of cycles")
     arguments = parser.parse_args()
@@ -874,7 +1049,7 @@
                 results.extend(batch)
 
             # excursions again for the worst longer patterns of the write-only schedules
-            ranked = sorted((result for result in results if result[0] in ("writes", "two gaps")),
+            ranked = sorted((result for result in results if result[0] in ("writes", "swap writes", "swap two gaps")),
                             key=lambda result: result[1], reverse=True)
             refined = []
             for result in ranked:
@@ -888,7 +1063,8 @@
               f"{len(capped_jobs)} patterns, every scale up to period {CAPPED_PERIOD}, with table writes to the "
               f"position at most {cap} per mille of cycles; excursions up to period {EXCURSION_PERIOD} and for "
               f"the worst {len(refined)} longer patterns; {time.monotonic() - start:.0f} s on {arguments.jobs} processes")
-        print("worst set A (active) macro read rate, per mille of all cycles, packets included:")
+        print("worst set A (active) macro clocks, per mille of all cycles, packets included; "
+              "a write clocks the macro of the set that it writes and clears only that set's records:")
         report_capped(results, cap)
         return 0
 
@@ -899,7 +1075,7 @@
             for batch in pool.imap_unordered(evaluate_pattern, short_jobs, chunksize=4):
                 short.extend(batch)
         print(f"shifts: fast {FAST_SHIFT} slow {SLOW_SHIFT} attack {ATTACK_SHIFT} release {RELEASE_SHIFT}; "
-              f"{len(short_jobs)} short orbits with a SWAP or a table write after every period; "
+              f"{len(short_jobs)} short orbits with a SWAP, a table write or both after every period; "
               f"{time.monotonic() - start:.0f} s on {arguments.jobs} processes")
         report_short(short)
         return 0
@@ -940,7 +1116,7 @@
     print(f"shifts: fast {FAST_SHIFT} slow {SLOW_SHIFT} attack {ATTACK_SHIFT} release {RELEASE_SHIFT}; "
           f"{WARMUP_SAMPLES} samples settle, whole periods of at least {WINDOW_SAMPLES} counted; "
           f"{len(jobs)} patterns, every scale up to period {EXHAUSTIVE_PERIOD}, the worst {REFINED_PATTERNS} longer ones refined, "
-          f"{len(short_jobs)} short ones with a SWAP or a table write after every period; "
+          f"{len(short_jobs)} short ones with a SWAP, a table write or both after every period; "
           f"{elapsed:.0f} s on {arguments.jobs} processes")
     print("levels: " + ", ".join(f"L{n} = {level_power(n) / FULL_SCALE_POWER:.3f}" for n in range(len(LEVELS))) + " of 2^31")
     print("read rate per mille of positions 00 01 10 11")
