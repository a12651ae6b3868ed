"""Bit-exact reference model of uist_tmc (Uist-TMC specification, Arithmetic and Memories)."""

FRACTION_BITS = 22
INDEX_LIMIT = 7935
TABLE_ENTRIES = 256
POSITIONS = 4
RECORDS = 4

SHIFT_RANGES = {
    0x04: ("fast_shift", 6, 18),
    0x05: ("slow_shift", 14, 26),
    0x06: ("attack_shift", 1, 12),
    0x07: ("release_shift", 8, 26),
}

COEFFICIENT_ADDRESSES = {
    0x10: ("c1", 0),
    0x11: ("c1", 1),
    0x12: ("c3", 0),
    0x13: ("c3", 1),
    0x14: ("c5", 0),
    0x15: ("c5", 1),
    0x16: ("b1", 0),
    0x17: ("b1", 1),
}

ADDRESS_SWAP = 0x01
ADDRESS_CTRL = 0x02
ADDRESS_THERM_SCALE = 0x18
ADDRESS_TRAP_SCALE = 0x19
ADDRESS_TBL_PTR = 0x20
ADDRESS_TBL_I = 0x21
ADDRESS_TBL_Q = 0x22

# First stage at which a packet's write is done (Uist-TMC interface, Requests that meet). A register
# is written at the end of the advancing cycle that the packet spends at the register's stage, and
# SWAP flips the set as the packet enters S0.
COMMIT_STAGES = {
    ADDRESS_SWAP: 0,
    ADDRESS_CTRL: 4,
    ADDRESS_THERM_SCALE: 6,
    ADDRESS_TRAP_SCALE: 6,
    ADDRESS_TBL_PTR: 8,
    ADDRESS_TBL_I: 8,
    ADDRESS_TBL_Q: 8,
}
COMMIT_STAGES.update({address: 4 for address in SHIFT_RANGES})
COEFFICIENT_COMMIT_STAGES = ({"c5": 4, "c3": 5, "c1": 7, "b1": 8}, {"c5": None, "c3": 6, "c1": 7, "b1": 8})


class UnknownWordError(Exception):
    """A sample read a table word that no packet has written."""


