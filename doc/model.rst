Uist-TMC reference model
========================

The reference model is the bit-exact description of ``uist_tmc`` from which
the bench case files are written. It follows the Uist-TMC specification
(sections Configuration packets, Arithmetic and Memories) and uses Python
3.11 integers and the standard library only.

Model
-----

* ``TmcModel(horner_stages=2)`` in ``model/tmc_model.py`` takes beats in
  stream order. ``sample(data, tx_on)`` returns ``out_data``,
  ``packet(data)`` applies a configuration packet, ``bubble(cycles)`` counts
  input gaps and ``reset()`` applies the internal reset.
* The model has no pipeline stages. Stalls, gaps and latency change no value
  (specification, Flow control), so stream order fixes every output.
* The trapping filter takes its shift from the sample's own comparison:
  ``up = pf > s_trap_old[53:22]`` selects ``ATTACK_SHIFT``, otherwise
  ``RELEASE_SHIFT``. A falling or equal sample, a zero after a high one
  included, decays by the release shift. Nothing but the three states
  carries over from one sample to the next.
* Each width of the Arithmetic section is checked. A value outside its width
  raises ``WidthError``.
* A table word that no ``TBL_Q`` packet has written is unknown. A sample that
  reads one raises ``UnknownWordError``. Reset keeps the table.
* Read-on-change is modelled with the four records ``rec0`` to ``rec3`` of
  each bank position, the held words ``held1`` to ``held3`` and the
  ``rd_out`` of every macro (specification, Memories). A hit on ``rec0``
  takes ``rd_out`` of the macro of ``rec0.set``; a hit on ``rec1`` to
  ``rec3`` takes the matching held word. A miss reads the macro and shifts
  the records and held words first in, first out: ``held1`` takes the word
  that the macro of ``rec0.set`` still shows, and ``rec3`` and ``held3``
  drop out. A hit changes no record.
* Reset and a table write to either macro of a position clear all four
  records of that position. The word that a record hit selects is checked
  against the table.
* A packet that the internal reset meets in flight is applied with
  ``cut(data, stage)``, where ``stage`` is where the packet is in the first
  cycle of internal reset. ``commit_stage(data)`` gives the first stage at
  which the packet's write is done (Uist-TMC interface, Requests that meet),
  and the packet is applied only from that stage on. The reset that follows
  clears every register, so only a ``TBL_Q`` write can outlive it.
* The read rate of a bank position is the number of cycles in which either
  of its two macros is clocked (reads of the active macro, writes of the
  shadow macro) per 1,000 cycles of the power window, rounded half up. One
  beat is one cycle in an unstalled run, and an idle op of N cycles counts N.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make model-test``
     - the 71 unit tests of ``model/test_tmc_model.py``
   * - ``python3 model/gen_cases.py``
     - rewrites ``tests/cases``, one summary line per case
   * - ``make cases-check``
     - regenerates the cases into a temporary folder and fails on any
       difference from ``tests/cases``
   * - ``python3 model/search_read_rate.py --jobs 2``
     - the read-rate search, 935 s on two cores
   * - ``python3 model/search_read_rate.py --jobs 2 --short``
     - only its short orbits with a ``SWAP`` or a table write, 14 s
   * - ``python3 model/search_read_rate.py --jobs 2 --max-write-permille N``
     - only inputs with table writes to the counted position on at most N
       per mille of cycles, 305 s for N = 56 and 330 s for N = 50

``mk/model.mk`` holds the two make targets. ``PYTHON`` selects the
interpreter.

Case files
----------

Each case is first built against a probe model that fills a table word on
its first read and charges it to the latest table load of that set. The load
then writes exactly those words, and a strict second run gives the expected
data, which must equal the probe's. Figures from ``python3
model/gen_cases.py``:

.. list-table::
   :header-rows: 1

   * - Case
     - Samples
     - Packets
     - Idle cycles
     - Words loaded
   * - ``workload``
     - 5,232
     - 297
     - 0
     - 77
   * - ``traffic``
     - 2,396
     - 610
     - 157
     - 87
   * - ``swap``
     - 1,141
     - 164
     - 0
     - 37
   * - ``tdd``
     - 1,971
     - 271
     - 0
     - 111
   * - ``config``
     - 9,296
     - 723
     - 0
     - 228
   * - ``edges``
     - 1,700
     - 350
     - 142
     - 112
   * - ``reset``
     - 1,713
     - 288
     - 0
     - 78
   * - ``inflight``
     - 4,224
     - 862
     - 242
     - 24
   * - ``periodic``
     - 4,300
     - 127
     - 0
     - 36

