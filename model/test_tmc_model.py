"""Unit tests of the reference model against hand-computed values."""

import random
import unittest

from search_read_rate import (capped_schedules, confirm_capped, evaluate_capped, level_sample, macro_clocks,
                              schedule_packets, smallest_gap)
from tmc_model import TmcModel, UnknownWordError, pack_word, position_entries, grid_location, index_of

SWAP = 0x01
CTRL = 0x02
FAST_SHIFT = 0x04
SLOW_SHIFT = 0x05
ATTACK_SHIFT = 0x06
RELEASE_SHIFT = 0x07
C1_RE = 0x10
C3_RE = 0x12
C5_RE = 0x14
B1_RE = 0x16
THERM_SCALE = 0x18
TRAP_SCALE = 0x19
TBL_PTR = 0x20
TBL_I = 0x21
TBL_Q = 0x22

LUT_AND_POLY = 3


def packet(address, data):
    return (address << 24) | (data & 0xFFFF)


def sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack(word):
    re = word >> 16
    im = word & 0xFFFF
    return (re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im)


def write_word(model, position, entry, word):
    model.packet(packet(TBL_PTR, (position << 8) | entry))
    model.packet(packet(TBL_I, word >> 16))
    model.packet(packet(TBL_Q, word & 0xFFFF))


def write_corners(model, word):
    """Entry 0 of every bank of the shadow set: the four corners at index 0."""
    for position in range(4):
        write_word(model, position, 0, word)


class PassThrough(unittest.TestCase):
    def test_reset_values_pass_samples(self):
        model = TmcModel()
        generator = random.Random(3)
        for _ in range(2000):
            data = generator.getrandbits(32)
            self.assertEqual(model.sample(data, tx_on=generator.getrandbits(1)), data)

    def test_extremes_pass(self):
        model = TmcModel()
        for data in (0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x00000000, 0xFFFFFFFF):
            self.assertEqual(model.sample(data), data)

    def test_reserved_field_and_unknown_address_are_no_ops(self):
        model = TmcModel()
        model.packet((CTRL << 24) | (0x01 << 16) | LUT_AND_POLY)
        model.packet(packet(0x03, 0xFFFF))
        model.packet(packet(0xFF, 0xFFFF))
        model.packet((SWAP << 24) | (0x80 << 16))
        self.assertEqual(model.lut_en, 0)
        self.assertEqual(model.poly_en, 0)
        self.assertEqual(model.active, 0)
        self.assertEqual(model.sample(0x12345678), 0x12345678)


class ShiftClamps(unittest.TestCase):
    def check(self, address, name, value, expected):
        model = TmcModel()
        model.packet(packet(address, value))
        self.assertEqual(getattr(model, name), expected)

    def test_fast(self):
        self.check(FAST_SHIFT, "fast_shift", 100, 18)
        self.check(FAST_SHIFT, "fast_shift", 0, 6)
        self.check(FAST_SHIFT, "fast_shift", 12, 12)

    def test_slow(self):
        self.check(SLOW_SHIFT, "slow_shift", 13, 14)
        self.check(SLOW_SHIFT, "slow_shift", 27, 26)
        self.check(SLOW_SHIFT, "slow_shift", 0xFFFF, 26)

    def test_attack(self):
        self.check(ATTACK_SHIFT, "attack_shift", 0, 1)
        self.check(ATTACK_SHIFT, "attack_shift", 13, 12)

    def test_release(self):
        self.check(RELEASE_SHIFT, "release_shift", 7, 8)
        self.check(RELEASE_SHIFT, "release_shift", 26, 26)

    def test_whole_data_field_is_compared(self):
        # 0x0105 is 261; its low five bits (5) would be in range
        self.check(FAST_SHIFT, "fast_shift", 0x0105, 18)