class WidthError(Exception):
    """A value left the width that the specification gives it."""


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def check_signed(value, bits, name):
    limit = 1 << (bits - 1)
    if value < -limit or value >= limit:
        raise WidthError(f"{name} = {value} exceeds {bits} bits signed")
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def pack_word(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack_word(word):
    return signed16(word >> 16), signed16(word)


def grid_location(row, col):
    """Bank position and entry of grid point (row, col)."""
    position = ((row & 1) << 1) | (col & 1)
    entry = (row >> 1) * 16 + (col >> 1)
    return position, entry


def index_of(state, scale):
    return min((state * scale) >> 16, INDEX_LIMIT)


def corner_points(idx_t, idx_c):
    """Grid points W00, W01, W10, W11 of a sample."""
    r = idx_t >> 8
    c = idx_c >> 8
    return ((r, c), (r, c + 1), (r + 1, c), (r + 1, c + 1))


def position_entries(idx_t, idx_c):
    """Entry that each bank position reads, indexed by position rc."""
    entries = [0] * POSITIONS
    for row, col in corner_points(idx_t, idx_c):
        position, entry = grid_location(row, col)
        entries[position] = entry
    return entries


def lerp(low, high, fraction):
    return low + ((fraction * (high - low)) >> 8)


class TmcModel:
    """uist_tmc at beat level: stalls and gaps change no value, so stream order fixes every output."""

    def __init__(self, horner_stages=2, fill=None):
        """fill(set, position, entry) supplies a word that was never written; without it such a read raises."""
        if horner_stages not in (1, 2):
            raise ValueError("HORNER_STAGES must be 1 or 2")
        self.horner_stages = horner_stages
        self.fill = fill
        self.clear_counters()
        self.table = [[[None] * TABLE_ENTRIES for _ in range(POSITIONS)] for _ in range(2)]
        self.rd_out = [[None] * POSITIONS for _ in range(2)]
        self.reset()

    # Reset: every register except the SRAM contents and rd_out
    def reset(self):
        self.active = 0
        self.lut_en = 0
        self.poly_en = 0
        self.fast_shift = 10
        self.slow_shift = 20
        self.attack_shift = 4
        self.release_shift = 16
        self.coefficients = [self._reset_coefficients(), self._reset_coefficients()]
        self.therm_scale = [0, 0]
        self.trap_scale = [0, 0]
        self.tbl_ptr = 0
        self.tbl_i = 0
        self.s_fast = 0
        self.s_slow = 0
        self.s_trap = 0
        self.x1 = (0, 0)
        self.records = [[None] * RECORDS for _ in range(POSITIONS)]
        self.held = [[None] * (RECORDS - 1) for _ in range(POSITIONS)]

    @staticmethod
    def _reset_coefficients():
        return {"c1": [0x4000, 0], "c3": [0, 0], "c5": [0, 0], "b1": [0, 0]}

    def clear_counters(self):
        self.cycles = 0
        self.clocked = [0] * POSITIONS

    # Counters of the power window
    def count_cycles(self, cycles=1):
        self.cycles += cycles

    def read_rate_permille(self):
        """Clocked cycles per 1000 cycles for each position, rounded half up."""
        if self.cycles == 0:
            raise ValueError("no cycles counted")
        return [(2000 * count + self.cycles) // (2 * self.cycles) for count in self.clocked]

    # Beats
    def bubble(self, cycles=1):
        self.count_cycles(cycles)

    def packet(self, data):
        self.count_cycles()
        address = (data >> 24) & 0xFF
        reserved = (data >> 16) & 0xFF
        value = data & 0xFFFF
        if reserved:
            return
        shadow = self.active ^ 1
        if address == ADDRESS_SWAP:
            self.active ^= 1
        elif address == ADDRESS_CTRL:
            self.lut_en = value & 1
            self.poly_en = (value >> 1) & 1
        elif address in SHIFT_RANGES:
            name, low, high = SHIFT_RANGES[address]
            setattr(self, name, max(low, min(high, value)))
        elif address in COEFFICIENT_ADDRESSES:
            name, part = COEFFICIENT_ADDRESSES[address]
            self.coefficients[shadow][name][part] = signed16(value)
        elif address == ADDRESS_THERM_SCALE:
            self.therm_scale[shadow] = value
        elif address == ADDRESS_TRAP_SCALE:
            self.trap_scale[shadow] = value
        elif address == ADDRESS_TBL_PTR:
            self.tbl_ptr = value & 0x3FF
        elif address == ADDRESS_TBL_I:
            self.tbl_i = value
        elif address == ADDRESS_TBL_Q:
            self._write_word(shadow, self.tbl_ptr >> 8, self.tbl_ptr & 0xFF, (self.tbl_i << 16) | value)
            self.tbl_ptr = (self.tbl_ptr + 1) & 0x3FF

    def commit_stage(self, data):
        """First stage at which the packet's write is done, or None for a packet that writes nothing."""
        address = (data >> 24) & 0xFF
        if (data >> 16) & 0xFF:
            return None
        if address in COEFFICIENT_ADDRESSES:
            # with HORNER_STAGES = 1, C3 is held at S5 and C5 has no register
            name, _ = COEFFICIENT_ADDRESSES[address]
            return COEFFICIENT_COMMIT_STAGES[2 - self.horner_stages][name]
        return COMMIT_STAGES.get(address)

    def cut(self, data, stage):
        """A packet that is at stage when the internal reset rises: done only from its commit stage on.

        The reset that follows clears every register, so only a table write outlives it.
        """
        commit = self.commit_stage(data)
        if commit is not None and stage >= commit:
            self.packet(data)
        else:
            self.count_cycles()

    def _write_word(self, word_set, position, entry, word):
        # the macro shows the old word on rd_out after a write
        self.rd_out[word_set][position] = self.table[word_set][position][entry]
        self.table[word_set][position][entry] = word
        self.records[position] = [None] * RECORDS
        self.clocked[position] += 1

    def sample(self, data, tx_on=1):
        """Process one sample beat and return its out_data."""
        self.count_cycles()
        beat_set = self.active
        x = (signed16(data >> 16), signed16(data))

        # Power
        p = x[0] * x[0] + x[1] * x[1]
        u = p >> 16

        # State filters, trapping shift from this sample's comparison
        pf = p if tx_on else 0
        e = pf << FRACTION_BITS
        up = pf > (self.s_trap >> FRACTION_BITS)
        k_trap = self.attack_shift if up else self.release_shift
        self.s_fast += (e >> self.fast_shift) - (self.s_fast >> self.fast_shift)
        self.s_slow += (e >> self.slow_shift) - (self.s_slow >> self.slow_shift)
        self.s_trap += (e >> k_trap) - (self.s_trap >> k_trap)

        # Index
        therm = (self.s_fast + self.s_slow) >> 38
        trap = self.s_trap >> 37
        idx_t = index_of(therm, self.therm_scale[beat_set])
        idx_c = index_of(trap, self.trap_scale[beat_set])

        # Lookup and interpolation
        if self.lut_en:
            words = self._lookup(beat_set, idx_t, idx_c)
            gain = self._interpolate(words, idx_t & 0xFF, idx_c & 0xFF)
        else:
            gain = (0x4000, 0)

        # Lane
        if self.poly_en:
            y = self._lane(beat_set, x, u)
        else:
            y = x
        self.x1 = x

        # Gain, round half up, saturate
        z_re = check_signed(gain[0] * y[0] - gain[1] * y[1], 39, "z_re")
        z_im = check_signed(gain[0] * y[1] + gain[1] * y[0], 39, "z_im")
        out_re = sat16((z_re + (1 << 13)) >> 14)
        out_im = sat16((z_im + (1 << 13)) >> 14)
        return pack_word(out_re, out_im)

    def indices(self):
        """Thermal and trapping index that the active set gives the present states."""
        therm = (self.s_fast + self.s_slow) >> 38
        trap = self.s_trap >> 37
        return (index_of(therm, self.therm_scale[self.active]), index_of(trap, self.trap_scale[self.active]))

    # Read-on-change with three held words per position
    def _lookup(self, beat_set, idx_t, idx_c):
        words_by_point = {}
        for row, col in corner_points(idx_t, idx_c):
            position, entry = grid_location(row, col)
            words_by_point[(row, col)] = self._read_position(beat_set, position, entry)
        return [words_by_point[point] for point in corner_points(idx_t, idx_c)]

    def _read_position(self, beat_set, position, entry):
        """rec0 names the word on rd_out of its set's macro; rec1 to rec3 name held1 to held3."""
        key = (beat_set, entry)
        records = self.records[position]
        held = self.held[position]
        if records[0] == key:
            word = self.rd_out[key[0]][position]
        elif key in records:
            word = held[records.index(key) - 1]
        else:
            # FIFO: rec0 and its rd_out word move to rec1/held1, the oldest record drops out
            rec0 = records[0]
            shown = self.rd_out[rec0[0]][position] if rec0 is not None else None
            self.held[position] = [shown] + held[:-1]
            stored = self.table[beat_set][position][entry]
            if stored is None:
                if self.fill is None:
                    raise UnknownWordError(f"set {'AB'[beat_set]} position {position:02b} entry {entry} never written")
                stored = self.fill(beat_set, position, entry)
                self.table[beat_set][position][entry] = stored
            self.rd_out[beat_set][position] = stored
            self.records[position] = [key] + records[:-1]
            self.clocked[position] += 1
            word = stored
        stored = self.table[beat_set][position][entry]
        if word != stored:
            raise AssertionError(f"position {position:02b}: record gives {word}, table holds {stored}")
        return word

    @staticmethod
    def _interpolate(words, fr, fc):
        w00, w01, w10, w11 = [unpack_word(word) for word in words]
        gain = []
        for part in range(2):
            v0 = check_signed(lerp(w00[part], w01[part], fc), 16, "V0")
            v1 = check_signed(lerp(w10[part], w11[part], fc), 16, "V1")
            gain.append(check_signed(lerp(v0, v1, fr), 16, "G"))
        return tuple(gain)

    def _lane(self, beat_set, x, u):
        coefficients = self.coefficients[beat_set]
        c1 = coefficients["c1"]
        c3 = coefficients["c3"]
        c5 = coefficients["c5"]
        b1 = coefficients["b1"]
        if self.horner_stages == 2:
            h1 = [check_signed(((c5[part] * u) >> 14) + c3[part], 18, "h1") for part in range(2)]
        else:
            h1 = c3
        h = [check_signed(((h1[part] * u) >> 14) + c1[part], 19, "h") for part in range(2)]
        x1 = self.x1
        y_re = (h[0] * x[0] - h[1] * x[1] + b1[0] * x1[0] - b1[1] * x1[1]) >> 14
        y_im = (h[0] * x[1] + h[1] * x[0] + b1[0] * x1[1] + b1[1] * x1[0]) >> 14
        return (check_signed(y_re, 22, "y_re"), check_signed(y_im, 22, "y_im"))
