diff --git a/model/test_tmc_model.py b/model/test_tmc_model.py
index 9af7168..c88d820 100644
--- a/model/test_tmc_model.py
+++ b/model/test_tmc_model.py
@@ -11,11 +11,13 @@ from tmc_model import (ReleaseOneModel, TmcModel, UnknownWordError, pack_word, p
 
 SWAP = 0x01
 CTRL = 0x02
+SWAP_SLOT = 0x03
 FAST_SHIFT = 0x04
 SLOW_SHIFT = 0x05
 ATTACK_SHIFT = 0x06
 RELEASE_SHIFT = 0x07
 C1_RE = 0x10
+C1_IM = 0x11
 C3_RE = 0x12
 C5_RE = 0x14
 B1_RE = 0x16
@@ -70,7 +72,7 @@ class PassThrough(unittest.TestCase):
     def test_reserved_field_and_unknown_address_are_no_ops(self):
         model = TmcModel()
         model.packet((CTRL << 24) | (0x01 << 16) | LUT_AND_POLY)
-        model.packet(packet(0x03, 0xFFFF))
+        model.packet(packet(0x08, 0xFFFF))
         model.packet(packet(0xFF, 0xFFFF))
         model.packet((SWAP << 24) | (0x80 << 16))
         self.assertEqual(model.lut_en, 0)
@@ -183,6 +185,95 @@ class Swap(unittest.TestCase):
         self.assertGreater(self.model.indices()[0], 0)
 
 
+class SlotSwap(unittest.TestCase):
+    def setUp(self):
+        # set B: gain 0.5; set A: gain 1.0; active A
+        self.model = TmcModel()
+        write_corners(self.model, pack_word(0x2000, 0))
+        self.model.packet(packet(SWAP, 0))
+        write_corners(self.model, pack_word(0x4000, 0))
+        self.model.packet(packet(SWAP, 0))
+        self.model.packet(packet(CTRL, 1))
+
+    def sets(self, levels):
+        """Set that each sample takes, one sample per tx_on level."""
+        names = {(1000, -2000): "A", (500, -1000): "B"}
+        return "".join(names[unpack(self.model.sample(sample(1000, -2000), tx_on))] for tx_on in levels)
+
+    def test_armed_in_receive_gap_flips_at_first_sample_of_next_slot(self):
+        self.assertEqual(self.sets((1, 0)), "AA")
+        self.model.packet(packet(SWAP_SLOT, 0xFFFF))
+        self.assertEqual(self.sets((0, 0, 1, 1, 0, 1)), "AABBBB")
+
+    def test_armed_inside_slot_waits_through_receive_gap(self):
+        self.assertEqual(self.sets((0, 1)), "AA")
+        self.model.packet(packet(SWAP_SLOT, 0))
+        self.assertEqual(self.sets((1, 1, 1, 0, 0, 1, 1)), "AAAAABB")
+
+    def test_swap_while_armed_flips_at_once_and_disarms(self):
+        self.model.packet(packet(SWAP_SLOT, 0))
+        self.assertEqual(self.sets((1,)), "A")
+        self.model.packet(packet(SWAP, 0))
+        self.assertEqual(self.sets((1, 0, 1, 0, 1)), "BBBBB")
+
+    def test_second_swap_slot_changes_nothing(self):
+        self.model.packet(packet(SWAP_SLOT, 0))
+        self.assertEqual(self.sets((1,)), "A")
+        self.model.packet(packet(SWAP_SLOT, 0))
+        self.assertEqual(self.sets((0, 1, 0, 1)), "ABBB")
+
+    def test_reset_disarms(self):
+        self.assertEqual(self.sets((0,)), "A")
+        self.model.packet(packet(SWAP_SLOT, 0))
+        self.model.reset()
+        self.model.packet(packet(CTRL, 1))
+        self.assertEqual(self.sets((0, 1, 0, 1)), "AAAA")
+
+    def test_first_sample_after_reset_opens_no_slot(self):
+        self.assertEqual(self.sets((0,)), "A")
+        self.model.reset()
+        self.model.packet(packet(SWAP_SLOT, 0))
+        self.model.packet(packet(CTRL, 1))
+        self.assertEqual(self.sets((1, 1, 0, 1)), "AAAB")
+
+    def test_swap_slot_behind_receive_sample_flips_at_the_next_sample(self):
+        self.assertEqual(self.sets((0,)), "A")
+        self.model.packet(packet(SWAP_SLOT, 0))
+        self.assertEqual(self.sets((1,)), "B")
+
+    def test_packets_and_gaps_neither_open_nor_close_a_slot(self):
+        self.assertEqual(self.sets((0,)), "A")
+        self.model.packet(packet(SWAP_SLOT, 0))
+        self.model.bubble(5)
+        self.model.packet(packet(FAST_SHIFT, 9))
+        self.model.packet(packet(0x08, 0))
+        self.assertEqual(self.sets((1,)), "B")
+
+    def test_reserved_field_arms_nothing(self):
+        self.assertEqual(self.sets((0,)), "A")
+        self.model.packet((SWAP_SLOT << 24) | (0x01 << 16))
+        self.assertEqual(self.sets((1, 0, 1)), "AAA")
+
+    def test_write_behind_swap_slot_goes_live_with_the_new_set(self):
+        self.model.packet(packet(CTRL, 2))
+        x = sample(1000, -2000)
+        self.assertEqual(self.model.sample(x, 0), x)
+        self.model.packet(packet(SWAP_SLOT, 0))
+        self.model.packet(packet(C1_RE, 0x2000))
+        self.assertEqual(unpack(self.model.sample(x, 1)), (500, -1000))
+
+    def test_write_behind_opening_sample_lands_in_the_new_shadow_set(self):
+        self.model.packet(packet(CTRL, 2))
+        x = sample(1000, -2000)
+        self.assertEqual(self.model.sample(x, 0), x)
+        self.model.packet(packet(SWAP_SLOT, 0))
+        self.assertEqual(self.model.sample(x, 1), x)
+        self.model.packet(packet(C1_IM, 0x2000))
+        self.assertEqual(self.model.sample(x, 1), x)
+        self.model.packet(packet(SWAP, 0))
+        self.assertEqual(unpack(self.model.sample(x, 1)), (1000 + 1000, -2000 + 500))
+
+
 class Rounding(unittest.TestCase):
     def setUp(self):
         # gain 0.5 halves y = x, so odd inputs land on .5
@@ -618,7 +709,7 @@ class CutByReset(unittest.TestCase):
     def test_commit_stages(self):
         expected = {SWAP: 0, CTRL: 4, FAST_SHIFT: 4, SLOW_SHIFT: 4, ATTACK_SHIFT: 4, RELEASE_SHIFT: 4,
                     C5_RE: 4, C3_RE: 5, THERM_SCALE: 6, TRAP_SCALE: 6, C1_RE: 7, B1_RE: 8,
-                    TBL_PTR: 8, TBL_I: 8, TBL_Q: 8, 0x03: None, 0xFF: None}
+                    TBL_PTR: 8, TBL_I: 8, TBL_Q: 8, SWAP_SLOT: 0, 0x08: None, 0xFF: None}
         model = TmcModel()
         for address, stage in expected.items():
             self.assertEqual(model.commit_stage(packet(address, 1)), stage, hex(address))
