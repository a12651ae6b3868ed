diff --git a/model/test_tmc_model.py b/model/test_tmc_model.py
index c88d820..f1264db 100644
--- a/model/test_tmc_model.py
+++ b/model/test_tmc_model.py
@@ -6,8 +6,8 @@ import unittest
 from search_read_rate import (CAPPED_KINDS, RECORD_PREROLL, SEGMENT_PACKETS, capped_schedules, capped_trace,
                               confirm_capped, evaluate_capped, level_sample, macro_clocks, schedule_packets,
                               smallest_gap)
-from tmc_model import (ReleaseOneModel, TmcModel, UnknownWordError, pack_word, position_entries, grid_location,
-                       index_of)
+from tmc_model import (ReleaseOneModel, TmcModel, UnknownWordError, pack_word, parity_good, parity_word,
+                       position_entries, grid_location, index_of)
 
 SWAP = 0x01
 CTRL = 0x02
@@ -26,6 +26,7 @@ TRAP_SCALE = 0x19
 TBL_PTR = 0x20
 TBL_I = 0x21
 TBL_Q = 0x22
+TBL_ERR_CLR = 0x23
 
 LUT_AND_POLY = 3
 
@@ -132,15 +133,15 @@ class TablePointer(unittest.TestCase):
         model.packet(packet(TBL_PTR, 255))
         model.packet(packet(TBL_Q, 0x0001))
         model.packet(packet(TBL_Q, 0x0002))
-        self.assertEqual(model.table[1][0][255], 0x00000001)
-        self.assertEqual(model.table[1][1][0], 0x00000002)
+        self.assertEqual(model.table[1][0][255], parity_word(0x00000001))
+        self.assertEqual(model.table[1][1][0], parity_word(0x00000002))
 
     def test_tbl_i_is_kept_between_words(self):
         model = TmcModel()
         model.packet(packet(TBL_I, 0xABCD))
         model.packet(packet(TBL_Q, 0x0001))
         model.packet(packet(TBL_Q, 0x0002))
-        self.assertEqual(model.table[1][0][1], 0xABCD0002)
+        self.assertEqual(model.table[1][0][1], parity_word(0xABCD0002))
 
 
 class Swap(unittest.TestCase):
@@ -274,6 +275,155 @@ class SlotSwap(unittest.TestCase):
         self.assertEqual(unpack(self.model.sample(x, 1)), (1000 + 1000, -2000 + 500))
 
 
