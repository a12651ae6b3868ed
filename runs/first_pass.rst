First full pass of Uist-TMC
===========================

The whole block went from RTL to GDS and through one whole signoff run in
both modes, ``func`` and ``shift``. The run on the layout of commit
``763d23b`` ended in SIGNOFF PASS, and its figures are recorded in
``runs/signoff.csv``. The flow to GDS takes about 2.5 minutes on 8 threads and
the signoff run about 8 minutes.

SRAM read rate
--------------

The reference model's read-rate search found legal inputs that clock one bank
on every cycle, 3.13 mW against the 2.5 mW budget. We traced two causes.

* The trapping filter took attack or release from the previous sample's
  comparison, so a zero sample after a high one was updated with the attack
  shift and halved the state. A pattern of period n then gave up to n distinct
  trapping states. The filter now takes the current comparison, formed in
  parallel with both candidate updates in S4 (review SR-2).
* With one held word, an orbit of three entries around a row line and a
  column line still missed both records on every sample. Each bank position
  now has three held words and four records (review SR-3).

.. list-table::
   :header-rows: 1

   * - Design
     - Worst read rate found, per mille
     - Pattern
   * - previous comparison, one held word
     - 1000 at every position
     - ``L0,L7,L1,L2,L0,L2``
   * - current comparison, one held word
     - 1000 at one position
     - ``L7,L0,L0`` at small scales
   * - current comparison, three held words
     - 556
     - ``L7x3,L0x6``

The workload case runs the worst pattern at the minimum shifts. In the
signoff power run the active macro ``u_lut.u_ram_b01`` drew 1.80 mW and the
total of the eight macros was 2.73 mW.

Outline
-------

The first floorplan rounded the row count and let the width take up the
rest of the area, which gave a die of 150.606 x 95.040 um, 1.585:1. The die
width is now 1.6 times its height, 152.064 x 95.040 um, and the starting
utilisation is 52.5%.

Report lines
------------

From ``runs/signoff_excerpt.txt``::

    PASS  slack        33 of 33 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 103 (control): rtl/uist_tmc.sv:178: s1_set inverted
    SIGNOFF PASS uist_tmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked
-----------

* DRC and LVS see the SRAMs as black boxes; the platform has no layout for
  them.
* The DRC deck ran on 36 of the die's 160 windows of 10 um, as signoff
  samples them.
* The read-rate bound rests on the model's search, not on a proof.