@@ -664,7 +755,7 @@ class CutByReset(unittest.TestCase):
 
     def test_cut_register_write_leaves_reset_value_at_every_stage(self):
         fresh = self.registers(TmcModel())
-        for address in (SWAP, CTRL, FAST_SHIFT, SLOW_SHIFT, ATTACK_SHIFT, RELEASE_SHIFT, C1_RE, C3_RE, C5_RE,
+        for address in (SWAP, SWAP_SLOT, CTRL, FAST_SHIFT, SLOW_SHIFT, ATTACK_SHIFT, RELEASE_SHIFT, C1_RE, C3_RE, C5_RE,
                         B1_RE, THERM_SCALE, TRAP_SCALE, TBL_PTR, TBL_I):
             for stage in range(17):
                 model = TmcModel()
diff --git a/model/tmc_model.py b/model/tmc_model.py
index d47180b..bd271f8 100644
--- a/model/tmc_model.py
+++ b/model/tmc_model.py
@@ -26,6 +26,7 @@ COEFFICIENT_ADDRESSES = {
 
 ADDRESS_SWAP = 0x01
 ADDRESS_CTRL = 0x02
+ADDRESS_SWAP_SLOT = 0x03
 ADDRESS_THERM_SCALE = 0x18
 ADDRESS_TRAP_SCALE = 0x19
 ADDRESS_TBL_PTR = 0x20
@@ -37,6 +38,7 @@ ADDRESS_TBL_Q = 0x22
 # SWAP flips the set as the packet enters S0.
 COMMIT_STAGES = {
     ADDRESS_SWAP: 0,
+    ADDRESS_SWAP_SLOT: 0,
     ADDRESS_CTRL: 4,
     ADDRESS_THERM_SCALE: 6,
     ADDRESS_TRAP_SCALE: 6,
@@ -131,6 +133,8 @@ class TmcModel:
     # Reset: every register except the SRAM contents and rd_out
     def reset(self):
         self.active = 0
+        self.slot_armed = 0
+        self.last_tx_on = 1
         self.lut_en = 0
         self.poly_en = 0
         self.fast_shift = 10
@@ -188,6 +192,9 @@ class TmcModel:
         shadow = self.active ^ 1
         if address == ADDRESS_SWAP:
             self.active ^= 1
+            self.slot_armed = 0
+        elif address == ADDRESS_SWAP_SLOT:
+            self.slot_armed = 1
         elif address == ADDRESS_CTRL:
             self.lut_en = value & 1
             self.poly_en = (value >> 1) & 1
@@ -247,6 +254,7 @@ class TmcModel:
     def sample(self, data, tx_on=1):
         """Process one sample beat and return its out_data."""
         self.count_cycles()
+        self._open_slot(tx_on)
         beat_set = self.active
         x = (signed16(data >> 16), signed16(data))
 
@@ -290,6 +298,14 @@ class TmcModel:
         out_im = sat16((z_im + (1 << 13)) >> 14)
         return pack_word(out_re, out_im)
 
+    def _open_slot(self, tx_on):
+        """A sample with tx_on 1 behind one with tx_on 0 opens a transmit slot, and an armed SWAP_SLOT flips
+        the sets before it takes its set. Packets and gaps are not samples and decide nothing here."""
+        if self.slot_armed and tx_on and not self.last_tx_on:
+            self.active ^= 1
+            self.slot_armed = 0
+        self.last_tx_on = 1 if tx_on else 0
+
     def indices(self):
         """Thermal and trapping index that the active set gives the present states."""
         therm = (self.s_fast + self.s_slow) >> 38