+class Parity(unittest.TestCase):
+    # set A active with gain 0.5 at the four corners of index 0, set B with gain 0.75
+    HALF = pack_word(0x2000, 0)
+    THREE_QUARTERS = pack_word(0x3000, 0x0001)
+
+    def setUp(self):
+        self.model = TmcModel()
+        write_corners(self.model, self.THREE_QUARTERS)
+        self.model.packet(packet(SWAP, 0))
+        write_corners(self.model, self.HALF)
+        self.model.packet(packet(SWAP, 0))
+        self.model.packet(packet(CTRL, 1))
+        self.x = sample(1000, -2000)
+
+    def gain(self):
+        """Gain of one sample at index 0 (1.0, 0.5 or 0.75), and whether it was flagged."""
+        names = {(1000, -2000): 1.0, (500, -1000): 0.5}
+        out = unpack(self.model.sample(self.x))
+        return names.get(out, out), self.model.flagged
+
+    def test_stored_word_carries_even_parity_per_half(self):
+        self.assertEqual(parity_word(0x00000000), 0)
+        self.assertEqual(parity_word(0x00010000), 1 << 33 | 0x00010000)
+        self.assertEqual(parity_word(0x00000003), 0x00000003)
+        self.assertEqual(parity_word(0x8000FFFF), 1 << 33 | 0x8000FFFF)
+        self.assertEqual(self.model.table[0][0][0], parity_word(self.HALF))
+        self.assertEqual(self.model.table[1][3][0], 1 << 32 | self.THREE_QUARTERS)
+
+    def test_a_flip_in_either_half_or_parity_bit_fails_the_check(self):
+        for bit in (0, 15, 16, 31, 32, 33):
+            self.assertFalse(parity_good(parity_word(self.HALF) ^ (1 << bit)), bit)
+        self.assertTrue(parity_good(parity_word(self.HALF)))
+
+    def test_two_flips_in_one_half_pass(self):
+        word = parity_word(self.HALF) ^ (1 << 17) ^ (1 << 30)
+        self.assertTrue(parity_good(word))
+        self.assertFalse(parity_good(word ^ (1 << 3)))
+
+    def test_flagged_sample_gets_unity_gain_and_sets_table_error(self):
+        self.model.flip(0, 2, 0, 20)
+        self.assertEqual(self.gain(), (1.0, 1))
+        self.assertEqual(self.model.table_error, 1)
+        self.assertEqual(self.gain(), (1.0, 1))
+
+    def test_polynomial_unchanged_on_a_flagged_sample(self):
+        self.model.packet(packet(CTRL, LUT_AND_POLY))
+        self.model.packet(packet(C1_RE, 0x2000))
+        self.model.packet(packet(SWAP, 0))
+        self.model.packet(packet(C1_RE, 0x2000))
+        self.model.flip(1, 1, 0, 33)
+        self.assertEqual(unpack(self.model.sample(self.x)), (500, -1000))
+        self.assertEqual(self.model.flagged, 1)
+        self.model.flip(0, 1, 0, 32)
+        self.model.packet(packet(SWAP, 0))
+        self.assertEqual(unpack(self.model.sample(self.x)), (500, -1000))
+        self.assertEqual(self.model.flagged, 1)
+
+    def test_flip_shows_only_once_the_word_is_read_again(self):
+        # rd_out keeps the word read before the flip, so samples that hit rec0 keep gain 0.5
+        self.assertEqual(self.gain(), (0.5, 0))
+        self.model.flip(0, 0, 0, 3)
+        self.assertEqual(self.gain(), (0.5, 0))
+        self.model.reset()
+        self.model.packet(packet(CTRL, 1))
+        self.assertEqual(self.gain(), (1.0, 1))
+
+    def test_shadow_flip_shows_after_swap(self):
+        self.model.flip(1, 0, 0, 0)
+        self.assertEqual(self.gain(), (0.5, 0))
+        self.assertEqual(self.model.table_error, 0)
+        self.model.packet(packet(SWAP, 0))
+        self.assertEqual(self.gain(), (1.0, 1))
+        self.model.packet(packet(SWAP, 0))
+        self.assertEqual(self.gain(), (0.5, 0))
+        self.assertEqual(self.model.table_error, 1)
+
+    def test_table_error_clear_in_stream_order(self):
+        self.model.flip(0, 3, 0, 7)
+        self.model.packet(packet(TBL_ERR_CLR, 0xFFFF))
+        self.assertEqual(self.model.table_error, 0)
+        self.gain()
+        self.model.packet(packet(TBL_ERR_CLR, 0))
+        self.assertEqual(self.model.table_error, 0)
+        self.gain()
+        self.assertEqual(self.model.table_error, 1)
+
+    def test_reserved_field_clears_nothing(self):
+        self.model.flip(0, 0, 0, 8)
+        self.gain()
+        self.model.packet((TBL_ERR_CLR << 24) | (0x01 << 16))
+        self.assertEqual(self.model.table_error, 1)
+
+    def test_reset_clears_table_error_and_keeps_the_bad_word(self):
+        self.model.flip(0, 0, 0, 8)
+        self.gain()
+        self.model.reset()
+        self.assertEqual(self.model.table_error, 0)
+        self.assertEqual(self.gain(), (1.0, 0))
+        self.model.packet(packet(CTRL, 1))
+        self.assertEqual(self.gain(), (1.0, 1))
+        self.assertEqual(self.model.table_error, 1)
+
+    def test_rewrite_repairs_the_word(self):
+        self.model.flip(0, 1, 0, 9)
+        self.assertEqual(self.gain(), (1.0, 1))
+        self.model.packet(packet(SWAP, 0))
+        write_corners(self.model, self.HALF)
+        self.model.packet(packet(SWAP, 0))
+        self.model.packet(packet(TBL_ERR_CLR, 0))
+        self.assertEqual(self.gain(), (0.5, 0))
+        self.assertEqual(self.model.table_error, 0)
+
+    def test_held_word_keeps_its_parity_after_swap(self):
+        # Review PD-1: set A's bad word E1 is pushed into held1 behind two swaps and a clear, and a sample that hits
+        # it is flagged; set B's macro shows a good word meanwhile
+        model = TmcModel()
+        for word_set in (1, 0):
+            for entry in (1, 2):
+                write_word(model, 0, entry, pack_word(0x1000 * (word_set + 1) + entry, -entry))
+            model.packet(packet(SWAP, 0))
+        model.flip(0, 0, 1, 20)
+        first = model._read_position(0, 0, 1)
+        self.assertFalse(parity_good(first))
+        model._read_position(1, 0, 1)
+        model.packet(packet(SWAP, 0))
+        model.packet(packet(SWAP, 0))
+        model.packet(packet(TBL_ERR_CLR, 0))
+        self.assertTrue(parity_good(model._read_position(0, 0, 2)))
+        self.assertEqual(model.held[0][0], model.rd_out[1][0])
+        self.assertEqual(model._read_position(1, 0, 1), model.table[1][0][1])
+        self.assertEqual(model._read_position(0, 0, 1), first)
+
+    def test_held_word_read_before_a_flip_keeps_the_old_content(self):
+        model = TmcModel()
+        for entry in (1, 2):
+            write_word(model, 0, entry, pack_word(0x1000 + entry, -entry))
+        good = model._read_position(1, 0, 1)
+        model._read_position(1, 0, 2)
+        model.flip(1, 0, 1, 5)
+        self.assertEqual(model._read_position(1, 0, 1), good)
+        self.assertNotEqual(model.table[1][0][1], good)
+
+    def test_flip_of_an_unwritten_word_raises(self):
+        with self.assertRaises(UnknownWordError):
+            TmcModel().flip(0, 0, 9, 0)
+        with self.assertRaises(ValueError):
+            self.model.flip(0, 0, 0, 34)
+
+
 class Rounding(unittest.TestCase):
     def setUp(self):
         # gain 0.5 halves y = x, so odd inputs land on .5