class TablePointer(unittest.TestCase):
    def test_pointer_takes_ten_bits(self):
        model = TmcModel()
        model.packet(packet(TBL_PTR, 0xFFFF))
        self.assertEqual(model.tbl_ptr, 1023)

    def test_wrap_past_1023(self):
        model = TmcModel()
        model.packet(packet(TBL_PTR, 1023))
        model.packet(packet(TBL_I, 0x1111))
        model.packet(packet(TBL_Q, 0x2222))
        model.packet(packet(TBL_I, 0x3333))
        model.packet(packet(TBL_Q, 0x4444))
        self.assertEqual(model.table[1][3][255], 0x11112222)
        self.assertEqual(model.table[1][0][0], 0x33334444)
        self.assertEqual(model.tbl_ptr, 1)

    def test_pointer_crosses_banks(self):
        model = TmcModel()
        model.packet(packet(TBL_PTR, 255))
        model.packet(packet(TBL_Q, 0x0001))
        model.packet(packet(TBL_Q, 0x0002))
        self.assertEqual(model.table[1][0][255], 0x00000001)
        self.assertEqual(model.table[1][1][0], 0x00000002)

    def test_tbl_i_is_kept_between_words(self):
        model = TmcModel()
        model.packet(packet(TBL_I, 0xABCD))
        model.packet(packet(TBL_Q, 0x0001))
        model.packet(packet(TBL_Q, 0x0002))
        self.assertEqual(model.table[1][0][1], 0xABCD0002)


class Swap(unittest.TestCase):
    def setUp(self):
        # set B: gain 0.5; set A: gain 1.0; active A
        self.model = TmcModel()
        write_corners(self.model, pack_word(0x2000, 0))
        self.model.packet(packet(SWAP, 0))
        write_corners(self.model, pack_word(0x4000, 0))
        self.model.packet(packet(SWAP, 0xFFFF))
        self.model.packet(packet(CTRL, 1))

    def test_first_sample_after_swap_uses_new_set(self):
        x = sample(1000, -2000)
        self.assertEqual(self.model.sample(x), x)
        self.model.packet(packet(SWAP, 0))
        self.assertEqual(unpack(self.model.sample(x)), (500, -1000))

    def test_swap_write_swap_writes_the_old_active_set(self):
        self.model.packet(packet(SWAP, 0))
        write_corners(self.model, pack_word(0x1000, 0))
        self.model.packet(packet(SWAP, 0))
        self.assertEqual(unpack(self.model.sample(sample(1000, -2000))), (250, -500))
        self.model.packet(packet(SWAP, 0))
        self.assertEqual(unpack(self.model.sample(sample(1000, -2000))), (500, -1000))

    def test_coefficient_write_goes_to_shadow(self):
        self.model.packet(packet(CTRL, 2))
        self.model.packet(packet(C1_RE, 0x2000))
        x = sample(1000, -2000)
        self.assertEqual(self.model.sample(x), x)
        self.model.packet(packet(SWAP, 0))
        self.assertEqual(unpack(self.model.sample(x)), (500, -1000))

    def test_scale_write_goes_to_shadow(self):
        self.model.packet(packet(THERM_SCALE, 0xFFFF))
        self.model.packet(packet(FAST_SHIFT, 6))
        for _ in range(50):
            self.model.sample(sample(32767, 32767))
        self.assertEqual(self.model.indices()[0], 0)
        self.model.packet(packet(SWAP, 0))
        self.assertGreater(self.model.indices()[0], 0)


class Rounding(unittest.TestCase):
    def setUp(self):
        # gain 0.5 halves y = x, so odd inputs land on .5
        self.model = TmcModel()
        write_corners(self.model, pack_word(0x2000, 0))
        self.model.packet(packet(SWAP, 0))
        self.model.packet(packet(CTRL, 1))

    def test_half_rounds_up_for_both_signs(self):
        self.assertEqual(unpack(self.model.sample(sample(3, -3))), (2, -1))
        self.assertEqual(unpack(self.model.sample(sample(1, -1))), (1, 0))
        self.assertEqual(unpack(self.model.sample(sample(-32767, 32767))), (-16383, 16384))

    def test_below_half_rounds_down(self):
        self.assertEqual(unpack(self.model.sample(sample(2, -2))), (1, -1))


