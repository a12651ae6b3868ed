Uist-TMC specification
======================

Uist-TMC is the thermal and trapping memory compensator of one GaN transmit
chain. It takes one complex sample per cycle from the crest-factor reducer
(CFR), tracks the amplifier's thermal and trapping state from the sample
power, looks up a complex gain in a 32x32 table indexed by those states, and
applies a fifth-order memory polynomial and that gain to the sample. The
block is hardened once on ASAP7 at 1.125 GHz (889 ps) and placed eight times
in the radio SoC. The requirements are those of the Uist-TMC partition
hand-off sheet. This document fixes every figure that the RTL, the reference
model (``model/tmc_model.py``) and the testbench share.

Names
-----

* Level ``uist_tmc``, one flat block. Clock ``core_clk``, the only clock.
  Reset ``core_rst_n``, active low, synchronous.
* Modes ``func`` (``scan_en`` held 0, 889 ps) and ``shift`` (``scan_en``
  held 1, 10 ns).
* Size parameter ``HORNER_STAGES`` on ``uist_tmc``: 2 (fifth order) as
  built, 1 (third order) accepted. Its default in the RTL is the built value.
* RTL modules start with ``tmc_``. The SRAM instances are
  ``u_lut/u_ram_<set><row parity><column parity>`` (``u_ram_a00`` to
  ``u_ram_b11``).

Ports
-----

Orders run from north to south on the west and east edges and from west to
east on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget in func
   * - ``in_ready``
     - out
     - 1
     - west, first
     - output 400 ps
   * - ``in_valid``, ``in_tag``
     - in
     - 1, 1
     - west, after ``in_ready``
     - input 400 ps
   * - ``in_data``
     - in
     - 32
     - west, ``in_data[31]`` first
     - input 400 ps
   * - ``out_valid``
     - out
     - 1
     - east, first
     - output 356 ps
   * - ``out_ready``
     - in
     - 1
     - east, after ``out_valid``
     - input 356 ps
   * - ``out_data``
     - out
     - 32
     - east, ``out_data[31]`` first
     - output 356 ps
   * - ``core_clk``
     - in
     - 1
     - south, middle
     - clock
   * - ``tx_on``
     - in
     - 1
     - north, west part
     - input 490 ps
   * - ``core_rst_n``, ``scan_en``
     - in
     - 1, 1
     - north, west part
     - input 444.5 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - north, east part
     - 444.5 ps in func, 4 ns in shift

* Samples are two's complement: ``[31:16]`` is I, ``[15:0]`` is Q, each a
  Q1.15 fraction.
* The west order is the CFR's bit order and the east order the
  upconverter's. Both are MSB first from north to south, as listed.
* ``scan_out`` is tied low and ``scan_in`` is unread in the RTL. The scan
  stage of the flow rewires them.

Flow control
------------

The block is a lock-step pipeline of 17 register stages, S0 to S16. S0 is the
input port register and S16 the output port register. A beat is one slot of
that pipeline: a sample, a configuration packet or a bubble.

* ``adv = out_ready | !out_valid``. Every sample-path register, the SRAM
  reads and the output port register load together when ``adv`` is 1 and hold
  otherwise, in the same cycle in which ``out_ready`` falls.
* Because ``adv`` is 1 while ``out_valid`` is 0, a sink that waits for
  ``out_valid`` before it raises ``out_ready`` never deadlocks the block.
* The freeze is made by clock gates. Every sample-path gate has the enable
  ``adv | rst``, where ``rst`` is the internal reset.
* An input transfer takes place at a rising edge of ``core_clk`` at which
  ``in_valid`` and ``in_ready`` are both 1.
* ``in_ready`` is a register. A one-beat skid register takes the beat that is
  transferred in a cycle with ``adv = 0``. ``in_ready`` is 0 while the skid
  register is full and in the cycles given under Reset, and 1 in every other
  cycle. In a cycle with ``adv = 1`` the input port register loads the
  skid's beat if the skid is full, else the transferred beat, else a
  bubble.
* A transferred beat is a sample when ``in_tag = 0`` and a configuration
  packet when ``in_tag = 1``. A packet whose ``in_data[23:16]`` is not zero is
  turned into a bubble at S0.
* Every packet leaves a bubble at the output: ``out_valid`` is 0 in the slot
  that it occupied.
* Input gaps (``in_valid = 0``) become bubbles, so the pipeline drains at
  the end of a burst.