* All cases together: 36,206 beats and idle cycles, before the two-cycle
  gaps that the bench adds at ``tx_on`` changes.
* ``workload``: the pattern ``L7x3,L0x6`` of the search below at its scales
  (``THERM_SCALE`` 40219, ``TRAP_SCALE`` 1031), with ``FAST_SHIFT`` 6,
  ``SLOW_SHIFT`` 26, ``ATTACK_SHIFT`` 1, ``RELEASE_SHIFT`` 8 and ``LUT_EN``
  and ``POLY_EN`` set. Position 01 sees five entries per period of nine
  samples. One shadow write to position 01 before the power window clears
  its records, as the search starts them. The window is 3,000 cycles: 1,600
  samples without packets, then 32 shadow-table writes to position 01 (68
  packets, 2.3% of the cycles) among the samples. Read rate per mille of
  positions 00, 01, 10, 11 in the window: 0, 559, 0, 0. At 559 per mille a
  macro takes about 1.82 mW (1.69 mW clocked, 0.13 mW leakage).
* ``periodic``: the window covers the ``L7,L7,L7,L0`` example at
  ``THERM_SCALE`` 678 and ``TRAP_SCALE`` 257, three entries of position 00
  in turn: 0, 0, 0, 0, since the records filled before the window. Then
  ``L7x3,L0x5`` at ``THERM_SCALE`` 1335 and ``TRAP_SCALE`` 773 visits four
  entries of position 00 in turn and hits each of the four records; the
  table load before its swap clears the records. The case goes on with full
  scale and zero in turn at ``FAST_SHIFT`` 6, the thermal index split at 20,
  and a power triangle of period 16.
* ``config``: every legal value of ``FAST_SHIFT``, ``SLOW_SHIFT``,
  ``ATTACK_SHIFT`` and ``RELEASE_SHIFT`` is written once, with a raw value
  below the range and 0xFFFF above it for the clamps. After each write,
  samples follow until a model that took either neighbouring value gives
  another output, so each value is seen at the outputs. For
  ``RELEASE_SHIFT`` each value starts with a rise at ``ATTACK_SHIFT`` 1 to
  a trapping state of 32766 x 2^37, dwells for 400 falling samples and is
  then followed by ``RELEASE_SHIFT`` 8, which sweeps the state through the
  columns. A model whose trapping state gains 2^25 at each dwell sample must
  also part from the case's outputs. The generator stops with an error if a
  value is not seen within 3,000 samples.
* ``reset``: before each of the three resets every register is away from
  its reset value, set B is active and ``CTRL`` is 3; then 300 samples
  without packets. The first beat after each reset, which the reset holds
  on the input, is a sample whose top byte is ``C3_RE``, ``C3_IM`` and
  ``THERM_SCALE`` in turn. The beats after it show ``CTRL`` at 0, a lone
  ``TBL_Q`` landing at ``TBL_PTR`` 0 with ``TBL_I`` 0, both sets'
  coefficients and scales at their reset values (``C1_RE`` of set B is
  written for the check), and the filters starting from 0 at the reset
  shifts. The generator checks that keeping any one register, a filter
  state or the active set over a reset would change an output.
* ``inflight``: 132 resets, each with one packet in flight that follows 24
  samples. Each register write of the map is cut at every stage from S0 up
  to the first stage at which it is done, and up to S2 at least. ``TBL_Q``
  is cut at S0 to S8 with the output stalled and at S2 to S8 without. With
  the output stalled the pipeline holds from the first cycle of the reset,
  so n idle cycles after the packet leave it at Sn; unstalled it advances
  twice more and reaches S(n + 2). After each reset the case makes set B
  active (set A stays active after a cut ``SWAP``), writes the scales and
  ``CTRL`` unless one of them is the cut register, and sends eight samples
  of high and low power in turn. A cut ``TBL_PTR`` or ``TBL_I`` shows
  through a ``TBL_Q`` after the reset, a table word through index 0. The
  generator checks that the other outcome would change the first sample
  after the reset: the write kept over the reset, or for ``TBL_Q`` the other
  side of S8. For ``RELEASE_SHIFT`` and ``B1`` it checks the second sample,
  because the first one rises from zero states and meets ``x1 = 0``.