class Saturation(unittest.TestCase):
    def gain_model(self, word):
        model = TmcModel()
        write_corners(model, word)
        model.packet(packet(SWAP, 0))
        model.packet(packet(CTRL, 1))
        return model

    def test_both_ends_with_gain_near_two(self):
        model = self.gain_model(pack_word(0x7FFF, 0))
        self.assertEqual(unpack(model.sample(sample(20000, -20000))), (32767, -32768))
        self.assertEqual(unpack(model.sample(sample(16383, -16384))), (32765, -32767))

    def test_gain_minus_two_on_most_negative_input(self):
        model = self.gain_model(pack_word(0x8000, 0))
        self.assertEqual(unpack(model.sample(sample(-32768, 32767))), (32767, -32768))

    def test_imaginary_gain_crosses_halves(self):
        model = self.gain_model(pack_word(0, 0x4000))
        # (0 + j)(a + jb) = -b + ja
        self.assertEqual(unpack(model.sample(sample(100, -32768))), (32767, 100))


class Filters(unittest.TestCase):
    def test_steady_state_at_constant_power(self):
        model = TmcModel()
        model.packet(packet(FAST_SHIFT, 6))
        model.packet(packet(SLOW_SHIFT, 26))
        model.packet(packet(ATTACK_SHIFT, 1))
        model.packet(packet(THERM_SCALE, 0x8000))
        model.packet(packet(TRAP_SCALE, 0x4000))
        model.packet(packet(SWAP, 0))
        for _ in range(4000):
            model.sample(sample(16384, 0))
        # P = 2^28, so e = 2^50; the slow state stays below 2^38
        self.assertEqual(model.s_fast, 1 << 50)
        self.assertEqual(model.s_trap, 1 << 50)
        self.assertLess(model.s_slow, 1 << 38)
        self.assertEqual(model.indices(), (2048, 2048))

    def trap_model(self):
        model = TmcModel()
        model.packet(packet(ATTACK_SHIFT, 1))
        model.packet(packet(RELEASE_SHIFT, 8))
        return model

    def test_rising_sample_uses_attack_shift(self):
        model = self.trap_model()
        e = (1 << 28) << 22
        model.sample(sample(16384, 0))
        self.assertEqual(model.s_trap, e >> 1)
        model.sample(sample(16384, 0))
        self.assertEqual(model.s_trap, (e >> 1) + (e >> 1) - (e >> 2))

    def test_zero_after_high_decays_by_release_shift(self):
        model = self.trap_model()
        for _ in range(3):
            model.sample(sample(16384, 0))
        high = model.s_trap
        model.sample(sample(0, 0))
        self.assertEqual(model.s_trap, high - (high >> 8))
        model.sample(sample(0, 0))
        decayed = high - (high >> 8)
        self.assertEqual(model.s_trap, decayed - (decayed >> 8))

    def test_falling_sample_uses_release_shift(self):
        # P = 2^28 over a state near 2^31 << 22: the release shift moves it by 1/256 of the gap
        model = self.trap_model()
        for _ in range(40):
            model.sample(sample(32767, 32767))
        high = model.s_trap
        e = (1 << 28) << 22
        model.sample(sample(16384, 0))
        self.assertEqual(model.s_trap, high + (e >> 8) - (high >> 8))

    def test_equal_sample_uses_release_shift(self):
        # P = 2 twice gives 3 * 2^21, whose bits [53:22] equal P = 1 of the third sample
        model = self.trap_model()
        model.sample(sample(1, 1))
        model.sample(sample(1, 1))
        self.assertEqual(model.s_trap, 3 << 21)
        model.sample(sample(1, 0))
        self.assertEqual(model.s_trap, (3 << 21) + ((1 << 22) >> 8) - ((3 << 21) >> 8))

    def test_comparison_uses_integer_part_of_state_before_update(self):
        # 2^22 - 1 has integer part 0, so P = 1 rises and the attack shift lands on 2^22
        model = self.trap_model()
        model.s_trap = (1 << 22) - 1
        model.sample(sample(1, 0))
        self.assertEqual(model.s_trap, 1 << 22)
        model.s_trap = (1 << 22) + (1 << 21)
        model.sample(sample(1, 0))
        self.assertEqual(model.s_trap, (1 << 22) + (1 << 21) + (1 << 14) - (((1 << 22) + (1 << 21)) >> 8))

    def test_high_and_zero_in_turn(self):
        # each sample's own comparison picks the shift; only the state carries over
        model = self.trap_model()
        expected = 0
        for n in range(12):
            power = (1 << 28) if n % 2 else 0
            shift = 1 if power > (expected >> 22) else 8
            expected += ((power << 22) >> shift) - (expected >> shift)
            model.sample(sample(16384, 0) if power else 0)
            self.assertEqual(model.s_trap, expected)

    def test_tx_off_gives_zero_power(self):
        model = TmcModel()
        for _ in range(100):
            model.sample(sample(32767, 32767), tx_on=0)
        self.assertEqual((model.s_fast, model.s_slow, model.s_trap), (0, 0, 0))
        model.sample(sample(32767, 32767), tx_on=1)
        held = model.s_fast
        self.assertGreater(held, 0)
        model.sample(sample(32767, 32767), tx_on=0)
        self.assertEqual(model.s_fast, held - (held >> 10))

    def test_packets_and_bubbles_do_not_step_filters(self):
        model = TmcModel()
        model.sample(sample(32767, 0))
        state = (model.s_fast, model.s_slow, model.s_trap, model.x1)
        model.bubble(5)
        model.packet(packet(0x30, 0))
        self.assertEqual((model.s_fast, model.s_slow, model.s_trap, model.x1), state)