* Latency: a beat that is loaded into the input port register reaches the
  output port register after exactly ``L = 16`` advancing cycles (cycles with
  ``adv = 1``). ``L`` is the same in every configuration and for both values
  of ``HORNER_STAGES``. A beat that was transferred in a cycle with
  ``adv = 0`` first waits in the skid register and enters the input port
  register at the next advancing cycle.
* Throughput is one sample per cycle with ``out_ready`` held 1 and
  ``in_valid`` held 1. Each packet costs one cycle.
* Stalls and gaps change no output value. The filters, the n-1 tap and
  the read-on-change records step only on samples.

Reset
-----

* ``core_rst_n`` is sampled at every rising edge into the first reset
  register ``rst_a = !core_rst_n``. The internal reset ``rst`` is ``rst_a``
  one cycle later.
* ``in_ready`` is 0 in every cycle that follows a cycle with ``rst_a = 1`` or
  ``rst = 1``. With ``core_rst_n`` low in cycles ``j`` to ``e``, ``in_ready``
  is 0 in cycles ``j + 2`` to ``e + 3`` and is 1 again from ``e + 4``.
  The internal reset is 1 in cycles ``j + 2`` to ``e + 2``.
* A beat transferred in cycle ``j`` or ``j + 1`` is discarded with the rest of
  the pipeline. No transfer can take place while ``rst = 1``.
* Minimum reset length: ``core_rst_n`` low for 3 cycles. One cycle of
  ``rst = 1`` clears every register that has a reset value, because all
  sample-path gates are open while ``rst = 1``, and 3 cycles cover the
  two-register reset pipeline with one cycle of margin.
* After reset: every valid bit is 0, the filter states and the n-1 tap
  are 0, set A is active, every configuration register
  holds its reset value and every read-on-change record is invalid. The SRAM
  contents are kept. ``out_data`` equals ``in_data`` ``L`` advancing cycles
  later, since the LUT and the polynomial are disabled.
* The SRAM clock gates stay closed while ``rst = 1``.

Configuration packets
---------------------

Packet payload: ``in_data[31:24]`` is the register address, ``in_data[23:16]``
must be zero and ``in_data[15:0]`` is the data. Data bits above a register's
width are ignored. One packet writes one 16-bit
register or commits one table word. Unknown addresses are no-ops. There is no
read-back.

Every write takes effect in stream order: beats before the packet see the old
value, beats after it the new value. The registers are write-only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Copy
     - Meaning
   * - 0x01
     - ``SWAP``
     - none
     - set A
     - single
     - flips the active and shadow model sets; data ignored
   * - 0x02
     - ``CTRL``
     - ``[0]`` LUT_EN, ``[1]`` POLY_EN
     - 0
     - single
     - LUT off gives gain 1.0; polynomial off gives ``y = x``
   * - 0x04
     - ``FAST_SHIFT``
     - 5
     - 10
     - single
     - thermal fast shift, clamped to 6 to 18
   * - 0x05
     - ``SLOW_SHIFT``
     - 5
     - 20
     - single
     - thermal slow shift, clamped to 14 to 26
   * - 0x06
     - ``ATTACK_SHIFT``
     - 5
     - 4
     - single
     - trapping attack shift, clamped to 1 to 12
   * - 0x07
     - ``RELEASE_SHIFT``
     - 5
     - 16
     - single
     - trapping release shift, clamped to 8 to 26
   * - 0x10, 0x11
     - ``C1_RE``, ``C1_IM``
     - 16, Q2.14
     - 0x4000, 0
     - A and B
     - linear coefficient of tap n
   * - 0x12, 0x13
     - ``C3_RE``, ``C3_IM``
     - 16, Q2.14
     - 0
     - A and B
     - third-order coefficient
   * - 0x14, 0x15
     - ``C5_RE``, ``C5_IM``
     - 16, Q2.14
     - 0
     - A and B
     - fifth-order coefficient (no-op when ``HORNER_STAGES = 1``)
   * - 0x16, 0x17
     - ``B1_RE``, ``B1_IM``
     - 16, Q2.14
     - 0
     - A and B
     - linear coefficient of tap n-1
   * - 0x18
     - ``THERM_SCALE``
     - 16, unsigned
     - 0
     - A and B
     - thermal index scale
   * - 0x19
     - ``TRAP_SCALE``
     - 16, unsigned
     - 0
     - A and B
     - trapping index scale
   * - 0x20
     - ``TBL_PTR``
     - 10
     - 0
     - single
     - table pointer: ``[9]`` row parity, ``[8]`` column parity, ``[7:0]``
       entry
   * - 0x21
     - ``TBL_I``
     - 16
     - 0
     - single
     - staged real half of the next table word
   * - 0x22
     - ``TBL_Q``
     - 16
     - none
     - single
     - commits ``{TBL_I, data}`` to the shadow bank at ``TBL_PTR``, then
       ``TBL_PTR`` increments modulo 1024