* ``traffic`` and ``swap``: at every swap after the set-up, sets A and B
  differ in each half of ``C1``, ``C3``, ``C5`` and ``B1`` and in both
  scales; the generator stops with an error otherwise. Their table words
  differ by construction.

Read-rate search
----------------

* Shifts: ``FAST_SHIFT`` 6, ``ATTACK_SHIFT`` 1 and ``RELEASE_SHIFT`` 8, the
  minimum of each. ``SLOW_SHIFT`` 26 keeps the slow state near 0 over a case,
  so the thermal index follows the fast state alone.
* Power levels ``L0`` to ``L7``: 0, 0.039, 0.156, 0.312, 0.466, 0.605, 0.768
  and 1.000 of 2^31 (``L7`` is I = Q = 32767).
* Inputs, 12,243 patterns in all (seed 7), and 400 short ones:

  * two-level patterns of every period from 2 to 16 (``L7`` runs against
    ``L0`` or ``L2``) and 160 random patterns of three or four levels and
    periods 2 to 16;
  * bursts: 1 to 8 samples of ``L7`` or ``L5``, then 20 to 256 samples of
    ``L0`` or ``L2``. A rising sample lifts the trapping state by half its
    gap, a falling one lowers it by 1/256;
  * thermal ramps: 1 to 4 samples of ``L7`` in periods 17 to 28, and 30
    random three-level patterns of periods 6 to 28. At ``FAST_SHIFT`` 6 a
    full-scale sample lifts the thermal index by up to two rows, a zero one
    lowers it by at most index/64;
  * orbits that can visit five or more entries of one position, which four
    records can't hold: 100 random patterns of three to five levels and
    periods 17 to 28; nine level staircases up and down (steps of 1 to 3
    samples, tops ``L5`` to ``L7``, periods 10 to 46); 39 thermal ramps of 1
    to 16 samples of ``L7`` in periods 32 to 96 and 40 random three-level
    patterns of periods 29 to 64, which a large ``THERM_SCALE`` spreads over
    many rows; 96 bursts of 10 to 24 samples of ``L7`` or ``L6``, then 24 to
    64 samples of ``L0``, ``L1`` or ``L2``;
  * every pattern of period 7 over ``L0``, ``L1``, ``L3``, ``L5`` and ``L7``,
    once per rotation (11,160 patterns). With one set and no writes, only
    an orbit of period 7 could pass 760 per mille (Uist-TMC specification,
    Read rate);
  * six full-scale noise signals (uniform and Gaussian);
  * short orbits: every pattern of period 2, 3 or 4 over ``L0`` to ``L3``
    and ``L7``, once per rotation (200 patterns), once with a ``SWAP``
    after every period and both sets at the same scales, and once with a
    table write to the counted position after every period. Each ``SWAP``
    or write is a cycle of its own, and a write's cycle clocks the shadow
    macro. These are counted apart from the rest, and the workload case
    does not take them.

* Scales: a pattern of period 28 or less is counted over every legal
  ``THERM_SCALE`` and ``TRAP_SCALE``. Reads depend only on which samples
  share an entry, so each axis reduces to its distinct pair sequences
  between the scales at which a state crosses a grid line, and every pair
  of them is counted for each position. A longer pattern takes the scales
  that put a line between two neighbouring states (at most 160 per axis),
  those that spread its range over the grid and those from 0x8000 up; the
  six best of each axis are paired, and the 80 worst longer patterns again
  with the 32 best. Noise takes a 16 x 16 grid.
* A pattern settles for 2,000 samples and is counted over whole periods of
  at least 512 samples. The records start invalid 64 samples before the
  count.

Result of ``python3 model/search_read_rate.py --jobs 2`` (935 s), inputs
without ``SWAP`` or table writes:

.. list-table::
   :header-rows: 1

   * - Input
     - ``THERM_SCALE``
     - ``TRAP_SCALE``
     - 00
     - 01
     - 10
     - 11
   * - ``L7x3,L0x6`` (worst of position 00)
     - 40219
     - 1289
     - 556
     - 0
     - 0
     - 0
   * - ``L7x3,L0x6`` (worst of position 01)
     - 40219
     - 1031
     - 0
     - 556
     - 0
     - 0
   * - ``L7x3,L0x6`` (worst of position 10)
     - 41709
     - 1289
     - 0
     - 0
     - 556
     - 0
   * - ``L7x3,L0x6`` (worst of position 11)
     - 41709
     - 1031
     - 0
     - 0
     - 0
     - 556
   * - ``L7x6,L0x20`` (worst total found, worst burst)
     - 57241
     - 7718
     - 269
     - 308
     - 269
     - 385
   * - ``L7x2,L4,L7,L0,L7,L0x3,L4,L0x2,L7`` (worst thermal ramp)
     - 31541
     - 2825
     - 385
     - 0
     - 0
     - 0
   * - Gaussian full-scale noise, seed 1
     - 61440
     - 12288
     - 57
     - 54
     - 52
     - 54