class IndexAndBanks(unittest.TestCase):
    def test_clamp_at_7935(self):
        self.assertEqual(index_of(1 << 16, 0xFFFF), 7935)
        self.assertEqual(index_of(7936, 0x10000 - 1), 7935)
        self.assertEqual(index_of(4096, 0x8000), 2048)

    def test_corner_entries_at_row_and_column_30(self):
        self.assertEqual(position_entries(7935, 7935), [255, 255, 255, 255])
        self.assertEqual(position_entries(7935, 0), [240, 240, 240, 240])
        self.assertEqual(position_entries(0, 7935), [15, 15, 15, 15])
        self.assertEqual(grid_location(31, 30), (2, 255))
        self.assertEqual(grid_location(5, 2), (2, 33))

    def test_odd_row_and_column_map_corners_to_other_banks(self):
        # r = 3, c = 5: W00 (3,5) in bank 11, W11 (4,6) in bank 00
        self.assertEqual(position_entries(3 << 8, 5 << 8), [2 * 16 + 3, 2 * 16 + 2, 1 * 16 + 3, 1 * 16 + 2])

    def test_clamped_sample_reads_only_the_last_entries(self):
        model = TmcModel()
        words = (pack_word(0x4000, 0), pack_word(0x4100, 0), pack_word(0x4200, 0), pack_word(0x4300, 0))
        for position in range(4):
            write_word(model, position, 255, words[position])
        for address in (THERM_SCALE, TRAP_SCALE):
            model.packet(packet(address, 0xFFFF))
        model.packet(packet(FAST_SHIFT, 6))
        model.packet(packet(SWAP, 0))
        for _ in range(200):
            model.sample(sample(32767, 32767))
        self.assertEqual(model.indices(), (7935, 7935))
        model.packet(packet(CTRL, 1))
        # V0 = 0x4000 + 255, V1 = 0x4200 + 255, G = V0 + (255 * 512 >> 8) = 0x4000 + 255 + 510
        gain = 0x4000 + 255 + 510
        self.assertEqual(unpack(model.sample(sample(16384, 0))), ((gain * 16384 + 8192) >> 14, 0))

    def test_bilinear_floor_and_corner_order(self):
        # steady P = 2^28 gives therm 4096 and trap 8192, so fr = 64 and fc = 128
        model = TmcModel()
        corners = ((0x4000, 0), (0x3FFF, 1), (0x4003, -3), (0x4000, 0))
        for position, (re, im) in enumerate(corners):
            write_word(model, position, 0, pack_word(re, im))
        model.packet(packet(FAST_SHIFT, 6))
        model.packet(packet(SLOW_SHIFT, 26))
        model.packet(packet(THERM_SCALE, 1024))
        model.packet(packet(TRAP_SCALE, 1024))
        model.packet(packet(SWAP, 0))
        model.packet(packet(CTRL, 1))
        for _ in range(4000):
            model.sample(sample(16384, 0))
        self.assertEqual(model.indices(), (64, 128))
        # V0 = (0x3FFF, 0), V1 = (0x4001, -2), G = (0x3FFF, -1)
        self.assertEqual(unpack(model.sample(sample(16384, 0))), (16383, -1))

    def test_unknown_word_raises(self):
        model = TmcModel()
        model.packet(packet(CTRL, 1))
        with self.assertRaises(UnknownWordError):
            model.sample(sample(1, 1))

    def test_lut_off_reads_nothing(self):
        model = TmcModel()
        model.sample(sample(1, 1))
        self.assertEqual(model.clocked, [0, 0, 0, 0])