* Shift writes take ``data`` as an unsigned number and clamp it into the
  range (``FAST_SHIFT`` written with 100 holds 18, with 0 holds 6).
* Model set: the table banks, ``C1``, ``C3``, ``C5``, ``B1`` and the two
  scales exist as set A and set B. Writes go to the shadow set. ``SWAP``
  flips which set is active.
* Every beat carries the set bit that was active when it entered the input
  port register. Every unit selects coefficients, scales and banks by that
  bit, so a swap changes the gain from the first sample after the swap
  packet, and no sample mixes the two sets. A packet writes the set that was
  shadow when it entered the input port register.
* A write behind a swap lands only after every earlier sample has passed the
  stage that reads the register, because the packet travels in the pipeline
  to that stage.
* Each register is read at one stage and written there by the packet. Where
  a later stage needs the value, it rides with the beat.

Arithmetic
----------

All shifts right are arithmetic (floor). Widths are exact.

Power (S1 to S2)::

    I, Q = in_data[31:16], in_data[15:0]          signed 16
    P    = I*I + Q*Q                              unsigned 32, at most 2^31
    u    = P[31:16]                               unsigned 16, |x|^2 in Q2.14

State filters (S3 to S4). ``F = 22`` fraction bits; states are unsigned 54
bits::

    pf      = tx_on ? P : 0                       tx_on of the beat
    e       = pf << 22                            54 bits
    pre_k   = e >> k                              for the four shifts
    s_fast  = s_fast + pre_fast - (s_fast >> k_fast)
    s_slow  = s_slow + pre_slow - (s_slow >> k_slow)
    up      = pf > s_trap_old[53:22]              state before this update
    k_trap  = up ? k_attack : k_release
    s_trap  = s_trap + pre_trap - (s_trap >> k_trap)

* The filters update only on samples. ``tx_on`` of a beat is the level of
  the ``tx_on`` port register in the cycle in which the beat is transferred
  (``tx_on`` sampled at the edge before the transfer edge).
* ``up`` = 1 selects the attack shift: this sample's power is above the
  trapping state that it meets. The choice uses the current comparison, not
  the previous sample's, which the hand-off sheet also allows. With the
  previous comparison a zero sample after a high one was updated with the
  attack shift and halved the state, so a pattern of period n gave up to n
  distinct trapping states and every bank changed entry on every sample
  (review finding SR-2). The comparison and both candidate updates are
  formed in parallel in S4, and ``up`` selects one, so the loop is still one
  three-input add and a 2:1 select.
* Every state stays within 0 to 2^53.

Index (S5 to S6). Indices are unsigned 5.8 fixed point, 13 bits::

    therm  = (s_fast + s_slow) >> 38              17 bits
    trap   = s_trap >> 37                         17 bits
    idx_t  = min((therm * THERM_SCALE) >> 16, 7935)
    idx_c  = min((trap  * TRAP_SCALE)  >> 16, 7935)
    r, fr  = idx_t[12:8], idx_t[7:0]              row 0 to 30
    c, fc  = idx_c[12:8], idx_c[7:0]              column 0 to 30

* The clamp at 7935 (30 + 255/256) keeps ``r + 1`` and ``c + 1`` at 31 or
  below, so no entry wraps.

Lookup (S7 to S8):

* Grid point (row, col) is held in bank ``(row & 1, col & 1)`` of the set, at
  entry ``(row >> 1) * 16 + (col >> 1)``.
* The four corners of a sample are ``W00 = (r, c)``, ``W01 = (r, c + 1)``,
  ``W10 = (r + 1, c)`` and ``W11 = (r + 1, c + 1)``. They lie in the four
  different banks.
* A table word is ``{re[31:16], im[15:0]}``, each Q2.14 signed.

Interpolation (S9 to S12), on re and im separately::

    V0 = W00 + ((fc * (W01 - W00)) >> 8)
    V1 = W10 + ((fc * (W11 - W10)) >> 8)
    G  = V0  + ((fr * (V1  - V0 )) >> 8)          16 bits, Q2.14

* With LUT_EN = 0 for the beat, ``G = (0x4000, 0)`` and no bank is read.