* Without ``SWAP`` or table writes, the worst position reads 556 per mille,
  within the 760 per mille of the 2.5 mW limit and within the planned 700
  per mille. At 556 per mille a macro takes about 1.81 mW. With one held
  word the same search space gave 1000 per mille (``L7,L0,L0``); every
  orbit within three neighbouring rows and three neighbouring columns now
  reads only while the records fill (``L7,L7,L7,L0`` at its former scales:
  0 per mille).
* ``L7x3,L0x6`` at the worst scales visits five entries of one position per
  period of nine samples: the three rising samples cross a row line, a
  column line and a row line, and the six falling samples cross a column
  line and two row lines. Of the six changes of entry per period one
  returns to the entry before, a hit; each of the other five finds its
  entry dropped from the four records, so 5 of 9 samples read.
* What bounds it: a read needs a change of entry, and a change of entry
  needs a line crossing. A falling sample moves the thermal index by at
  most 1/64 and the trapping index by at most 1/256 of its value, at most
  124 and 31 of the 512 index steps between two lines of one parity, and an
  orbit rises only as far as it falls. Five entries per period therefore
  take several falling samples. The search found no orbit that visits five
  entries of one position in fewer than nine samples; this is a finding of
  the search, not a proof. Among the orbits of period 7 the worst reads 2
  per mille (``L0x4,L1,L7,L1``): one read in the count, when the slow state's
  drift moves the thermal index across a line.
* For ``L7x3,L0x6`` no pair of scales gives more than one position above 0
  together; the search's total over every scale pair for that pattern is
  556 per mille at a single position.
* The search starts the records invalid. For ``L7x3,L0x6`` at the scales of
  position 00, no start content of the four records (every choice and order
  of its five entries and invalid records) gives more reads than the
  invalid start; the others give 182 to 281 per mille. The workload case
  clears the records with a write, as the search does.
* The worst found among the bursts is 385 per mille, among the thermal
  ramps 385 and among full-scale noise 57. Bursts and long patterns are
  searched over chosen scales only, so their figures are lower bounds.

Result of ``python3 model/search_read_rate.py --jobs 2 --short`` (14 s), the
short orbits:

.. list-table::
   :header-rows: 1

   * - Input
     - ``THERM_SCALE``
     - ``TRAP_SCALE``
     - Position 00
     - Each macro
   * - ``L0,L2,L0,L3``, ``SWAP`` after every period
     - 4359
     - 831
     - 800
     - 400 (sets A and B)
   * - ``L0,L2,L0,L3``, write to position 00 after every period
     - 4359
     - 831
     - 1000
     - 800 active, 200 shadow

* Both inputs visit four entries of position 00 in turn, one per sample,
  which the records hold without a ``SWAP`` or a write. A ``SWAP`` after
  every period makes the same entries new keys of the other set, and a write
  empties the records, so every sample reads.
* The write input is a listed miss: its active macro passes 760 per mille
  (about 2.55 mW) and its shadow macro the 0.3 mW shadow-set limit (about
  0.74 mW). The ``SWAP`` input passes 760 per mille only for the position,
  whose two macros share the reads (Uist-TMC specification, Read rate).
* The other positions read nothing in both rows. The search clears the
  records of the written position only. In the block ``TBL_PTR`` steps at
  each ``TBL_Q``, so the writes stay at one position for 256 of them, and
  one ``TBL_PTR`` packet every 1,280 cycles brings them back.

Table writes within a cap
~~~~~~~~~~~~~~~~~~~~~~~~~

A table write clocks the shadow macro, so the shadow-set limit keeps the
writes to one position at 56 per mille of cycles (Uist-TMC specification,
Read rate). With ``--max-write-permille N`` the search looks for the input
that reads the active macro most often while its writes to the counted
position stay on at most N per mille of all cycles.

