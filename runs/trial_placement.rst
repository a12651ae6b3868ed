Trial placement
===============

The first placement of ``uist_tmc`` was made on the checkout of commit
``8f0b06c``, the first with the whole RTL (one held word per bank position,
trapping filter on the current comparison). The synthesized netlist had
28,254 cells, and global placement ran at density 0.60 with seed 1. The
placement scripts were first committed three minutes later, in ``d410871``.
The own checks committed with ``8f0b06c`` (Uist-TMC own checks, Runs) read
this placement, and its timing decided how every later stage reads slack.

Report lines
------------

The placement logs were not kept. These figures survive only in the
repository:

* The comment on the timing set-up of the placement flow in ``d410871``
  says that on the first placement of the 28,254-cell netlist, 33 ps of
  setup slack on plain tables read -97 ps when timed as sign-off times the
  design.
* The own checks of ``8f0b06c`` give 0.00% SLVT of 32,297 standard cells,
  and 24 scan chains of 159 or 160 flops (3,830 flops).

Cause
-----

The placer and its repair had timed the design on plain library tables and
the wire estimate alone. Sign-off also counts crosstalk, stacked inputs and
the timing of clock-gate enables, and under that reading the same placement
lost 130 ps. By its own reading the placement met timing with 33 ps to
spare, so the repair had nothing left to fix.

Fix
---

From ``d410871`` on, placement repairs and reports timing as sign-off
reads it (crosstalk, stacked inputs and clock-gate enables), and the clock
tree, route and ECO stages added later share that set-up. The stage logs
then give slack in sign-off's reading, though with their own parasitics.
The flow's comment keeps the trial's two figures as the reason.

Before and after
----------------

All rows are worst setup slack at SS in mode ``func`` after placement and
repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Timing read as
     - Setup slack (ps)
   * - trial placement, density 0.60, seed 1
     - plain tables
     - +33
   * - same placement
     - sign-off
     - -97
   * - seed 1 at 0.60 of the density and seed sweep (``d410871``)
     - sign-off, repaired under it
     - -2.7
   * - rerun at the trial's settings (``rerun-lut1-d060-s1``)
     - sign-off, repaired under it
     - +9.0

The rerun is not the trial. No commit before ``73efcf3`` holds a synthesis
script or constraints, so the rerun took those of ``73efcf3`` with the RTL
and layout flow of ``258625d`` (the same RTL as ``8f0b06c``). Its netlist
has 28,354 cells and 3,826 registers, not 28,254 cells. The rerun's other
figures (no overflow after global routing, 59.4% of the core in use) are in
the density and seed record.

Not checked
-----------

* The trial's total negative slack, overflow and area were not recorded.
* The own checks name their placement by density and seed, and the flow
  comment names the first placement by its netlist. We take them to be the
  same run, since both read the one-held-word RTL before ``d410871``, but
  neither record names the other.
* The -97 ps was read on the trial's placement and was never repaired as
  such. The sweep that followed changed the seed as well as the repair, so
  the effect of the new repair alone was not measured.