Lane (S3 to S12). ``x`` is the sample, ``x1`` the previous sample (0 after
reset). Complex products are ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``;
``u`` multiplies both halves of a coefficient::

    h1 = ((C5 * u) >> 14) + C3                    18 bits signed
    h  = ((h1 * u) >> 14) + C1                    19 bits signed
    y  = (h * x + B1 * x1) >> 14                  22 bits signed, Q.15 units

* With ``HORNER_STAGES = 1``: ``h = ((C3 * u) >> 14) + C1``.
* The two products ``h * x`` and ``B1 * x1`` are summed at full width before
  the shift.
* With POLY_EN = 0 for the beat, ``y = x``.
* ``x1`` steps only on samples.

Gain (S13 to S15)::

    z   = G * y                                   39 bits signed, complex
    out = sat16((z + 2^13) >> 14)                 round half up

* ``out_data = {out_re, out_im}``. ``sat16`` limits to -32768 to 32767.
* With every reset value, ``out_data = in_data``.

Stages
------

A beat is at stage Sk in the k-th advancing cycle after it was loaded into
the input port register. ``sK_name`` in the RTL is a register that holds the
beat's value while it is at Sk.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - S0
     - ``tmc_ingress``
     - input port register, skid, ``in_ready``, ``tx_on`` port register, set
       bit, packet check
   * - S1 to S2
     - ``tmc_power``
     - ``I*I`` and ``Q*Q`` split in halves, then ``P``
   * - S3
     - ``tmc_state``
     - reads the four shifts and ``CTRL``; pre-shifts ``pf``
   * - S4
     - ``tmc_state``
     - the three single-cycle updates, attack or release by the current
       comparison
   * - S5 to S6
     - ``tmc_index``
     - thermal sum, scale products split in halves, clamp; reads the scales
   * - S7
     - ``tmc_lut``
     - entries, read-on-change compare, SRAM gate enables; table writes
   * - S8
     - ``tmc_lut``
     - SRAM data out, set and held-word select, corner order
   * - S9 to S10
     - ``tmc_interp``
     - column lerps
   * - S11 to S12
     - ``tmc_interp``
     - row lerp, gain ``G``
   * - S3 to S12
     - ``tmc_lane``
     - n-1 tap at S3; Horner products, ``h * x + B1 * x1``; ``y`` aligned to
       ``G``
   * - S13 to S15
     - ``tmc_gain``
     - ``G * y`` split in halves, round half up, saturate
   * - S16
     - ``tmc_egress``
     - output port register, ``out_valid``

* ``tmc_ctrl`` forms ``adv``, the gate enable ``pipe_en = adv | rst`` and the
  reset pipeline. ``tmc_cgate`` wraps the kit's integrated clock gate with its
  test pin.
* Each multiplier is split over two stages. The first stage forms partial
  products of the halves (bytes) of one operand, after at most a set select
  of a coefficient or scale or a lerp difference. The second stage adds them,
  with at most the add that follows the product (``+ C3``, ``+ C1``, the lerp
  base, the rounding constant).
* With ``HORNER_STAGES = 1`` the lane pads at its front: ``h`` starts at S5,
  and ``C1``, ``B1`` and ``y`` keep the stages of the two-stage build.

Memories
--------

* Eight ``fakeram7_256x32`` macros (8.36 x 42 um, one read/write port, all
  pins on one long edge on M4, clock to ``rd_out`` 0.218 ns).
* ``ce_in`` is ``!scan_en``. Each macro's clock passes its own clock gate,
  whose test pin is tied 0, so data is held by not clocking the macro.
* Read-on-change with three held words. Each bank position (row parity,
  column parity) keeps four records of ``{valid, set, entry}``: ``rec0`` for
  the word that the macro of ``rec0.set`` shows on ``rd_out``, and ``rec1``
  to ``rec3`` for three held word registers ``held1`` to ``held3``. For a
  sample with LUT_EN = 1 at S7, each position:

  * hit on ``rec0``: no read; S8 takes ``rd_out``;
  * else hit on ``rec1``, ``rec2`` or ``rec3``: no read; S8 takes that held
    word (a record that is valid matches at most one of them);
  * else: the macro of the beat's set is read at the entry;
    ``rec3``/``held3`` take ``rec2``/``held2``, ``rec2``/``held2`` take
    ``rec1``/``held1``, ``rec1``/``held1`` take ``rec0`` and its word (the
    ``rd_out`` of ``rec0.set``), and ``rec0`` takes the beat's
    ``{1, set, entry}``. Hits change no record.