@@ -650,12 +800,12 @@ class ReadOnChange(unittest.TestCase):
             model._read_position(word_set, 0, entry)
         self.assertEqual(self.record_keys(model), [(0, 1), (1, 1), None, None])
         write_word(model, 0, 5, pack_word(0x0700, 0x0007))
-        self.assertEqual(model.rd_out[0][0], pack_word(0x1005, -5))
+        self.assertEqual(model.rd_out[0][0], parity_word(pack_word(0x1005, -5)))
         self.assertEqual(self.record_keys(model), [None, (1, 1), None, None])
         self.assertEqual(model._read_position(1, 0, 1), pack_word(0x2001, -1))
         self.assertEqual(model.clocked[0], 3)
         self.assertEqual(model._read_position(0, 0, 1), pack_word(0x1001, -1))
-        self.assertEqual(model._read_position(0, 0, 5), pack_word(0x0700, 0x0007))
+        self.assertEqual(model._read_position(0, 0, 5), parity_word(pack_word(0x0700, 0x0007)))
         # set A: a read, the write and the two reads after it
         self.assertEqual(model.macro_clocked, [[4, 0, 0, 0], [1, 0, 0, 0]])
 
diff --git a/model/tmc_model.py b/model/tmc_model.py
index bd271f8..73a4394 100644
--- a/model/tmc_model.py
+++ b/model/tmc_model.py
@@ -32,6 +32,7 @@ ADDRESS_TRAP_SCALE = 0x19
 ADDRESS_TBL_PTR = 0x20
 ADDRESS_TBL_I = 0x21
 ADDRESS_TBL_Q = 0x22
+ADDRESS_TBL_ERR_CLR = 0x23
 
 # First stage at which a packet's write is done (Uist-TMC interface, Requests that meet). A register
 # is written at the end of the advancing cycle that the packet spends at the register's stage, and
@@ -82,6 +83,27 @@ def unpack_word(word):
     return signed16(word >> 16), signed16(word)
 
 
+# Stored words: {p_i, p_q, I, Q}, each parity bit making its 16-bit half even
+DATA_MASK = 0xFFFFFFFF
+PARITY_I_BIT = 33
+PARITY_Q_BIT = 32
+
+
+def parity16(value):
+    return bin(value & 0xFFFF).count("1") & 1
+
+
+def parity_word(word):
+    """The 34-bit word that a TBL_Q write stores for the data word {I, Q}."""
+    word &= DATA_MASK
+    return (parity16(word >> 16) << PARITY_I_BIT) | (parity16(word) << PARITY_Q_BIT) | word
+
+
+def parity_good(word):
+    """Both halves of a stored word pass their check."""
+    return (parity16(word >> 16) == (word >> PARITY_I_BIT) & 1) and (parity16(word) == (word >> PARITY_Q_BIT) & 1)
+
+
 def grid_location(row, col):
     """Bank position and entry of grid point (row, col)."""
     position = ((row & 1) << 1) | (col & 1)
