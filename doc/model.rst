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
* Each width of the Arithmetic section is checked. A value outside its width
  raises ``WidthError``.
* A table word that no ``TBL_Q`` packet has written is unknown. A sample that
  reads one raises ``UnknownWordError``. Reset keeps the table.
* Read-on-change is modelled with both records, the held word and the
  ``rd_out`` of every macro. The word that a record hit selects is checked
  against the table.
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
     - the 45 unit tests of ``model/test_tmc_model.py``
   * - ``python3 model/gen_cases.py``
     - rewrites ``tests/cases``, one summary line per case
   * - ``make cases-check``
     - regenerates the cases into a temporary folder and fails on any
       difference from ``tests/cases``
   * - ``python3 model/search_read_rate.py --jobs 2``
     - the read-rate search, 71 s on two cores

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
     - 778
     - 0
     - 272
   * - ``traffic``
     - 2,396
     - 598
     - 157
     - 79
   * - ``swap``
     - 1,141
     - 147
     - 0
     - 30
   * - ``tdd``
     - 1,971
     - 326
     - 0
     - 142
   * - ``config``
     - 699
     - 353
     - 0
     - 100
   * - ``edges``
     - 1,700
     - 351
     - 142
     - 114
   * - ``reset``
     - 1,060
     - 103
     - 0
     - 32
   * - ``periodic``
     - 3,500
     - 758
     - 0
     - 288

* All cases together: 21,412 beats and idle cycles, before the two-cycle
  gaps that the bench adds at ``tx_on`` changes.
* ``workload``: the worst total pattern of the search below with
  ``LUT_EN`` and ``POLY_EN`` set. The power window is 3,000 cycles: 1,600
  samples without packets, then 32 shadow-table writes (68 packets) among
  the samples. Read rate per mille of positions 00, 01, 10, 11 in the
  window: 817, 980, 980, 980.
* ``periodic``: the window covers the ``L7,L7,L7,L0`` example at the
  search's scales: 1000, 750, 1000, 1000. The case goes on with full scale
  and zero in turn at ``FAST_SHIFT`` 6, the thermal index split at 20 (rows
  19 and 21 alternate), and a power triangle of period 16.

Read-rate search
----------------

* Shifts: ``FAST_SHIFT`` 6, ``ATTACK_SHIFT`` 1 and ``RELEASE_SHIFT`` 8, the
  minimum of each. ``SLOW_SHIFT`` 26 keeps the slow state near 0 over a case,
  so the thermal index follows the fast state alone.
* Power levels ``L0`` to ``L7``: 0, 0.039, 0.156, 0.312, 0.466, 0.605, 0.768
  and 1.000 of 2^31 (``L7`` is I = Q = 32767).
* Inputs: two-level patterns of every period from 2 to 16 (``L7`` runs
  against ``L0`` or ``L2``), 160 random patterns of three or four levels and
  periods 2 to 16 (seed 7), and six full-scale noise signals (uniform and
  Gaussian).
* Scales: for a periodic pattern, every scale that puts a grid line between
  two neighbouring states, first on each axis alone, then the six best of
  each axis together; for noise, a 16 x 16 grid.
* A periodic pattern settles for 2,000 samples and is counted over 512.

Result of ``python3 model/search_read_rate.py --jobs 2``:

.. list-table::
   :header-rows: 1

   * - Input
     - ``THERM_SCALE``
     - ``TRAP_SCALE``
     - 00
     - 01
     - 10
     - 11
   * - ``L0,L7,L1,L2,L0,L2`` (worst total)
     - 64222
     - 64220
     - 834
     - 1000
     - 1000
     - 1000
   * - ``L7,L7,L7,L7,L0`` (worst of position 00)
     - 19277
     - 8191
     - 1000
     - 799
     - 1000
     - 1000
   * - ``L7,L7,L7,L0``
     - 20535
     - 10096
     - 1000
     - 750
     - 1000
     - 1000
   * - uniform full-scale noise, seed 0
     - 40960
     - 16384
     - 461
     - 463
     - 467
     - 474

* Every position reaches 1000 per mille with some legal input. This is above
  the 760 per mille of the 2.5 mW limit and the planned 700 per mille.
* At 1000 per mille a macro takes 3.0 mW plus 0.13 mW of leakage, 3.13 mW.
  The worst total gives about 12.0 mW in the four active macros, against
  4 x 2.5 mW.
* The cause is the trapping filter: ``ATTACK_SHIFT`` applies to the sample
  after a high one, so a zero sample there halves the trapping state. A
  pattern of period n then gives up to n distinct trapping states, the
  column moves at every sample, and three or more entries in turn at one
  position miss both records at every sample.
* ``L7,L7,L7,L0`` gives four distinct trapping states, not three: the state
  after the zero sample lies 0.2% of full scale below the state after the
  first ``L7``, and the search puts a column line between them.
* Full-scale noise reaches at most 474 per mille at any position.