* Four records hold every entry of a bank position while the indices stay
  within three neighbouring rows and three neighbouring columns, because a
  bank then sees at most two row pairs and two column pairs. A periodic input
  whose index orbit is that small reads each bank only until the records fill
  (review findings SR-1 and SR-3). A larger orbit needs the filter states to
  travel, and each fall moves the thermal index by at most 1/64 and the
  trapping index by at most 1/256 of its value per sample.
* Reset clears ``valid`` in every record of every position. A table write to
  either macro of a position clears ``valid`` in every record of that
  position.
* A write clocks the shadow macro of the position with ``we_in = 1``. It is
  carried by the ``TBL_Q`` packet's slot, which reads no bank.
* While ``scan_en`` is 1, every SRAM gate enable, ``we_in`` and ``ce_in`` are
  0, so a shift neither clocks nor writes the tables.
* The RTL and the bench use the project's own model of ``fakeram7_256x32``
  (``tb/fakeram7_256x32.sv``): a write replaces the word and shows the old
  word on ``rd_out``, a read shows the word, and a clock edge with
  ``ce_in = 0`` makes ``rd_out`` unknown.
* Power: each clocked cycle costs 2 x 1.345 pJ (rising and falling clock
  edge), 3.0 mW at 1.125 GHz if clocked in
  every cycle, plus 0.13 mW of leakage. A bank stays within 2.5 mW up to a
  read rate of 76%. Shadow banks are clocked only on writes. The read rate
  of a bank position is the share of cycles in which either of its two
  macros is clocked.

Read rate
~~~~~~~~~

No bound below 1000 per mille is derived for the read rate of a bank
position. The power workload is the worst input without swaps or frequent
table writes that the model's search has found (Uist-TMC reference model,
Read-rate search), so the 760 per mille line of one macro rests on that
search. The steps of the filters show why no short bound exists.

* A position changes entry only where the thermal index crosses a row line
  of the position's row parity or the trapping index crosses a column line
  of its column parity. Lines of one parity lie 512 index steps apart.
* Rises are large. At ``FAST_SHIFT`` 6 a sample lifts ``s_fast`` by at most
  2^53 >> 6 = 2^47, which is 512 units of ``therm`` and up to 511 index
  steps at the largest ``THERM_SCALE``, about two rows. At ``ATTACK_SHIFT`` 1
  a sample lifts ``s_trap`` by half its gap, up to 2^52 or 32,768 units of
  ``trap``, which takes the trapping index from 0 to the clamp for any
  ``TRAP_SCALE`` of 15,870 or more. One sample can therefore cross a line of
  each parity on both axes, and the largest step alone allows a read on
  every sample.
* Falls are small. A sample lowers the thermal index by at most 1/64 of its
  value (124 steps at the clamp) and the trapping index by at most 1/256
  (31 steps). Four falls move the thermal index by about 485 steps at most,
  less than 512, and 512 steps of the trapping index take 18 falls.
* Four records hold four entries, so with one set and no table writes a
  periodic input reads in its steady state only if a position sees five or
  more entries. That needs two lines of one parity crossed each way on one
  axis. The cheapest orbit crosses two row lines and one column line: at
  least five falling and two rising samples per period, and at most six
  changes of entry. Six changes in seven samples would be 857 per mille.
  Where the column changes can fall in the period rules out seven samples
  and leaves six in eight (750 per mille), but that count leaves out the
  floors of the index arithmetic, the slow filter and inputs that are not
  periodic, so it is not a bound. The search tries every orbit of period 7
  over five power levels, and none of them reads more than 2 per mille.
* ``SWAP`` and table writes need no index travel, because the set is part of
  each record and a write clears the records of its position. The orbit
  ``L0,L2,L0,L3`` at ``THERM_SCALE`` 4359 and ``TRAP_SCALE`` 831 visits four
  entries of position 00 in turn and reads nothing once the records fill.
  With a ``SWAP`` after every fourth sample and both sets at these scales it
  reads on every sample: 800 per mille for the position, 400 per mille and
  about 1.34 mW for each of its two macros. With a ``TBL_Q`` to position 00
  after every fourth sample instead, the active macro is clocked on 800 per
  mille of cycles (about 2.55 mW) and the shadow macro on 200 per mille
  (about 0.74 mW). Both figures come from the search's short orbits
  (Uist-TMC reference model, Read-rate search).