class Lane(unittest.TestCase):
    def lane_model(self, horner_stages):
        model = TmcModel(horner_stages=horner_stages)
        model.packet(packet(CTRL, 2))
        model.packet(packet(C1_RE, 0x4000))
        model.packet(packet(C3_RE, 0x1000))
        model.packet(packet(C5_RE, 0x2000))
        model.packet(packet(SWAP, 0))
        return model

    def test_fifth_order(self):
        # u = 2^28 >> 16 = 4096; h1 = 2048 + 4096; h = 1536 + 16384
        model = self.lane_model(2)
        self.assertEqual(unpack(model.sample(sample(16384, 0))), (17920, 0))

    def test_third_order_ignores_c5(self):
        # h = (4096 * 4096 >> 14) + 16384
        model = self.lane_model(1)
        self.assertEqual(unpack(model.sample(sample(16384, 0))), (17408, 0))

    def test_previous_tap(self):
        model = TmcModel()
        model.packet(packet(CTRL, 2))
        model.packet(packet(B1_RE, 0x4000))
        model.packet(packet(SWAP, 0))
        self.assertEqual(unpack(model.sample(sample(100, 7))), (100, 7))
        model.bubble()
        model.packet(packet(0x30, 0))
        self.assertEqual(unpack(model.sample(sample(-30, 5))), (70, 12))

    def test_complex_coefficients(self):
        # C1 = j turns x by 90 degrees; B1 = j adds j * x1
        model = TmcModel()
        model.packet(packet(CTRL, 2))
        model.packet(packet(C1_RE, 0))
        model.packet(packet(C1_RE + 1, 0x4000))
        model.packet(packet(B1_RE + 1, 0x4000))
        model.packet(packet(SWAP, 0))
        self.assertEqual(unpack(model.sample(sample(100, 7))), (-7, 100))
        self.assertEqual(unpack(model.sample(sample(-30, 5))), (-5 - 7, -30 + 100))

    def test_previous_tap_cleared_by_reset(self):
        model = TmcModel()
        model.sample(sample(100, 7))
        model.reset()
        model.packet(packet(CTRL, 2))
        model.packet(packet(B1_RE, 0x4000))
        model.packet(packet(SWAP, 0))
        self.assertEqual(unpack(model.sample(sample(-30, 5))), (-30, 5))

    def test_poly_off_gives_y_equal_x(self):
        model = TmcModel()
        model.packet(packet(C1_RE, 0x2000))
        model.packet(packet(SWAP, 0))
        self.assertEqual(model.sample(sample(1000, -1000)), sample(1000, -1000))


