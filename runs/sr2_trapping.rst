SR-2: trapping filter on the current comparison
===============================================

The reference model's read-rate search looks for legal inputs that make a
bank position change entry on many samples, since every change clocks an
SRAM. On the model of commit ``7690d04`` it found, for every position, a
legal input that clocks it on every sample. This is review finding SR-2
(Uist-TMC design review), and it changed the trapping filter before any
layout was made.

Runs
----

* Before: the search of ``7690d04`` (``python3 model/search_read_rate.py
  --jobs 2``, 71 s) and the bench on that model's cases. The filter chose
  attack or release from the previous sample's comparison and each position
  had one held word.
* After: the first RTL, in ``8f0b06c``, takes the current comparison. The
  model, the search and the cases followed in ``9ab3dfc``, and the search
  and the bench were run again on them.

Report lines
------------

Bench, workload case on the cases of ``7690d04``::

    FIGURE throughput_permille 1000
    FIGURE read_rate_permille_00 817
    FIGURE read_rate_permille_01 980
    FIGURE read_rate_permille_10 980
    FIGURE read_rate_permille_11 980
    BENCH PASS

The same case after the fix, on the cases of ``9ab3dfc``::

    FIGURE read_rate_permille_00 988
    FIGURE read_rate_permille_01 0
    FIGURE read_rate_permille_10 0
    FIGURE read_rate_permille_11 0
    BENCH PASS

The bench prints the read rates that the model computed for the case, so
these are model figures for the stimulus of each case, not measurements of
the RTL.

Cause
-----

With the previous comparison, the attack shift applied to the sample after
a high one. A zero sample there halved the trapping state, so a pattern of
period n gave up to n distinct trapping states. The trapping index then
moved on every sample, and three or more entries in turn at one position
missed both records every time. At 1000 per mille a macro draws 3.0 mW plus
0.13 mW of leakage, 3.13 mW, against the 2.5 mW limit. The worst total came
to about 12.0 mW in the four active macros.

Fix
---

The filter chooses attack or release from the current sample's comparison,
formed in parallel with both candidate updates in S4 (Uist-TMC
specification, Arithmetic). A zero sample after a high one now decays the
state by 1/256 only, so one axis alone no longer gives three entries in
turn.

Before and after
----------------

Worst read rate per mille found by the search, per bank position. With the
current comparison, ``L7,L0,L0`` reaches 1000 at each of the four positions
with other scales, but at no more than one position for any pair of scales.

.. list-table::
   :header-rows: 1

   * - Model
     - Pattern
     - 00
     - 01
     - 10
     - 11
   * - previous comparison (``7690d04``)
     - ``L0,L7,L1,L2,L0,L2`` (worst total)
     - 834
     - 1000
     - 1000
     - 1000
   * - previous comparison (``7690d04``)
     - ``L7,L7,L7,L0``
     - 1000
     - 750
     - 1000
     - 1000
   * - current comparison (``9ab3dfc``)
     - ``L7,L0,L0`` at small scales
     - 1000
     - 0
     - 0
     - 0
   * - current comparison (``9ab3dfc``)
     - ``L7x6,L0x24`` (worst total)
     - 333
     - 400
     - 333
     - 400

The fix took the worst case from every position at once to one position at
a time, but one position still reached 1000 per mille with ``L7,L0,L0``.
That case became finding SR-3, recorded separately.

Not checked
-----------

* The previous-comparison filter was never in committed RTL, and no
  layout, timing or power run of it is recorded.
* The search is not a proof that no legal input does worse (Uist-TMC
  reference model, Read-rate search).
* After the fix, the bench still reads 988 per mille at position 00 on the
  workload case, above the 760 per mille that 2.5 mW allows. SR-3 closed it.