Every table write clocks the shadow macro of its position, and only writes
to a position clear its records. The 0.3 mW shadow-set limit therefore bounds
the table writes to one bank position at 56 per mille of cycles (0.13 mW of
leakage plus 0.056 x 3.03 mW). The input with a table write every fifth cycle
writes on 200 per mille of cycles, far beyond that bound, and breaks both the
2.5 mW active-set limit and the 0.3 mW shadow-set limit. It is a listed miss:
800 per mille on the active macro, from the model's search, with the power
worked out from the energy per cycle above rather than measured. The input
with a ``SWAP`` every fifth cycle passes 760 per mille for the position but
not for either macro, and stays within the power limits.

Within the 56 per mille bound, the worst input that the search found is
``L7x3,L0x6`` at ``THERM_SCALE`` 40219 and ``TRAP_SCALE`` 1289 with a
``TBL_Q`` to position 00 every 18 samples, placed before the third ``L0`` of
every second period. Its active macro is clocked on 579 per mille of cycles
(about 1.88 mW) and its shadow macro on 53 (about 0.29 mW), so both stay
within their limits. With the writes held to the planned 50 per mille, the
worst found is 574 per mille on the active macro and 43 on the shadow macro,
from the same pattern with writes 1 and 44 samples apart in turn. These
figures come from the runs
``python3 model/search_read_rate.py --jobs 2 --max-write-permille 56`` and
``--max-write-permille 50`` (Uist-TMC reference model, Read-rate search).
They are search results, not a bound. Note that
579 per mille is above the 556 of the power workload, which has no table
writes, and the power check does not run this input, so its power is worked
out from the energy per cycle and not measured.

Scan
----

* Every flip-flop becomes ``SDFHx*`` (QN only, so each chain inverts at every
  stage). 24 chains of at most 400 flip-flops, balanced within a few, are
  stitched by location after the first global placement. Chains start and end
  near the north edge.
* Sample-path clock gates take ``scan_en`` on their test pin. The SRAM gates
  do not.
* A shift overwrites every register, the read-on-change records and held
  words too, while the tables stay untouched. Functional use after a shift
  starts with a reset.

Verification figures
--------------------

* ``FIGURE latency_cycles 16`` in every bench run. The bench counts, for each
  output sample, the advancing cycles from the edge at which the beat entered
  the input port register to the edge at which it entered the output port
  register. ``adv`` is computed from the ports.
* ``FIGURE throughput_permille`` in the workload run: output samples per
  cycle over a stretch of at least 1,000 cycles without packets, gaps or
  stalls.
* ``FIGURE read_rate_permille_rc`` for each bank position (``rc`` = 00, 01,
  10, 11) in the workload run, computed by the model with the read-on-change
  rule above. The bench can't see inside the block, so the bench prints the
  model's figure and the signoff power run measures the macros.

Clocking
--------

* ``core_clk`` enters on the south edge at the middle of the die. The tree
  root is at the die centre. Every register and every SRAM is on one tree.
* Sample-path registers sit behind ``tmc_cgate`` clock gates with the enable
  ``pipe_en``. The gates sit near their registers, so the enable is timed
  against a late gated clock. Each SRAM clock pin has its own gate, hung on
  the register tree rather than on a separate macro tree.
* ``pipe_en`` starts at ``out_ready`` on the east edge, which arrives 356 ps
  into the 889 ps period, and reaches the gates at the west end, about
  193 um away along x and y, through buffers. The SRAM gate enables also
  depend on ``adv``. On the routed layout of commit ``97902db`` the farthest
  gate (``u_power.u_cgate_s1``) sees the enable at 733 ps with 205 ps of
  slack at SS, and the worst gate enable (``u_lane.u_gate_s8``) has 156 ps
  (``make stall-report``), so these enables are not the tightest endpoints.
  The block's worst setup slack is 68.9 ps elsewhere.
* The ``tx_on``, ``in_ready`` and skid registers and the reset pipeline run
  on the free clock.

Floorplan
---------

* The die is a 1.6:1 rectangle with west and east as the short edges, sized
  for 53% starting utilisation of the netlist of the RTL freeze (commit
  ``763d23b``) and fixed at commit ``e7996b0``. The floorplan script holds the numbers below
  as constants and prints the utilisation they give.
* Data flows west to east: ingress, power, filters and index in the west
  third, the SRAMs in the middle, interpolation, gain and egress in the east.
  The lane runs the whole length below the SRAMs.