class ReadOnChange(unittest.TestCase):
    def model_with_words(self, entries, positions=(0,)):
        model = TmcModel()
        for position in positions:
            for entry in entries:
                write_word(model, position, entry, pack_word(0x4000 + entry, position))
        model.packet(packet(SWAP, 0))
        model.clear_counters()
        return model

    def reads(self, model, sequence, position=0):
        for entry in sequence:
            model._read_position(model.active, position, entry)
        return model.clocked[position]

    def record_entries(self, model, position=0):
        return [None if record is None else record[1] for record in model.records[position]]

    def test_two_entries_alternating_read_twice(self):
        model = self.model_with_words((1, 2))
        self.assertEqual(self.reads(model, (1, 2, 1, 2, 1, 2)), 2)

    def test_three_entries_in_turn_read_only_while_filling(self):
        model = self.model_with_words((1, 2, 3))
        self.assertEqual(self.reads(model, (1, 2, 3) * 20), 3)

    def test_four_entries_in_turn_read_only_while_filling(self):
        model = self.model_with_words((1, 2, 3, 4))
        self.assertEqual(self.reads(model, (1, 2, 3, 4) * 20), 4)

    def test_five_entries_in_turn_read_every_time(self):
        model = self.model_with_words((1, 2, 3, 4, 5))
        self.assertEqual(self.reads(model, (1, 2, 3, 4, 5) * 4), 20)

    def test_miss_drops_the_oldest_record(self):
        model = self.model_with_words((1, 2, 3, 4, 5))
        self.assertEqual(self.reads(model, (1, 2, 3, 4, 5)), 5)
        self.assertEqual(self.record_entries(model), [5, 4, 3, 2])
        self.assertEqual(self.reads(model, (2,)), 5)
        self.assertEqual(self.reads(model, (1,)), 6)
        self.assertEqual(self.record_entries(model), [1, 5, 4, 3])
        self.assertEqual(self.reads(model, (3, 4, 5, 1)), 6)
        self.assertEqual(self.reads(model, (2,)), 7)

    def test_hit_changes_no_record(self):
        # a hit on the oldest record leaves it oldest, so the next miss drops it
        model = self.model_with_words((1, 2, 3, 4, 5))
        self.reads(model, (1, 2, 3, 4))
        held = [list(words) for words in model.held]
        self.assertEqual(self.reads(model, (1, 4, 2, 3, 1)), 4)
        self.assertEqual(self.record_entries(model), [4, 3, 2, 1])
        self.assertEqual(model.held, held)
        self.assertEqual(self.reads(model, (5, 2)), 5)
        self.assertEqual(self.reads(model, (1,)), 6)

    def test_write_clears_every_record_of_its_position_only(self):
        model = self.model_with_words((1, 2, 3, 4), positions=(0, 1))
        self.reads(model, (1, 2, 3, 4), position=0)
        self.reads(model, (1, 2, 3, 4), position=1)
        write_word(model, 0, 7, pack_word(1, 1))
        self.assertEqual(self.record_entries(model, 0), [None] * 4)
        self.assertEqual(self.reads(model, (1, 2, 3, 4), position=0), 9)
        self.assertEqual(self.reads(model, (1, 2, 3, 4), position=1), 4)

    def test_reset_clears_every_record_and_keeps_table(self):
        model = self.model_with_words((1, 2, 3, 4), positions=(0, 3))
        self.reads(model, (1, 2, 3, 4), position=0)
        self.reads(model, (4, 3, 2, 1), position=3)
        model.reset()
        self.assertEqual(model.records, [[None] * 4 for _ in range(4)])
        model.packet(packet(SWAP, 0))
        self.assertEqual(self.reads(model, (4, 3, 2, 1) * 2), 8)
        self.assertEqual(self.reads(model, (1, 2, 3, 4) * 2, position=3), 8)

    def test_record_hits_select_the_table_word(self):
        # both sets in the records: held1 then takes rd_out of the other set's macro
        model = TmcModel()
        for word_set in (1, 0):
            for entry in (1, 2):
                write_word(model, 0, entry, pack_word(0x1000 * (word_set + 1) + entry, -entry))
            model.packet(packet(SWAP, 0))
        keys = ((0, 1), (1, 1), (0, 2), (1, 2))
        for word_set, entry in keys * 3:
            self.assertEqual(model._read_position(word_set, 0, entry), model.table[word_set][0][entry])
        self.assertEqual(model.clocked[0], 4 + 4)
        self.assertEqual(model.held[0], [model.table[0][0][2], model.table[1][0][1], model.table[0][0][1]])

    def test_read_rate_rounds_half_up(self):
        model = TmcModel()
        model.cycles = 2000
        model.clocked = [1, 2, 3, 2000]
        self.assertEqual(model.read_rate_permille(), [1, 1, 2, 1000])