* Patterns, 16,311 in all: ``L5``, ``L6`` or ``L7`` runs of 1 to 6 samples
  against ``L0``, ``L1`` or ``L2`` runs of 1 to 16; every pattern that one
  changed, added or removed sample makes of ``L7x3,L0x6`` or
  ``L0,L2,L0,L3``; the 200 short orbits; every orbit of period 8 or 9 over
  ``L0``, ``L3`` and ``L7``; and every pattern of the main search, the
  orbits of period 7 included.
* Schedules, each write and ``SWAP`` a cycle of its own:

  * one write every G samples, G from the smallest gap that the cap allows
    (17 for 56 per mille, 19 for 50) to one period above it, at every
    phase of the pattern;
  * two writes in turn at unequal gaps, over the same span of totals;
  * one write and one excursion per gap, in which 1 to 4 samples run on set
    B between two ``SWAP`` packets. Set B then takes those reads as well as
    the write. Excursions are tried for periods up to 9 and for the 60
    worst longer patterns of the write-only schedules.

* Scales: a pattern of period 28 or less is counted at every scale pair, as
  the distinct key sequences of one steady period. Longer patterns take the
  six best scales of each axis, paired as in the first pass of the main
  search, so their figures are lower bounds. Both sets use the same scales.
* A read needs a new key, a write or a ``SWAP`` just before it, so the share
  of samples that change key bounds what a sequence can give. Sequences whose
  bound can't pass the worst figure that their process has found are
  skipped. On 650 of the patterns the search with and without this skip
  gave the same worst input of each kind.
* The 12 worst inputs of each kind are recounted over whole schedule
  periods of at least 512 samples from the traced states, as the main search
  counts, and that count is reported.

Results of ``python3 model/search_read_rate.py --jobs 2 --max-write-permille 56``
(305 s) and of the same run with 50 (330 s), per mille of all cycles. Every
row is position 00 of ``L7x3,L0x6`` at ``THERM_SCALE`` 40219 and
``TRAP_SCALE`` 1289. Sample 6 of the pattern is the third ``L0``.

.. list-table::
   :header-rows: 1

   * - Cap
     - Schedule
     - Set A (active)
     - Set B
     - Writes
   * - 56
     - a write every 18 samples, before sample 6
     - 579
     - 53
     - 53
   * - 56
     - writes 1 and 35 samples apart in turn, the first before sample 6
     - 579
     - 53
     - 53
   * - 56 and 50
     - a write every 18 samples, before sample 6, and sample 1 after it on
       set B
     - 524
     - 95
     - 48
   * - 50
     - a write every 27 samples, before sample 6
     - 571
     - 36
     - 36
   * - 50
     - writes 1 and 44 samples apart in turn, the first before sample 6
     - 574
     - 43
     - 43

* The worst active-macro figure within 56 per mille of writes is 579, and
  within 50 per mille it is 574. Both are within the 760 per mille of the
  active-set limit, and the shadow macro stays within 56 per mille. This is
  a finding of the search, not a proof.
* Without writes the pattern reads 5 of every 9 samples. A write empties the
  records, so the sample after it reads even though its entry has not
  changed. With a write every 18 samples that is 11 reads in 19 cycles.
  ``L7x3,L1x6`` (position 10) and ``L5,L7x2,L0x6`` give the same figures at
  their own scales.
* Excursions give less than writes alone (524 against 579), because each
  costs two ``SWAP`` cycles and a sample on set B. They help only orbits
  that the records hold. ``L0,L2,L0,L3`` reads 222 per mille of its active
  macro with a write every 17 samples, and 444 with a write every 15 samples
  and the fifth sample after it on set B. In the worst excursion set B is
  read while it is active, so its 95 per mille is held to the active-set
  line, as the ``SWAP`` input above.
* The search runs the schedules above only. Write schedules with three or
  more different gaps, more than one excursion per gap, ``SWAP`` without
  writes other than in the short orbits, and the noise signals are not
  searched with writes. Which of several tied inputs the run lists can
  depend on how the patterns are split between the two processes.
* A unit test runs the worst input through ``TmcModel``: position 00 is
  clocked on 632 per mille, the 579 reads and 53 writes together. Another
  counts ``L0,L2,L0,L3`` with writes on at most 200 per mille of cycles and
  gets 800 with a write every four samples, as the short orbits do. The
  whole search was not run with a cap of 200.