* The eight SRAMs stand in one row against the north edge, in the middle of
  its length, as four A/B pairs (a00 with b00, a01 with b01, a10 with b10,
  a11 with b11). The two macros of a pair face each other across their pin
  channel, one of them mirrored, so each bank's set select and write data stay
  local. ``rd_out`` is at their south ends, facing the lane.
* The column lerps sit directly below the pairs and the row lerp below
  their middle.
* ``tx_on``, ``core_rst_n`` and ``scan_en`` are in the west part of the
  north edge and the scan ports in the east part, clear of the SRAM row.
* Signals route on M1 to M7. M8 and M9 are left to the SoC's grid.

The outline is derived from the frozen netlist as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value and source
   * - Standard-cell area
     - 4,223.6 um2 (synthesized netlist, floorplan log)
   * - Macro area
     - 2,809.0 um2 (eight 8.36 x 42.0 um SRAMs)
   * - Core area at 53%
     - (4,223.6 + 2,809.0) / 0.53 = 13,269 um2
   * - Core margin
     - 2.16 um on every side (8 rows, 40 sites and 45 M4 pitches)
   * - Die height
     - 1.6 H\ :sup:`2` - 11.23 H - 13,250 = 0 gives 94.58 um, so 90.26 um
       of core, which rounds to 334 rows of 0.270 um (90.18 um)
   * - Die
     - 151.200 x 94.500 um (1.600:1), 14,288 um2
   * - Core
     - 146.880 x 90.180 um, 2,720 sites of 0.054 um by 334 rows
   * - Starting utilisation
     - 7,032.6 / 13,245.6 = 53.09% (333 rows would give 53.41%, 335 rows
       52.78%)

The pin channel between the two SRAMs of a pair carries both macros' 75
signal pins each out of its south mouth on M3 and M5 (48.6 vertical tracks
per um together). Counting on 40% of them gives 2 x 75 / (0.4 x 48.6) =
7.72 um. Every SRAM origin sits on the 0.432 um placement grid (the common
multiple of the site width and the M5 pitch), so that the macro grid's M5
straps, which are placed from each origin, fall on M5 tracks. The channel is
therefore the least width above 7.72 um that puts the b macro on the grid:
8.360 + 8.056 = 16.416 um, 38 grid steps. Neighbouring pairs stand back to
back 0.280 um apart, which puts the next a macro on the grid (8.360 + 0.280 =
8.640 um, 20 steps). Each SRAM keeps a halo of half a channel (4.028 um) east
and west and 2.16 um (8 rows) to the south. Below each channel mouth a soft
placement blockage 5.4 um deep keeps global placement from filling the
mouth, where some 150 nets turn down into the logic. The row of eight SRAMs
is 4 x (2 x 8.360 + 8.056) + 3 x 0.280 = 99.94 um wide and centred on the
core.

The SRAMs' M4 pins lie on multiples of 0.048 um from the macro origin, so
the row's origin is placed on the M4 track grid, 0.036 um below the core's
north edge (origin y = 50.304 um, top at 92.304 um). The first full pass
kept the pins on tracks by a row count in steps of 8, which gave 52.5%; the
offset lets the core be sized by single rows.

Compact derivative
~~~~~~~~~~~~~~~~~~

The outline above, sized for 53% starting utilisation, is the block's
outline target. It stands for releases 1.0 to 1.3. The compact derivative
``uist_tmc_compact`` (release 1.4) places release 1.3's synthesized netlist,
unchanged, in the SoC's smaller slot, and that slot is the derivative's own
outline target. The die must be at most 13,000 um2, 1.6:1, with west and
east as the short edges. Within that slot the die is the largest that the
row and site grid allow, inside the block's 2.16 um core margin. The
utilisation follows from the die and is not a target. The floorplan script
reads these numbers from ``flow/compact_plan.tcl`` in place of its own. The
list at the top of this section still holds for the derivative: data flow,
the SRAM row against the north edge, the pin edges, and M8 and M9 left to
the SoC.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value and source
   * - Slot
     - At most 13,000 um2, 1.6:1, west and east short (the derivative's
       locked limits, goal ``die_area_um2``)
   * - Core margin
     - 2.16 um on every side, as the block
   * - Die height
     - 1.6 H\ :sup:`2` <= 13,000 gives H <= 90.14 um, so at most 85.82 um
       of core. That rounds down to 317 rows of 0.270 um (85.59 um). 318 rows
       would give a 144.288 x 90.180 um die of 13,012 um2
   * - Die
     - 143.856 x 89.910 um (1.600:1), 12,934 um2
   * - Core
     - 139.536 x 85.590 um (11,943 um2), 2,584 sites of 0.054 um by 317
       rows
   * - Starting utilisation
     - (4,203.1 + 2,809.0) / 11,942.9 = 58.71% (release 1.3's netlist,
       floorplan log). This follows from the slot.