class CutByReset(unittest.TestCase):
    # registers, set bit and filter states; the table, rd_out and the counters outlive a reset
    KEPT = ("table", "rd_out", "cycles", "clocked", "fill")

    def registers(self, model):
        return {name: value for name, value in vars(model).items() if name not in self.KEPT}

    def test_commit_stages(self):
        expected = {SWAP: 0, CTRL: 4, FAST_SHIFT: 4, SLOW_SHIFT: 4, ATTACK_SHIFT: 4, RELEASE_SHIFT: 4,
                    C5_RE: 4, C3_RE: 5, THERM_SCALE: 6, TRAP_SCALE: 6, C1_RE: 7, B1_RE: 8,
                    TBL_PTR: 8, TBL_I: 8, TBL_Q: 8, 0x03: None, 0xFF: None}
        model = TmcModel()
        for address, stage in expected.items():
            self.assertEqual(model.commit_stage(packet(address, 1)), stage, hex(address))
        third = TmcModel(horner_stages=1)
        self.assertEqual(third.commit_stage(packet(C3_RE, 1)), 6)
        self.assertIsNone(third.commit_stage(packet(C5_RE, 1)))
        self.assertEqual(third.commit_stage(packet(C1_RE, 1)), 7)

    def test_reserved_field_never_commits(self):
        model = TmcModel()
        write_word(model, 0, 0, 0x11112222)
        model.packet(packet(TBL_PTR, 0))
        data = (TBL_Q << 24) | (0x40 << 16) | 0x3333
        self.assertIsNone(model.commit_stage(data))
        model.cut(data, 16)
        model.reset()
        self.assertEqual(model.table[1][0][0], 0x11112222)

    def test_table_write_at_s7_or_before_is_lost(self):
        for stage in range(8):
            model = TmcModel()
            write_word(model, 2, 5, 0x11112222)
            model.packet(packet(TBL_PTR, (2 << 8) | 5))
            model.packet(packet(TBL_I, 0x3333))
            clocked = list(model.clocked)
            model.cut(packet(TBL_Q, 0x4444), stage)
            model.reset()
            self.assertEqual(model.table[1][2][5], 0x11112222, stage)
            self.assertEqual(model.clocked, clocked)
            self.assertEqual(model.tbl_ptr, 0)

    def test_table_write_from_s8_on_is_done(self):
        for stage in (8, 9, 16):
            model = TmcModel()
            write_word(model, 2, 5, 0x11112222)
            model.packet(packet(TBL_PTR, (2 << 8) | 5))
            model.packet(packet(TBL_I, 0x3333))
            model.cut(packet(TBL_Q, 0x4444), stage)
            model.reset()
            self.assertEqual(model.table[1][2][5], 0x33334444, stage)
            self.assertEqual(model.clocked[2], 2)
            self.assertEqual((model.tbl_ptr, model.tbl_i), (0, 0))

    def test_cut_register_write_leaves_reset_value_at_every_stage(self):
        fresh = self.registers(TmcModel())
        for address in (SWAP, CTRL, FAST_SHIFT, SLOW_SHIFT, ATTACK_SHIFT, RELEASE_SHIFT, C1_RE, C3_RE, C5_RE,
                        B1_RE, THERM_SCALE, TRAP_SCALE, TBL_PTR, TBL_I):
            for stage in range(17):
                model = TmcModel()
                model.cut(packet(address, 0x0123), stage)
                model.reset()
                self.assertEqual(self.registers(model), fresh, (hex(address), stage))

    def test_cut_counts_its_cycle(self):
        model = TmcModel()
        model.cut(packet(C1_RE, 0x3000), 2)
        model.cut(packet(C1_RE, 0x3000), 12)
        self.assertEqual(model.cycles, 2)