@@ -128,6 +150,8 @@ class TmcModel:
         self.clear_counters()
         self.table = [[[None] * TABLE_ENTRIES for _ in range(POSITIONS)] for _ in range(2)]
         self.rd_out = [[None] * POSITIONS for _ in range(2)]
+        # every content of a word since its last write, where a bit flip has changed it
+        self.contents = {}
         self.reset()
 
     # Reset: every register except the SRAM contents and rd_out
@@ -150,6 +174,8 @@ class TmcModel:
         self.s_slow = 0
         self.s_trap = 0
         self.x1 = (0, 0)
+        self.table_error = 0
+        self.flagged = 0
         self.records = [[None] * RECORDS for _ in range(POSITIONS)]
         self.held = [[None] * (RECORDS - 1) for _ in range(POSITIONS)]
 
@@ -213,8 +239,10 @@ class TmcModel:
         elif address == ADDRESS_TBL_I:
             self.tbl_i = value
         elif address == ADDRESS_TBL_Q:
-            self._write_word(shadow, self.tbl_ptr >> 8, self.tbl_ptr & 0xFF, (self.tbl_i << 16) | value)
+            self._write_word(shadow, self.tbl_ptr >> 8, self.tbl_ptr & 0xFF, parity_word((self.tbl_i << 16) | value))
             self.tbl_ptr = (self.tbl_ptr + 1) & 0x3FF
+        elif address == ADDRESS_TBL_ERR_CLR:
+            self.table_error = 0
 
     def commit_stage(self, data):
         """First stage at which the packet's write is done, or None for a packet that writes nothing."""
@@ -242,6 +270,7 @@ class TmcModel:
         # the macro shows the old word on rd_out after a write
         self.rd_out[word_set][position] = self.table[word_set][position][entry]
         self.table[word_set][position][entry] = word
+        self.contents.pop((word_set, position, entry), None)
         self._clear_records(word_set, position)
         self.clocked[position] += 1
         self.macro_clocked[word_set][position] += 1
@@ -277,10 +306,16 @@ class TmcModel:
         idx_t = index_of(therm, self.therm_scale[beat_set])
         idx_c = index_of(trap, self.trap_scale[beat_set])
 
-        # Lookup and interpolation
+        # Lookup and interpolation; a word that fails its parity check gives the sample unity gain
+        self.flagged = 0
         if self.lut_en:
             words = self._lookup(beat_set, idx_t, idx_c)
-            gain = self._interpolate(words, idx_t & 0xFF, idx_c & 0xFF)
+            if all(parity_good(word) for word in words):
+                gain = self._interpolate(words, idx_t & 0xFF, idx_c & 0xFF)
+            else:
+                self.flagged = 1
+                self.table_error = 1
+                gain = (0x4000, 0)
         else:
             gain = (0x4000, 0)
 
@@ -338,7 +373,7 @@ class TmcModel:
             if stored is None:
                 if self.fill is None:
                     raise UnknownWordError(f"set {'AB'[beat_set]} position {position:02b} entry {entry} never written")
-                stored = self.fill(beat_set, position, entry)
+                stored = parity_word(self.fill(beat_set, position, entry))
                 self.table[beat_set][position][entry] = stored
             self.rd_out[beat_set][position] = stored
             self.records[position] = [key] + records[:-1]
@@ -346,10 +381,27 @@ class TmcModel:
             self.macro_clocked[beat_set][position] += 1
             word = stored
         stored = self.table[beat_set][position][entry]
-        if word != stored and self.check_record_words:
+        if word != stored and self.check_record_words and word not in self.contents.get((beat_set, position, entry), ()):
             raise AssertionError(f"position {position:02b}: record gives {word}, table holds {stored}")
         return word
 
+    # Fault injection
+    def flip(self, word_set, position, entry, bit):
+        """Inverts one stored bit of a word, as a soft error would. The macro's rd_out and the held words keep
+        what they read before."""
+        if not 0 <= bit < 34:
+            raise ValueError(f"bit {bit} is outside the 34-bit word")
+        key = (word_set, position, entry)
+        stored = self.table[word_set][position][entry]
+        if stored is None:
+            if self.fill is None:
+                raise UnknownWordError(f"set {'AB'[word_set]} position {position:02b} entry {entry} never written")
+            stored = parity_word(self.fill(word_set, position, entry))
+        contents = self.contents.setdefault(key, {stored})
+        stored ^= 1 << bit
+        contents.add(stored)
+        self.table[word_set][position][entry] = stored
+
     @staticmethod
     def _interpolate(words, fr, fc):
         w00, w01, w10, w11 = [unpack_word(word) for word in words]