The block counts on 40% of the pin channel's vertical tracks. Release 1.3's
placement, rerun with its 8.056 um channels, uses at most 16.4% of the M5
tracks and 15.7% of the M3 tracks. Both figures come from the mouth (the
lowest 10 um) of its busiest channel, 01. Over that channel's whole height
the figures are 7.9% and 7.8%. The placement report counts supply straps as
free tracks, so the M5 figure is a lower bound. If the same wires ran in a
channel 5.464 / 8.056 as wide, they would take about 24% of its M5 tracks
and 23% of its M3 tracks. The derivative therefore counts on 60%:
2 x 75 / (0.6 x 48.6) = 5.14 um. The channel is the least width above that
which keeps the b macro on the 0.432 um placement grid:
8.360 + 5.464 = 13.824 um, 32 grid steps. The pairs stand 0.280 um apart,
as in the block. Each SRAM keeps a halo of half a channel (2.732 um) east
and west and 2.16 um (8 rows) to the south. Below each channel mouth a
soft placement blockage 5.4 um deep spans the channel and both halos
(10.928 um). The derivative's own placement uses at most 15.7% of the M5
tracks (channel 01) and 15.1% of the M3 tracks at the mouths.

The row of eight SRAMs is 4 x (2 x 8.360 + 5.464) + 3 x 0.280 = 89.576 um
wide, or 95.04 um with its halos. It is centred on the core on the
placement grid, with origin x = 27.216 um. The origin y is on the M4 track
grid at 45.744 um, which puts the top at 87.744 um, 0.006 um below the
core's north edge.

The free rows, outside the SRAM row and its halos, cover 7,732.1 um2. They
are a strip 41.4 um high below the row (from the core's south edge to the
halos) and two side columns 22.3 um (west) and 22.2 um (east) wide (from
the core's edge to the halo). After the scan swap they hold 4,584.0 um2 of
cells, taps and spares included: a free-row density of 59.28%. The plan
check holds this density within 0.5 points (Uist-TMC own checks, Compact
derivative). After placement the rows are 63.4% full.

Pins keep the edges and orders of the Ports table, and sign-off's
``frozen`` check holds them to release 1.3's. On the new die:

* The 35 west and 34 east pins are on M4, centred on the middle of the
  edge at a 1.08 um pitch. ``in_ready`` is at y = 63.324 um and
  ``in_data[0]`` at 26.604 um. ``out_valid`` is at 62.796 um and
  ``out_data[0]`` at 27.132 um.
* ``core_clk`` is on M5 at x = 71.916 um, on the M5 track nearest to the
  middle of the south edge (0.012 um west of it).
* ``tx_on``, ``core_rst_n`` and ``scan_en`` are on the north edge at
  x = 11.148, 13.308 and 15.468 um. They stand 2.16 um apart, centred
  between the core's west edge and the row's west halo.
* The 48 scan ports are on the north edge east of the row, from
  ``scan_in[0]`` at x = 120.540 um to ``scan_out[23]`` at 138.588 um, 0.384 um
  (eight M5 tracks) apart. They start 1 um east of the row's east halo.

Spare cells for a later metal-only change stand on a 7 x 5 lattice over the
core. The lattice points are 19.934 um by 17.118 um apart, each at the
centre of its cell of the lattice. The 15 points that fall inside the SRAM
row and its halos (the five middle columns of the three upper lines) are
left out. That leaves 20 clusters, one for about 390 um2 of free rows. Each
cluster is ten LVT gates, one scan flop and a tie cell, 4.374 um of one row.
It goes in the row nearest its point, at the first free run of sites at or
east of the point less half the cluster's length. One cluster
(``spare_c15``) sits 4.104 um further east, past a tap cell. The clusters'
contents and places are in the Uist-TMC integration notes, Compact
derivative.

Power grid
----------

* M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's
  supply pins. A macro grid on M5 crosses the SRAMs' M4 supply pins.
* The SoC feeds the block where its M8 straps cross the M7 pins. The
  specification assumes an M8 strap pitch of 20 um for each rail.
* Static drop at most 3% of 0.7 V on each rail at the typical corner on the
  signoff workload.