class CappedWriteSearch(unittest.TestCase):
    # macro clocks of one position with packets between samples, and the capped search around them

    def test_four_entries_read_only_while_filling(self):
        self.assertEqual(macro_clocks([1, 2, 3, 4] * 5, [""] * 20), ([4, 0], 20))

    def test_write_clears_records_and_clocks_shadow_macro(self):
        packets = ["W", "", "", ""] * 5
        self.assertEqual(macro_clocks([1, 2, 3, 4] * 5, packets), ([20, 5], 25))

    def test_write_while_set_b_is_active_clocks_set_a(self):
        self.assertEqual(macro_clocks([1, 1, 1], ["", "S", "W"]), ([2, 2], 5))

    def test_one_sample_on_set_b_evicts_the_oldest_record(self):
        # set A hits three times, then misses the four entries in turn once
        entries = [1, 2, 3, 4, 1, 2, 3, 4, 1, 2, 3, 4, 1]
        packets = [""] * 4 + ["S", "S"] + [""] * 7
        self.assertEqual(macro_clocks(entries, packets), ([8, 1], 15))

    def test_samples_before_the_count_only_fill_records(self):
        packets = ["W", "", "", ""] * 3
        self.assertEqual(macro_clocks([1, 2, 3, 4] * 3, packets, counted_from=4), ([8, 2], 10))

    def test_unknown_packet_is_refused(self):
        with self.assertRaises(ValueError):
            macro_clocks([1, 2], ["", "X"])

    def test_excursion_ending_at_a_write_swaps_back_first(self):
        # a write every five samples, the last two on set B; the trace starts at sample 1936
        packets, active = schedule_packets(1936 % 5, ((5, (3, 2)),), 10)
        self.assertEqual((packets, active), (["SW", "", "", "S", ""] * 2, 1))
        packets, active = schedule_packets(1937 % 5, ((5, (3, 2)),), 6)
        self.assertEqual((packets, active), (["", "SW", "", "", "S", ""], 1))
        self.assertEqual(macro_clocks([1, 2, 3, 4, 5, 6], packets, active=active), ([3, 4], 9))

    def test_write_every_fourth_sample_gives_the_listed_800(self):
        # L0,L2,L0,L3 with a write every four samples, 200 per mille of writes
        results = {result[0]: result for result in evaluate_capped(("orbit", (0, 2, 0, 3), 200, False))}
        self.assertEqual(results["writes"][1], 800000)
        self.assertEqual(results["writes"][-1], ((4, None),))
        self.assertEqual(confirm_capped(results["writes"]), [800, 200, 200])

    def test_worst_capped_input_agrees_with_the_model(self):
        # L7x3,L0x6 with a TBL_Q to position 00 before the third L0 of every second period
        pattern = (7, 7, 7, 0, 0, 0, 0, 0, 0)
        result = ("writes", 0, "periodic", pattern, 0, 40219, 1289, 9, 5, ((18, None),))
        self.assertEqual(confirm_capped(result), [579, 53, 53])
        model = TmcModel(fill=lambda word_set, position, entry: 0x40000000)
        for address, value in ((FAST_SHIFT, 6), (SLOW_SHIFT, 26), (ATTACK_SHIFT, 1), (RELEASE_SHIFT, 8),
                               (THERM_SCALE, 40219), (TRAP_SCALE, 1289), (SWAP, 0), (CTRL, 1), (TBL_PTR, 0)):
            model.packet(packet(address, value))
        for n in range(2000 + 18 * 60):
            if n == 2000:
                model.clear_counters()
            if n % 18 == 5:
                model.packet(packet(TBL_Q, 0))
            model.sample(level_sample(pattern[n % 9], n))
        self.assertEqual(model.read_rate_permille(), [632, 0, 0, 0])

    def test_gaps_keep_writes_within_the_cap(self):
        keys = (0, 1, 2, 3, 4, 5, 6)
        for cap in (50, 56):
            for kind, _, _, _, _, _, segments in capped_schedules(keys, cap, True, {}):
                cycles = sum(gap + (3 if excursion else 1) for gap, excursion in segments)
                self.assertLessEqual(1000 * len(segments), cap * cycles, kind)

    def test_smallest_gaps(self):
        # one write in 18 cycles is 55.6 per mille, one in 17 is 58.8
        self.assertEqual([smallest_gap(56, 1, 0), smallest_gap(56, 2, 0), smallest_gap(56, 1, 2)], [17, 34, 15])
        self.assertEqual([smallest_gap(50, 1, 0), smallest_gap(50, 2, 0), smallest_gap(50, 1, 2)], [19, 38, 17])

    def test_skipped_sequence_is_below_the_floor(self):
        # two changes in eight samples can't give 600 per mille with any gap
        keys = (0, 0, 0, 0, 1, 1, 1, 1)
        floor = {"writes": 600000, "two gaps": 600000, "excursion": 600000}
        self.assertEqual(capped_schedules(keys, 56, True, floor), [])
        self.assertEqual(len(capped_schedules(keys, 56, True, {})), 3)


if __name__ == "__main__":
    unittest.main()
