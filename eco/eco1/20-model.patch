diff --git a/model/tmc_model.py b/model/tmc_model.py
index efc7809..d47180b 100644
--- a/model/tmc_model.py
+++ b/model/tmc_model.py
@@ -114,6 +114,9 @@ def lerp(low, high, fraction):
 class TmcModel:
     """uist_tmc at beat level: stalls and gaps change no value, so stream order fixes every output."""
 
+    # Models of a wrong clear rule turn this off to return the word that their records give.
+    check_record_words = True
+
     def __init__(self, horner_stages=2, fill=None):
         """fill(set, position, entry) supplies a word that was never written; without it such a read raises."""
         if horner_stages not in (1, 2):
@@ -153,6 +156,7 @@ class TmcModel:
     def clear_counters(self):
         self.cycles = 0
         self.clocked = [0] * POSITIONS
+        self.macro_clocked = [[0] * POSITIONS for _ in range(2)]
 
     # Counters of the power window
     def count_cycles(self, cycles=1):
@@ -164,6 +168,12 @@ class TmcModel:
             raise ValueError("no cycles counted")
         return [(2000 * count + self.cycles) // (2 * self.cycles) for count in self.clocked]
 
+    def macro_rate_permille(self):
+        """The same for each macro, indexed by set, then position."""
+        if self.cycles == 0:
+            raise ValueError("no cycles counted")
+        return [[(2000 * count + self.cycles) // (2 * self.cycles) for count in counts] for counts in self.macro_clocked]
+
     # Beats
     def bubble(self, cycles=1):
         self.count_cycles(cycles)
@@ -225,8 +235,14 @@ class TmcModel:
         # the macro shows the old word on rd_out after a write
         self.rd_out[word_set][position] = self.table[word_set][position][entry]
         self.table[word_set][position][entry] = word
-        self.records[position] = [None] * RECORDS
+        self._clear_records(word_set, position)
         self.clocked[position] += 1
+        self.macro_clocked[word_set][position] += 1
+
+    def _clear_records(self, word_set, position):
+        """The written set's records of the position become invalid; the other set's stay as they are."""
+        self.records[position] = [None if record is not None and record[0] == word_set else record
+                                  for record in self.records[position]]
 
     def sample(self, data, tx_on=1):
         """Process one sample beat and return its out_data."""
@@ -311,9 +327,10 @@ class TmcModel:
             self.rd_out[beat_set][position] = stored
             self.records[position] = [key] + records[:-1]
             self.clocked[position] += 1
+            self.macro_clocked[beat_set][position] += 1
             word = stored
         stored = self.table[beat_set][position][entry]
-        if word != stored:
+        if word != stored and self.check_record_words:
             raise AssertionError(f"position {position:02b}: record gives {word}, table holds {stored}")
         return word
 
@@ -342,3 +359,10 @@ class TmcModel:
         y_re = (h[0] * x[0] - h[1] * x[1] + b1[0] * x1[0] - b1[1] * x1[1]) >> 14
         y_im = (h[0] * x[1] + h[1] * x[0] + b1[0] * x1[1] + b1[1] * x1[0]) >> 14
         return (check_signed(y_re, 22, "y_re"), check_signed(y_im, 22, "y_im"))
+
+
+class ReleaseOneModel(TmcModel):
+    """Release 1.0's clear rule, to compare macro clocks: a table write clears every record of its position."""
+
+    def _clear_records(self, word_set, position):
+        self.records[position] = [None] * RECORDS
diff --git a/model/test_tmc_model.py b/model/test_tmc_model.py
index a33c722..9af7168 100644
--- a/model/test_tmc_model.py
+++ b/model/test_tmc_model.py
@@ -3,9 +3,11 @@
 import random
 import unittest
 
-from search_read_rate import (capped_schedules, confirm_capped, evaluate_capped, level_sample, macro_clocks,
-                              schedule_packets, smallest_gap)
-from tmc_model import TmcModel, UnknownWordError, pack_word, position_entries, grid_location, index_of
+from search_read_rate import (CAPPED_KINDS, RECORD_PREROLL, SEGMENT_PACKETS, capped_schedules, capped_trace,
+                              confirm_capped, evaluate_capped, level_sample, macro_clocks, schedule_packets,
+                              smallest_gap)
+from tmc_model import (ReleaseOneModel, TmcModel, UnknownWordError, pack_word, position_entries, grid_location,
+                       index_of)
 
 SWAP = 0x01
 CTRL = 0x02
@@ -499,15 +501,81 @@ class ReadOnChange(unittest.TestCase):
         self.assertEqual(self.reads(model, (5, 2)), 5)
         self.assertEqual(self.reads(model, (1,)), 6)
 
-    def test_write_clears_every_record_of_its_position_only(self):
+    def model_with_both_sets(self, entries):
+        """Position 00 holds distinct words at the entries in both sets; set B is active."""
+        model = TmcModel()
+        for word_set in (1, 0):
+            for entry in entries:
+                write_word(model, 0, entry, pack_word(0x1000 * (word_set + 1) + entry, -entry))
+            model.packet(packet(SWAP, 0))
+        model.packet(packet(SWAP, 0))
+        model.clear_counters()
+        return model
+
+    def record_keys(self, model, position=0):
+        return list(model.records[position])
+
+    def test_write_to_the_other_set_keeps_the_records(self):
+        # set B is active, so the write goes to set A and set B's four records stay
         model = self.model_with_words((1, 2, 3, 4), positions=(0, 1))
         self.reads(model, (1, 2, 3, 4), position=0)
-        self.reads(model, (1, 2, 3, 4), position=1)
         write_word(model, 0, 7, pack_word(1, 1))
+        self.assertEqual(self.record_entries(model, 0), [4, 3, 2, 1])
+        self.assertEqual(self.reads(model, (1, 2, 3, 4) * 3, position=0), 5)
+        self.assertEqual(model.macro_clocked, [[1, 0, 0, 0], [4, 0, 0, 0]])
+
+    def test_swap_write_swap_clears_the_written_set_at_its_position_only(self):
+        model = self.model_with_words((1, 2, 3, 4), positions=(0, 1))
+        self.reads(model, (1, 2, 3, 4), position=0)
+        self.reads(model, (1, 2, 3, 4), position=1)
+        model.packet(packet(SWAP, 0))
+        write_word(model, 0, 2, pack_word(0x3000, 0x0123))
+        model.packet(packet(SWAP, 0))
         self.assertEqual(self.record_entries(model, 0), [None] * 4)
+        self.assertEqual(self.record_entries(model, 1), [4, 3, 2, 1])
         self.assertEqual(self.reads(model, (1, 2, 3, 4), position=0), 9)
+        self.assertEqual(model._read_position(1, 0, 2), pack_word(0x3000, 0x0123))
         self.assertEqual(self.reads(model, (1, 2, 3, 4), position=1), 4)
 
+    def test_write_clears_the_written_set_in_place(self):
+        # records A2, A1, B2, B1 from the newest; a write to set B leaves set A's records and held words where they were
+        model = self.model_with_both_sets((1, 2))
+        for word_set, entry in ((1, 1), (1, 2), (0, 1), (0, 2)):
+            model._read_position(word_set, 0, entry)
+        held = list(model.held[0])
+        model.packet(packet(SWAP, 0))
+        write_word(model, 0, 9, pack_word(0x0100, 0x0200))
+        self.assertEqual(self.record_keys(model), [(0, 2), (0, 1), None, None])
+        self.assertEqual(model.held[0], held)
+        self.assertEqual(model.clocked[0], 5)
+        for word_set, entry in ((0, 1), (0, 2)):
+            model._read_position(word_set, 0, entry)
+        self.assertEqual(model.clocked[0], 5)
+
+    def test_write_while_rec0_is_of_the_written_set(self):
+        # rec0 is A1 while set B samples hit rec1; a write to set A makes the macro of rec0 show another word
+        model = self.model_with_both_sets((1, 5))
+        for word_set, entry in ((1, 1), (0, 1), (1, 1)):
+            model._read_position(word_set, 0, entry)
+        self.assertEqual(self.record_keys(model), [(0, 1), (1, 1), None, None])
+        write_word(model, 0, 5, pack_word(0x0700, 0x0007))
+        self.assertEqual(model.rd_out[0][0], pack_word(0x1005, -5))
+        self.assertEqual(self.record_keys(model), [None, (1, 1), None, None])
+        self.assertEqual(model._read_position(1, 0, 1), pack_word(0x2001, -1))
+        self.assertEqual(model.clocked[0], 3)
+        self.assertEqual(model._read_position(0, 0, 1), pack_word(0x1001, -1))
+        self.assertEqual(model._read_position(0, 0, 5), pack_word(0x0700, 0x0007))
+        # set A: a read, the write and the two reads after it
+        self.assertEqual(model.macro_clocked, [[4, 0, 0, 0], [1, 0, 0, 0]])
+
+    def test_release_one_rule_clears_both_sets(self):
+        model = self.model_with_both_sets((1, 2))
+        model.__class__ = ReleaseOneModel
+        for word_set, entry in ((1, 1), (0, 1), (1, 2)):
+            model._read_position(word_set, 0, entry)
+        write_word(model, 0, 2, pack_word(0x0100, 0x0200))
+        self.assertEqual(self.record_keys(model), [None] * 4)
+
     def test_reset_clears_every_record_and_keeps_table(self):
         model = self.model_with_words((1, 2, 3, 4), positions=(0, 3))
         self.reads(model, (1, 2, 3, 4), position=0)
@@ -536,11 +604,13 @@ class ReadOnChange(unittest.TestCase):
         model.cycles = 2000
         model.clocked = [1, 2, 3, 2000]
         self.assertEqual(model.read_rate_permille(), [1, 1, 2, 1000])
+        model.macro_clocked = [[1, 2, 3, 2000], [0, 1000, 999, 1001]]
+        self.assertEqual(model.macro_rate_permille(), [[1, 1, 2, 1000], [0, 500, 500, 501]])
 
 
 class CutByReset(unittest.TestCase):
     # registers, set bit and filter states; the table, rd_out and the counters outlive a reset
-    KEPT = ("table", "rd_out", "cycles", "clocked", "fill")
+    KEPT = ("table", "rd_out", "cycles", "clocked", "macro_clocked", "fill")
 
     def registers(self, model):
         return {name: value for name, value in vars(model).items() if name not in self.KEPT}
@@ -615,12 +685,13 @@ class CappedWriteSearch(unittest.TestCase):
     def test_four_entries_read_only_while_filling(self):
         self.assertEqual(macro_clocks([1, 2, 3, 4] * 5, [""] * 20), ([4, 0], 20))
 
-    def test_write_clears_records_and_clocks_shadow_macro(self):
+    def test_write_clocks_shadow_macro_and_keeps_active_records(self):
         packets = ["W", "", "", ""] * 5
-        self.assertEqual(macro_clocks([1, 2, 3, 4] * 5, packets), ([20, 5], 25))
+        self.assertEqual(macro_clocks([1, 2, 3, 4] * 5, packets), ([4, 5], 25))
 
     def test_write_while_set_b_is_active_clocks_set_a(self):
-        self.assertEqual(macro_clocks([1, 1, 1], ["", "S", "W"]), ([2, 2], 5))
+        # the write clears set A's record only, so the last sample hits set B's
+        self.assertEqual(macro_clocks([1, 1, 1], ["", "S", "W"]), ([2, 1], 5))
 
     def test_one_sample_on_set_b_evicts_the_oldest_record(self):
         # set A hits three times, then misses the four entries in turn once
@@ -630,7 +701,7 @@ class CappedWriteSearch(unittest.TestCase):
 
     def test_samples_before_the_count_only_fill_records(self):
         packets = ["W", "", "", ""] * 3
-        self.assertEqual(macro_clocks([1, 2, 3, 4] * 3, packets, counted_from=4), ([8, 2], 10))
+        self.assertEqual(macro_clocks([1, 2, 3, 4] * 3, packets, counted_from=4), ([0, 2], 10))
 
     def test_unknown_packet_is_refused(self):
         with self.assertRaises(ValueError):
@@ -644,36 +715,95 @@ class CappedWriteSearch(unittest.TestCase):
         self.assertEqual((packets, active), (["", "SW", "", "", "S", ""], 1))
         self.assertEqual(macro_clocks([1, 2, 3, 4, 5, 6], packets, active=active), ([3, 4], 9))
 
-    def test_write_every_fourth_sample_gives_the_listed_800(self):
-        # L0,L2,L0,L3 with a write every four samples, 200 per mille of writes
+    def test_write_every_fourth_sample_reads_the_active_set_only_between_swaps(self):
+        # L0,L2,L0,L3 with writes on at most 200 per mille of cycles. A write alone leaves set A's four
+        # records, and a SWAP, the write and a SWAP back give 4 reads and the write in 7 cycles.
         results = {result[0]: result for result in evaluate_capped(("orbit", (0, 2, 0, 3), 200, False))}
-        self.assertEqual(results["writes"][1], 800000)
-        self.assertEqual(results["writes"][-1], ((4, None),))
-        self.assertEqual(confirm_capped(results["writes"]), [800, 200, 200])
-
-    def test_worst_capped_input_agrees_with_the_model(self):
-        # L7x3,L0x6 with a TBL_Q to position 00 before the third L0 of every second period
-        pattern = (7, 7, 7, 0, 0, 0, 0, 0, 0)
-        result = ("writes", 0, "periodic", pattern, 0, 40219, 1289, 9, 5, ((18, None),))
-        self.assertEqual(confirm_capped(result), [579, 53, 53])
-        model = TmcModel(fill=lambda word_set, position, entry: 0x40000000)
+        self.assertEqual(results["writes"][1], 0)
+        listed = ("writes", 0, "orbit", (0, 2, 0, 3), 0, 4359, 831, 4, 0, ((4, None),))
+        self.assertEqual(confirm_capped(listed), [0, 200, 200])
+        self.assertEqual(results["swap writes"][1], 714285)
+        self.assertEqual(results["swap writes"][-1], ((4, None),))
+        self.assertEqual(confirm_capped(results["swap writes"]), [714, 0, 143])
+
+    def capped_model(self, model_class, therm_scale, trap_scale):
+        model = model_class(fill=lambda word_set, position, entry: 0x40000000)
         for address, value in ((FAST_SHIFT, 6), (SLOW_SHIFT, 26), (ATTACK_SHIFT, 1), (RELEASE_SHIFT, 8),
-                               (THERM_SCALE, 40219), (TRAP_SCALE, 1289), (SWAP, 0), (CTRL, 1), (TBL_PTR, 0)):
+                               (THERM_SCALE, therm_scale), (TRAP_SCALE, trap_scale), (SWAP, 0), (CTRL, 1), (TBL_PTR, 0)):
             model.packet(packet(address, value))
-        for n in range(2000 + 18 * 60):
+        return model
+
+    # L7x3,L0x6 with a TBL_Q to position 00 before the third L0 of every second period
+    WORST_PATTERN = (7, 7, 7, 0, 0, 0, 0, 0, 0)
+    WORST_RESULT = ("writes", 0, "periodic", WORST_PATTERN, 0, 40219, 1289, 9, 5, ((18, None),))
+
+    def worst_capped_run(self, model_class, samples, invalid_from=None):
+        """Rates of position 00's active and shadow macro over samples after 2,000, and the records
+        where the count starts. The records are made invalid before sample invalid_from."""
+        model = self.capped_model(model_class, 40219, 1289)
+        for n in range(2000 + samples):
+            if n == invalid_from:
+                model.records[0] = [None] * 4
             if n == 2000:
                 model.clear_counters()
+                start = tuple(model.records[0])
             if n % 18 == 5:
                 model.packet(packet(TBL_Q, 0))
-            model.sample(level_sample(pattern[n % 9], n))
-        self.assertEqual(model.read_rate_permille(), [632, 0, 0, 0])
+            model.sample(level_sample(self.WORST_PATTERN[n % 9], n))
+        return [model.macro_rate_permille()[word_set][0] for word_set in (1, 0)], start
+
+    def test_worst_capped_input_agrees_with_the_model_from_invalid_records(self):
+        # the search starts the records invalid 64 samples before the count, and so does the model here
+        self.assertEqual(confirm_capped(self.WORST_RESULT), [526, 53, 53])
+        entries, _, _ = capped_trace(self.WORST_RESULT)
+        rates, _ = self.worst_capped_run(TmcModel, len(entries) - RECORD_PREROLL, 2000 - RECORD_PREROLL)
+        self.assertEqual(rates, [526, 53])
+
+    def test_worst_capped_input_from_reset_agrees_with_the_search_from_the_same_records(self):
+        # The writes leave the active set's records, so the count depends on them at the window's start.
+        # From reset the model settles on the same four keys in another order and reads half as often.
+        entries, packets, active = capped_trace(self.WORST_RESULT)
+        window = len(entries) - RECORD_PREROLL
+        rates, start = self.worst_capped_run(TmcModel, window)
+        self.assertEqual(rates, [263, 53])
+
+        # model entry: row pair x 16 + column pair, the search's: row pair x 64 + column pair. The
+        # model's set B is active, which the search calls set A.
+        records = tuple(None if record is None else (record[0] ^ 1, ((record[1] >> 4) << 6) | (record[1] & 15))
+                        for record in start)
+        clocked, cycles = macro_clocks(entries[RECORD_PREROLL:], packets[RECORD_PREROLL:], 0, active, records)
+        self.assertEqual([(2000 * count + cycles) // (2 * cycles) for count in clocked], [263, 53])
+
+        # release 1.0's rule clears set B's records at every write, whatever they held
+        rates, _ = self.worst_capped_run(ReleaseOneModel, window)
+        self.assertEqual(rates, [579, 53])
+
+    def test_write_every_fourth_sample_reads_only_under_the_old_rule(self):
+        # L0,L2,L0,L3 at its scales with a TBL_Q to position 00 after every fourth sample; TBL_PTR steps
+        # at each write, so it is set again one period before the count to keep the writes at position 00
+        rates = []
+        for model_class in (ReleaseOneModel, TmcModel):
+            model = self.capped_model(model_class, 4359, 831)
+            for n in range(2000 + 4 * 200):
+                if n == 1996:
+                    model.packet(packet(TBL_PTR, 0))
+                if n == 2000:
+                    model.clear_counters()
+                model.sample(level_sample((0, 2, 0, 3)[n % 4], n))
+                if n % 4 == 3:
+                    model.packet(packet(TBL_Q, 0))
+            rates.append([model.macro_rate_permille()[word_set][0] for word_set in (1, 0)])
+        self.assertEqual(rates, [[800, 200], [0, 200]])
 
     def test_gaps_keep_writes_within_the_cap(self):
-        keys = (0, 1, 2, 3, 4, 5, 6)
-        for cap in (50, 56):
-            for kind, _, _, _, _, _, segments in capped_schedules(keys, cap, True, {}):
-                cycles = sum(gap + (3 if excursion else 1) for gap, excursion in segments)
-                self.assertLessEqual(1000 * len(segments), cap * cycles, kind)
+        # the records hold four keys in turn, so every kind with writes takes its smallest gap there
+        for keys in ((0, 1, 2, 3), (0, 1, 2, 3, 4, 5, 6)):
+            for cap in (50, 56):
+                for kind, _, _, _, _, _, segments in capped_schedules(keys, cap, True, {}):
+                    packets = SEGMENT_PACKETS[kind]
+                    cycles = sum(gap + len(packets) + (2 if excursion else 0) for gap, excursion in segments)
+                    writes = packets.count("W") * len(segments)
+                    self.assertLessEqual(1000 * writes, cap * cycles, (keys, cap, kind))
 
     def test_smallest_gaps(self):
         # one write in 18 cycles is 55.6 per mille, one in 17 is 58.8
@@ -683,9 +813,9 @@ class CappedWriteSearch(unittest.TestCase):
     def test_skipped_sequence_is_below_the_floor(self):
         # two changes in eight samples can't give 600 per mille with any gap
         keys = (0, 0, 0, 0, 1, 1, 1, 1)
-        floor = {"writes": 600000, "two gaps": 600000, "excursion": 600000}
-        self.assertEqual(capped_schedules(keys, 56, True, floor), [])
-        self.assertEqual(len(capped_schedules(keys, 56, True, {})), 3)
+        kinds = sorted(kind for kind, _ in CAPPED_KINDS)
+        self.assertEqual(capped_schedules(keys, 56, True, {kind: 600000 for kind in kinds}), [])
+        self.assertEqual(sorted(result[0] for result in capped_schedules(keys, 56, True, {})), kinds)
 
 
 if __name__ == "__main__":
diff --git a/doc/model.rst b/doc/model.rst
index 3f3c235..4262a7b 100644
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -32,9 +32,15 @@ Model
   the records and held words first in, first out: ``held1`` takes the word
   that the macro of ``rec0.set`` still shows, and ``rec3`` and ``held3``
   drop out. A hit changes no record.
-* Reset and a table write to either macro of a position clear all four
-  records of that position. The word that a record hit selects is checked
-  against the table.
+* Reset clears all four records of every position. A table write clears the
+  records of its position that belong to the written set, and leaves the
+  other set's records, their held words and their place in the order as they
+  are. The word that a record hit selects is checked against the table. For
+  example, with set B active a ``TBL_Q`` writes set A, and set B's samples
+  keep hitting their records. After ``SWAP``, ``TBL_Q`` and ``SWAP`` with no
+  sample between, the write goes to the set that the samples use, whose
+  records at that position are then empty, so the next sample reads the new
+  word.
 * A packet that the internal reset meets in flight is applied with
   ``cut(data, stage)``, where ``stage`` is where the packet is in the first
   cycle of internal reset. ``commit_stage(data)`` gives the first stage at
@@ -45,6 +51,10 @@ Model
   of its two macros is clocked (reads of the active macro, writes of the
   shadow macro) per 1,000 cycles of the power window, rounded half up. One
   beat is one cycle in an unstalled run, and an idle op of N cycles counts N.
+  A beat clocks at most one macro of a position, so the rate is the sum of
+  the two macros' rates, which ``macro_rate_permille()`` gives by set. The
+  active and the shadow macro are held to different power limits, so the two
+  rates are read apart.
 
 Running
 -------
@@ -55,7 +65,7 @@ Running
    * - Command
      - Result
    * - ``make model-test``
-     - the 71 unit tests of ``model/test_tmc_model.py``
+     - the 77 unit tests of ``model/test_tmc_model.py``
    * - ``python3 model/gen_cases.py``
      - rewrites ``tests/cases``, one summary line per case
    * - ``make cases-check``
@@ -78,7 +88,10 @@ Case files
 Each case is first built against a probe model that fills a table word on
 its first read and charges it to the latest table load of that set. The load
 then writes exactly those words, and a strict second run gives the expected
-data, which must equal the probe's. Figures from ``python3
+data, which must equal the probe's. ``ReleaseOneModel``, the model with
+release 1.0's clear rule (every record of the written position), runs beside
+the strict run, and its outputs must be the same, because the two rules
+differ only in how often the macros are clocked. Figures from ``python3
 model/gen_cases.py``:
 
 .. list-table::
@@ -91,7 +104,7 @@ model/gen_cases.py``:
      - Words loaded
    * - ``workload``
      - 5,232
-     - 297
+     - 299
      - 0
      - 77
    * - ``traffic``
@@ -134,19 +147,62 @@ model/gen_cases.py``:
      - 127
      - 0
      - 36
+   * - ``frequent_writes``
+     - 3,160
+     - 307
+     - 0
+     - 14
+   * - ``write_rule``
+     - 1,664
+     - 1,610
+     - 57
+     - 298
 
-* All cases together: 36,206 beats and idle cycles, before the two-cycle
+* All cases together: 43,006 beats and idle cycles, before the two-cycle
   gaps that the bench adds at ``tx_on`` changes.
 * ``workload``: the pattern ``L7x3,L0x6`` of the search below at its scales
   (``THERM_SCALE`` 40219, ``TRAP_SCALE`` 1031), with ``FAST_SHIFT`` 6,
   ``SLOW_SHIFT`` 26, ``ATTACK_SHIFT`` 1, ``RELEASE_SHIFT`` 8 and ``LUT_EN``
   and ``POLY_EN`` set. Position 01 sees five entries per period of nine
-  samples. One shadow write to position 01 before the power window clears
-  its records, as the search starts them. The window is 3,000 cycles: 1,600
-  samples without packets, then 32 shadow-table writes to position 01 (68
-  packets, 2.3% of the cycles) among the samples. Read rate per mille of
-  positions 00, 01, 10, 11 in the window: 0, 559, 0, 0. At 559 per mille a
-  macro takes about 1.82 mW (1.69 mW clocked, 0.13 mW leakage).
+  samples. Before the power window, set B's records at position 01 are
+  cleared as the search starts them: ``SWAP``, a ``TBL_Q`` that writes set
+  B's word of the entry that the next sample reads there back unchanged, and
+  ``SWAP``, with no sample between. A write to the shadow set would leave
+  them, and the window would then read 282 per mille instead. The window is
+  3,000 cycles: 1,600 samples without packets, then 32 shadow-table writes
+  to position 01 (68 packets, 2.3% of the cycles) among the samples. Read
+  rate per mille of positions 00, 01, 10, 11 in the window: 0, 554, 0, 0, of
+  which 543 on the active macro ``b01`` and 11 on the shadow macro ``a01``
+  (the writes). At 543 per mille ``b01`` takes about 1.77 mW (1.64 mW
+  clocked, 0.13 mW leakage). With release 1.0's rule the same ops give 559
+  (548 and 11), because each write in the window also cleared set B's
+  records.
+* ``frequent_writes``: the input of review SR-4. ``L0,L2,L0,L3`` at
+  ``THERM_SCALE`` 4359 and ``TRAP_SCALE`` 831 in both sets, with set B
+  active and a ``TBL_Q`` to position 00 of set A after every fourth sample,
+  240 writes from one ``TBL_PTR``. The window covers 200 periods after 20
+  (1,000 cycles). Read rate of position 00 in the window: 200 per mille, all
+  of it writes of ``a00``, while ``b00`` is clocked on 0. With release 1.0's
+  rule ``b00`` is clocked on 800 per mille of the window. After the writes a
+  ``SWAP`` lets 200 samples read the written words.
+* ``write_rule``: directed tests of the clear rule, on a steady sample that
+  holds the filter states, so that each set's scales alone choose the grid
+  cell and a scale write between two swaps moves a set to another cell.
+  At each position: ``SWAP``, ``TBL_Q``, ``SWAP`` at the entry in use, at a
+  stored entry that no record holds and at the entry held in ``rec1``. A
+  write to set A while ``rec0`` is set A's and set B's samples hit their own
+  record. For each position and set, four valid records with the written
+  set's one in each place in turn and the other set's in the other three.
+  Then 700 steps of noise samples, swaps and writes aimed at the shadow
+  set's records, and 16 resets with a ``TBL_Q`` cut at S0 to S8 stalled and
+  at S2 to S8 unstalled while both sets hold a record of the written entry.
+  The generator replays each directed test from its start with wrong clear
+  rules (no clear, the set compare inverted, the clear at the position of
+  the other column parity, and for the four-record tests a record that
+  compares another record's set) and stops with an error unless each of them
+  changes an output within the test. A reset clears every record, so the
+  cut resets show only whether the table word was written, as in
+  ``inflight``.
 * ``periodic``: the window covers the ``L7,L7,L7,L0`` example at
   ``THERM_SCALE`` 678 and ``TRAP_SCALE`` 257, three entries of position 00
   in turn: 0, 0, 0, 0, since the records filled before the window. Then
@@ -199,12 +255,18 @@ model/gen_cases.py``:
 Read-rate search
 ----------------
 
+The search counts the model's clear rule, under which a table write clears
+only the written set's records at its position. The inputs of the first
+table below have no ``SWAP`` or table writes, so the rule does not change
+them, and their figures come from release 1.0's run. Every other figure of
+this section was found with the model's rule.
+
 * Shifts: ``FAST_SHIFT`` 6, ``ATTACK_SHIFT`` 1 and ``RELEASE_SHIFT`` 8, the
   minimum of each. ``SLOW_SHIFT`` 26 keeps the slow state near 0 over a case,
   so the thermal index follows the fast state alone.
 * Power levels ``L0`` to ``L7``: 0, 0.039, 0.156, 0.312, 0.466, 0.605, 0.768
   and 1.000 of 2^31 (``L7`` is I = Q = 32767).
-* Inputs, 12,243 patterns in all (seed 7), and 400 short ones:
+* Inputs, 12,243 patterns in all (seed 7), and 600 short ones:
 
   * two-level patterns of every period from 2 to 16 (``L7`` runs against
     ``L0`` or ``L2``) and 160 random patterns of three or four levels and
@@ -230,11 +292,13 @@ Read-rate search
     Read rate);
   * six full-scale noise signals (uniform and Gaussian);
   * short orbits: every pattern of period 2, 3 or 4 over ``L0`` to ``L3``
-    and ``L7``, once per rotation (200 patterns), once with a ``SWAP``
-    after every period and both sets at the same scales, and once with a
-    table write to the counted position after every period. Each ``SWAP``
-    or write is a cycle of its own, and a write's cycle clocks the shadow
-    macro. These are counted apart from the rest, and the workload case
+    and ``L7``, once per rotation (200 patterns), each counted three times.
+    After every period comes a ``SWAP`` with both sets at the same scales,
+    a table write to the counted position, or a ``SWAP``, that write and a
+    ``SWAP`` back. Each ``SWAP`` or write is a cycle of its own. A write
+    clocks the macro of the set that it writes, which is the shadow macro
+    for a write alone and the active one for a write between two ``SWAP``
+    packets. These are counted apart from the rest, and the workload case
     does not take them.
 
 * Scales: a pattern of period 28 or less is counted over every legal
@@ -250,8 +314,8 @@ Read-rate search
   at least 512 samples. The records start invalid 64 samples before the
   count.
 
-Result of ``python3 model/search_read_rate.py --jobs 2`` (935 s), inputs
-without ``SWAP`` or table writes:
+Result of release 1.0's run of ``python3 model/search_read_rate.py --jobs 2``
+(935 s), inputs without ``SWAP`` or table writes:
 
 .. list-table::
    :header-rows: 1
@@ -343,12 +407,13 @@ without ``SWAP`` or table writes:
   position 00, no start content of the four records (every choice and order
   of its five entries and invalid records) gives more reads than the
   invalid start; the others give 182 to 281 per mille. The workload case
-  clears the records with a write, as the search does.
+  makes the active set's records invalid with a ``SWAP``, a write and a
+  ``SWAP`` back (Case files).
 * The worst found among the bursts is 385 per mille, among the thermal
   ramps 385 and among full-scale noise 57. Bursts and long patterns are
   searched over chosen scales only, so their figures are lower bounds.
 
-Result of ``python3 model/search_read_rate.py --jobs 2 --short`` (14 s), the
+Result of ``python3 model/search_read_rate.py --jobs 4 --short`` (9 s), the
 short orbits:
 
 .. list-table::
@@ -364,33 +429,57 @@ short orbits:
      - 831
      - 800
      - 400 (sets A and B)
-   * - ``L0,L2,L0,L3``, write to position 00 after every period
+   * - ``L1,L2``, write to position 00 after every period
+     - 5268
+     - 1644
+     - 335
+     - 1 active, 333 shadow
+   * - ``L0,L2,L0,L3``, ``SWAP``, write to position 00 and ``SWAP`` after
+       every period
      - 4359
      - 831
-     - 1000
-     - 800 active, 200 shadow
-
-* Both inputs visit four entries of position 00 in turn, one per sample,
-  which the records hold without a ``SWAP`` or a write. A ``SWAP`` after
-  every period makes the same entries new keys of the other set, and a write
-  empties the records, so every sample reads.
-* The write input is a listed miss: its active macro passes 760 per mille
-  (about 2.55 mW) and its shadow macro the 0.3 mW shadow-set limit (about
-  0.74 mW). The ``SWAP`` input passes 760 per mille only for the position,
-  whose two macros share the reads (Uist-TMC specification, Read rate).
-* The other positions read nothing in both rows. The search clears the
-  records of the written position only. In the block ``TBL_PTR`` steps at
-  each ``TBL_Q``, so the writes stay at one position for 256 of them, and
-  one ``TBL_PTR`` packet every 1,280 cycles brings them back.
+     - 714
+     - 714 active, 0 shadow
+
+* ``L0,L2,L0,L3`` visits four entries of position 00 in turn, one per
+  sample, which the records hold without a ``SWAP`` or a write. A ``SWAP``
+  after every period makes the same entries new keys of the other set, so
+  every sample reads.
+* A write alone clears only the shadow set's records, and the active macro
+  reads only while its records fill. ``L0,L2,L0,L3`` with a write after
+  every period clocks its active macro on 0 per mille and its shadow macro
+  on 200, as in the ``frequent_writes`` case. No write input clocks its
+  active macro on more than 2 per mille, and among those the run lists the
+  one with the most writes.
+* A ``SWAP`` before the write sends it to the set that the samples use. The
+  write empties that set's records, so all four samples of the period read
+  again, and with the write's own clock that is 5 clocks of the active macro
+  in 7 cycles. Several orbits tie at 714 (``L0,L2,L1,L3`` at
+  ``THERM_SCALE`` 4032 and ``TRAP_SCALE`` 831 among them), and which one the
+  run lists can depend on how the patterns are split between the processes.
+* The write inputs are listed misses for the shadow macro, which they clock
+  beyond the 0.3 mW shadow-set limit (about 1.14 mW for ``L1,L2`` and 0.74
+  mW for ``L0,L2,L0,L3``), while their active macro takes little more than
+  its leakage. The input with a write between two ``SWAP`` packets stays
+  within 760 per mille (about 2.29 mW) but is above the planned 700. The
+  ``SWAP`` input passes 760 per mille only for the position, whose two
+  macros share the reads (Uist-TMC specification, Read rate).
+* The other positions read nothing in any row. The search clears records at
+  the written position only. In the block ``TBL_PTR`` steps at each
+  ``TBL_Q``, so the writes stay at one position for 256 of them, and one
+  ``TBL_PTR`` packet every 1,280 cycles brings them back.
 
 Table writes within a cap
 ~~~~~~~~~~~~~~~~~~~~~~~~~
 
-A table write clocks the shadow macro, so the shadow-set limit keeps the
-writes to one position at 56 per mille of cycles (Uist-TMC specification,
-Read rate). With ``--max-write-permille N`` the search looks for the input
-that reads the active macro most often while its writes to the counted
-position stay on at most N per mille of all cycles.
+A table write alone goes to the shadow set and clocks the shadow macro, so
+the shadow-set limit keeps such writes to one position at 56 per mille of
+cycles (Uist-TMC specification, Read rate). A write between two ``SWAP``
+packets goes to the set that the samples use and clocks the active macro,
+which only the active-set limit holds. With ``--max-write-permille N`` the
+search looks for the input that clocks the active macro most often while
+its writes to the counted position stay on at most N per mille of all
+cycles. Set A is active at every sample outside the excursions below.
 
 * Patterns, 16,311 in all: ``L5``, ``L6`` or ``L7`` runs of 1 to 6 samples
   against ``L0``, ``L1`` or ``L2`` runs of 1 to 16; every pattern that one
@@ -401,90 +490,146 @@ position stay on at most N per mille of all cycles.
 * Schedules, each write and ``SWAP`` a cycle of its own:
 
   * one write every G samples, G from the smallest gap that the cap allows
-    (17 for 56 per mille, 19 for 50) to one period above it, at every
-    phase of the pattern;
-  * two writes in turn at unequal gaps, over the same span of totals;
-  * one write and one excursion per gap, in which 1 to 4 samples run on set
-    B between two ``SWAP`` packets. Set B then takes those reads as well as
-    the write. Excursions are tried for periods up to 9 and for the 60
-    worst longer patterns of the write-only schedules.
+    (17 for 56 per mille) to one period above it. Set A's records outlive
+    these writes, so set A is counted in its steady state from invalid
+    records, and the gap changes only the share of write cycles;
+  * a ``SWAP``, a write and a ``SWAP`` back every G samples, G from 15 for
+    56 per mille, at every phase of the pattern;
+  * two of these at unequal gaps in turn, totals from 30 for 56 per mille;
+  * one write and one excursion every G samples, G from 15 for 56 per
+    mille, in which 1 to 4 samples run on set B between two ``SWAP``
+    packets. Set B then takes those reads as well as the write;
+  * excursions without writes, every 2 to 18 samples, with at least one
+    sample on set A in each. They take no share of the cap.
+
+  Excursions are tried for periods up to 9 and for the 60 worst longer
+  patterns of the schedules without them. A schedule with excursions is
+  counted from invalid records until the records at the start of a gap
+  repeat.
 
 * Scales: a pattern of period 28 or less is counted at every scale pair, as
   the distinct key sequences of one steady period. Longer patterns take the
   six best scales of each axis, paired as in the first pass of the main
   search, so their figures are lower bounds. Both sets use the same scales.
-* A read needs a new key, a write or a ``SWAP`` just before it, so the share
-  of samples that change key bounds what a sequence can give. Sequences whose
-  bound can't pass the worst figure that their process has found are
-  skipped. On 650 of the patterns the search with and without this skip
-  gave the same worst input of each kind.
+* A read of set A needs a new key, a write between two ``SWAP`` packets or
+  a ``SWAP`` just before it, so the share of samples that change key bounds
+  what a sequence can give. Sequences whose bound can't pass the worst
+  figure that their process has found are skipped. On 650 of the patterns
+  at 56 per mille, the search with and without this skip gave the same
+  worst input of each kind.
 * The 12 worst inputs of each kind are recounted over whole schedule
   periods of at least 512 samples from the traced states, as the main search
-  counts, and that count is reported.
+  counts, and that count is reported. For the first of them the run also
+  counts every content of the four records at the window's start, built
+  from the keys that the window uses.
 
-Results of ``python3 model/search_read_rate.py --jobs 2 --max-write-permille 56``
-(305 s) and of the same run with 50 (330 s), per mille of all cycles. Every
-row is position 00 of ``L7x3,L0x6`` at ``THERM_SCALE`` 40219 and
-``TRAP_SCALE`` 1289. Sample 6 of the pattern is the third ``L0``.
+Results of ``python3 model/search_read_rate.py --jobs 4 --max-write-permille N``
+with N of 56 (444 s), 100 (279 s), 200 (454 s) and 250 (392 s), per mille
+of all cycles. The rows at 56 are the worst input of each kind, and the
+others the worst of their run. Sample 6 of ``L7x3,L0x6`` is the third
+``L0``.
 
 .. list-table::
    :header-rows: 1
 
    * - Cap
+     - Input
      - Schedule
      - Set A (active)
      - Set B
      - Writes
    * - 56
-     - a write every 18 samples, before sample 6
-     - 579
-     - 53
-     - 53
+     - ``L7x3,L0x6``, 40219, 1289
+     - a ``SWAP``, a write and a ``SWAP`` back every 18 samples, before
+       sample 6
+     - 571
+     - 0
+     - 48
    * - 56
-     - writes 1 and 35 samples apart in turn, the first before sample 6
-     - 579
-     - 53
-     - 53
-   * - 56 and 50
-     - a write every 18 samples, before sample 6, and sample 1 after it on
-       set B
-     - 524
-     - 95
+     - ``L7x3,L0x6``, 40219, 1289
+     - the same at gaps of 1 and 35 samples in turn
+     - 571
+     - 0
      - 48
-   * - 50
-     - a write every 27 samples, before sample 6
+   * - 56
+     - ``L7x3,L0x2``, 854, 1286
+     - no writes, sample 1 of every 5 on set B
      - 571
-     - 36
-     - 36
-   * - 50
-     - writes 1 and 44 samples apart in turn, the first before sample 6
-     - 574
-     - 43
-     - 43
-
-* The worst active-macro figure within 56 per mille of writes is 579, and
-  within 50 per mille it is 574. Both are within the 760 per mille of the
-  active-set limit, and the shadow macro stays within 56 per mille. This is
-  a finding of the search, not a proof.
-* Without writes the pattern reads 5 of every 9 samples. A write empties the
-  records, so the sample after it reads even though its entry has not
-  changed. With a write every 18 samples that is 11 reads in 19 cycles.
-  ``L7x3,L1x6`` (position 10) and ``L5,L7x2,L0x6`` give the same figures at
-  their own scales.
-* Excursions give less than writes alone (524 against 579), because each
-  costs two ``SWAP`` cycles and a sample on set B. They help only orbits
-  that the records hold. ``L0,L2,L0,L3`` reads 222 per mille of its active
-  macro with a write every 17 samples, and 444 with a write every 15 samples
-  and the fifth sample after it on set B. In the worst excursion set B is
-  read while it is active, so its 95 per mille is held to the active-set
-  line, as the ``SWAP`` input above.
+     - 143
+     - 0
+   * - 56
+     - ``L7x3,L0x6``, 40219, 1289
+     - a write every 25 samples
+     - 534
+     - 38
+     - 38
+   * - 56
+     - ``L7x3,L0x6``, 40219, 1289
+     - a write every 18 samples, sample 1 after it on set B
+     - 476
+     - 95
+     - 48
+   * - 100
+     - ``L7x3,L0x6``, 40219, 1289
+     - a ``SWAP``, a write and a ``SWAP`` back every 9 samples, before
+       sample 6
+     - 583
+     - 0
+     - 83
+   * - 200 and 250
+     - ``L0,L2,L0,L3``, 4359, 831
+     - a ``SWAP``, a write and a ``SWAP`` back every 4 samples
+     - 714
+     - 0
+     - 143
+
+The input column gives the pattern, ``THERM_SCALE`` and ``TRAP_SCALE``,
+and every row is position 00.
+
+* The worst active macro is 571 per mille (about 1.86 mW) with writes
+  within 56 per mille, 583 (about 1.89 mW) within 100 and 714 (about 2.29
+  mW) within 200 and 250. All are within the 760 per mille of the
+  active-set limit, and 714 is above the planned 700. This is a finding of
+  the search, not a proof.
+* Writes alone to the shadow set force no read of the active set.
+  ``L7x3,L0x6`` reads 5 of every 9 samples with or without them, and a write
+  every 25 samples only adds cycles, 534 per mille against the 556 without
+  writes. A write between two ``SWAP`` packets empties set A's records, so
+  the sample after it reads even though its entry has not changed, and the
+  write itself clocks set A's macro. With one every 18 samples that is 12
+  clocks in 21 cycles. ``L7x3,L1x6`` (position 10) and ``L5,L7x2,L0x6``
+  give the same figures at their own scales.
+* Because such a write clocks the active macro, only the active-set limit
+  holds it and the 56 per mille shadow write limit does not. Within 200 per
+  mille, ``L0,L2,L0,L3``, whose four entries the records hold, reads all four
+  after every write, as in the short orbits. The run at 250 finds the same
+  input.
+* An excursion after a write gives less (476 against 571), because the
+  write goes to set B and each excursion costs two ``SWAP`` cycles and a
+  sample on set B. An excursion without writes reaches 571 as well. In both
+  set B is read while it is active, so its 95 and 143 per mille are held to
+  the active-set line, as the ``SWAP`` input above.
+* The record content ranked worst at the window's start is all records
+  invalid, for the first input of each kind in each of the four runs (209 to
+  1,961 contents each). The search's own start is therefore the worst one
+  for those inputs.
 * The search runs the schedules above only. Write schedules with three or
-  more different gaps, more than one excursion per gap, ``SWAP`` without
-  writes other than in the short orbits, and the noise signals are not
-  searched with writes. Which of several tied inputs the run lists can
-  depend on how the patterns are split between the two processes.
-* A unit test runs the worst input through ``TmcModel``: position 00 is
-  clocked on 632 per mille, the 579 reads and 53 writes together. Another
-  counts ``L0,L2,L0,L3`` with writes on at most 200 per mille of cycles and
-  gets 800 with a write every four samples, as the short orbits do. The
-  whole search was not run with a cap of 200.
+  more different gaps, more than one excursion per gap, and the noise
+  signals are not searched with writes. Which of several tied inputs the run
+  lists can depend on how the patterns are split between the processes. The
+  planned 50 per mille cap was not searched with the model's rule.
+* A unit test runs release 1.0's worst capped input (a write every 18
+  samples, before sample 6) through the model. With the records made invalid
+  64 samples before the count, as the search starts them, the model clocks
+  the active macro on 526 per mille and the shadow macro on 53, as the
+  search counts. From reset the records hold the same four entries in
+  another order, the active macro reads 263 per mille, and the search
+  started from those records counts 263 too. With release 1.0's rule every
+  write clears the active set's records, so the start does not matter and
+  the model gives 579.
+* Another test counts ``L0,L2,L0,L3`` with writes on at most 200 per mille
+  of cycles: writes alone every four samples clock set A on 0 per mille and
+  set B on 200, and a ``SWAP``, the write and a ``SWAP`` back every four
+  samples give 714 on set A. A third runs the writes alone through the
+  model: 800 per mille on the active macro with release 1.0's rule and 0
+  with the model's rule, 200 on the shadow macro with both.
