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
index a33c722..ffb1576 100644
--- a/model/test_tmc_model.py
+++ b/model/test_tmc_model.py
@@ -5,7 +5,8 @@ import unittest
 
 from search_read_rate import (capped_schedules, confirm_capped, evaluate_capped, level_sample, macro_clocks,
                               schedule_packets, smallest_gap)
-from tmc_model import TmcModel, UnknownWordError, pack_word, position_entries, grid_location, index_of
+from tmc_model import (ReleaseOneModel, TmcModel, UnknownWordError, pack_word, position_entries, grid_location,
+                       index_of)
 
 SWAP = 0x01
 CTRL = 0x02
@@ -499,15 +500,81 @@ class ReadOnChange(unittest.TestCase):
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
@@ -536,11 +603,13 @@ class ReadOnChange(unittest.TestCase):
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
@@ -651,22 +720,48 @@ class CappedWriteSearch(unittest.TestCase):
         self.assertEqual(results["writes"][-1], ((4, None),))
         self.assertEqual(confirm_capped(results["writes"]), [800, 200, 200])
 
+    def capped_model(self, model_class, therm_scale, trap_scale):
+        model = model_class(fill=lambda word_set, position, entry: 0x40000000)
+        for address, value in ((FAST_SHIFT, 6), (SLOW_SHIFT, 26), (ATTACK_SHIFT, 1), (RELEASE_SHIFT, 8),
+                               (THERM_SCALE, therm_scale), (TRAP_SCALE, trap_scale), (SWAP, 0), (CTRL, 1), (TBL_PTR, 0)):
+            model.packet(packet(address, value))
+        return model
+
     def test_worst_capped_input_agrees_with_the_model(self):
-        # L7x3,L0x6 with a TBL_Q to position 00 before the third L0 of every second period
+        # L7x3,L0x6 with a TBL_Q to position 00 before the third L0 of every second period; the search
+        # counts release 1.0's rule, under which each write also clears set B's records
         pattern = (7, 7, 7, 0, 0, 0, 0, 0, 0)
         result = ("writes", 0, "periodic", pattern, 0, 40219, 1289, 9, 5, ((18, None),))
         self.assertEqual(confirm_capped(result), [579, 53, 53])
-        model = TmcModel(fill=lambda word_set, position, entry: 0x40000000)
-        for address, value in ((FAST_SHIFT, 6), (SLOW_SHIFT, 26), (ATTACK_SHIFT, 1), (RELEASE_SHIFT, 8),
-                               (THERM_SCALE, 40219), (TRAP_SCALE, 1289), (SWAP, 0), (CTRL, 1), (TBL_PTR, 0)):
-            model.packet(packet(address, value))
-        for n in range(2000 + 18 * 60):
-            if n == 2000:
-                model.clear_counters()
-            if n % 18 == 5:
-                model.packet(packet(TBL_Q, 0))
-            model.sample(level_sample(pattern[n % 9], n))
-        self.assertEqual(model.read_rate_permille(), [632, 0, 0, 0])
+        rates = []
+        for model_class in (ReleaseOneModel, TmcModel):
+            model = self.capped_model(model_class, 40219, 1289)
+            for n in range(2000 + 18 * 60):
+                if n == 2000:
+                    model.clear_counters()
+                if n % 18 == 5:
+                    model.packet(packet(TBL_Q, 0))
+                model.sample(level_sample(pattern[n % 9], n))
+            rates.append((model.read_rate_permille(), [model.macro_rate_permille()[word_set][0] for word_set in (1, 0)]))
+        self.assertEqual(rates[0], ([632, 0, 0, 0], [579, 53]))
+        self.assertEqual(rates[1], ([316, 0, 0, 0], [263, 53]))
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
         keys = (0, 1, 2, 3, 4, 5, 6)
diff --git a/doc/model.rst b/doc/model.rst
index 3f3c235..8a4397f 100644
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
+     - the 76 unit tests of ``model/test_tmc_model.py``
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
@@ -199,6 +255,10 @@ model/gen_cases.py``:
 Read-rate search
 ----------------
 
+The search counts release 1.0's clear rule, under which a table write clears
+every record of its position, and every figure of this section was found
+with that rule.
+
 * Shifts: ``FAST_SHIFT`` 6, ``ATTACK_SHIFT`` 1 and ``RELEASE_SHIFT`` 8, the
   minimum of each. ``SLOW_SHIFT`` 26 keeps the slow state near 0 over a case,
   so the thermal index follows the fast state alone.
@@ -483,8 +543,12 @@ row is position 00 of ``L7x3,L0x6`` at ``THERM_SCALE`` 40219 and
   writes other than in the short orbits, and the noise signals are not
   searched with writes. Which of several tied inputs the run lists can
   depend on how the patterns are split between the two processes.
-* A unit test runs the worst input through ``TmcModel``: position 00 is
-  clocked on 632 per mille, the 579 reads and 53 writes together. Another
-  counts ``L0,L2,L0,L3`` with writes on at most 200 per mille of cycles and
-  gets 800 with a write every four samples, as the short orbits do. The
-  whole search was not run with a cap of 200.
+* A unit test runs the worst input through the model. With release 1.0's
+  rule position 00 is clocked on 632 per mille, the 579 reads and 53 writes
+  together. With the model's own rule it is clocked on 316 (263 reads of set
+  B and the 53 writes), since the writes to set A leave set B's records.
+  Another counts ``L0,L2,L0,L3`` with writes on at most 200 per mille of
+  cycles and gets 800 with a write every four samples, as the short orbits
+  do, and a third runs that input through the model: 800 per mille on set
+  B's macro with release 1.0's rule and 0 with the model's rule, 200 on set
+  A's with both. The whole search was not run with a cap of 200.
