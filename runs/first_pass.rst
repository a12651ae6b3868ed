First full pass of Uist-TMC
===========================

The whole block went from RTL to GDS and through one whole signoff run in
both modes, ``func`` and ``shift``. The run on the layout of commit
``763d23b`` ended in SIGNOFF PASS (28 checks passed, none pending), and its
figures are recorded in ``runs/signoff.csv``. The flow to GDS takes about
2.5 minutes on 8 threads and the signoff run about 8 minutes. The RTL was
frozen at this commit.

Two changes in ``763d23b`` came out of this pass: the die became exactly
1.6:1, and the SRAM power check reads set B as the active set. The read-rate
fixes that it rests on are recorded under SR-2 and SR-3.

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

From the stage logs of the same build::

    ROUTE drc_markers 0 antenna_violations 0 wiring_faults 0
    ROUTE ss setup_ps 8.8 hold_ps 29.0 latency_ps 138.2 205.5 spread_ps 67.3 clock_pin_slew_ps 51.1
    FINAL cells 39077 macros 8 taps 2036 fillers 114225
    ECO no miss: the finished views pass through unchanged

The SRAM power check of ``763d23b`` replayed on this run's power figures
with the earlier setting (set A active)::

    u_lut.u_ram_b01      fakeram7_256x32  shadow      1.795       0.3  over
    own-srampower: FAIL: 7 of 8 macros within their limits

Cause
-----

* Outline. The first floorplan rounded the row count and let the width take
  up the rest of the area, which gave a die of 150.606 x 95.040 um, 1.585:1,
  against the 1.6:1 of the specification.
* SRAM power check. The workload case loads its tables into set B and swaps
  once, so set B is active in the power window. The check took set A as the
  active set and judged ``u_lut.u_ram_b01``, the busiest macro, against the
  0.3 mW shadow limit.
* SRAM read rate. Legal inputs clocked a bank on every cycle, 3.13 mW
  against the 2.5 mW budget (`SR-2 <sr2_trapping.rst>`__ and
  `SR-3 <sr3_held_words.rst>`__).

Fix
---

The die width is now 1.6 times its height, 152.064 x 95.040 um, and the
starting utilisation is 52.5%. The power check reads set B as active. With
it, the active macro ``u_lut.u_ram_b01`` drew 1.80 mW and the eight macros
2.73 mW in the signoff power run. The workload case runs the worst pattern
of the read-rate search (556 per mille) at the minimum shifts.
A later trial moved the outline to 53% starting utilisation at the same
aspect (`outline at 53% <outline_53.rst>`__).

Before and after
----------------

Before is ``rerun-lut3-route``, a rerun of ``73efcf3`` to the finish stage on
2 threads. Its netlist is byte-identical to the first pass's, and its layout
flow differs only in the outline. The layout of ``d3bc762``, the last one
before the change, kept no figures. After is this pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1.585:1, rerun)
     - After (1.600:1)
   * - die (um)
     - 150.606 x 95.040
     - 152.064 x 95.040
   * - starting utilisation (%)
     - 53.0
     - 52.5
   * - setup slack after placement, SS (ps)
     - -2.7 (TNS -6.6)
     - +18.6
   * - setup slack after routing, SS, stage log (ps)
     - +5.8
     - +8.8
   * - worst hold slack after routing, stage log (ps)
     - +7.7 (FF)
     - +8.0 (FF)
   * - global-route overflow / router DRC markers
     - 0 / 0
     - 0 / 0
   * - placed cells without fillers
     - 38,114
     - 39,077
   * - design area after routing (um2, utilisation)
     - 8,254 (62.2%)
     - 8,348 (62.3%)
   * - signoff setup / hold slack (ps)
     - not run
     - +70.6 / +12.1
   * - SRAM power check
     - FAIL with set A active (replay)
     - PASS with set B active

The stage logs read slack as sign-off does but with their own parasitics.
The signoff run's setup slack is 62 ps above the route stage's on the same
layout, so the stage figures are the more cautious.

Not checked
-----------

* DRC and LVS see the SRAMs as black boxes; the platform has no layout for
  them.
* The DRC deck ran on 36 of the die's 160 windows of 10 um, as signoff
  samples them.
* The read-rate bound rests on the model's search, not on a proof.
* The failing SRAM power check is a replay of the script of ``763d23b`` on
  this run's power figures. The run in which it first failed was not logged.
* The outline change was placed at one seed only, so the gain in placement
  slack is not separated from the draw of a new placement.
