Closure on the frozen outline
=============================

This run signs off the layout of the frozen 53% outline with the SRAM
origins on the placement grid, the flow running through the tool layer, the
ECO stage timing on its own extraction, and sign-off judging the ECO stage's
database and the GDS that KLayout merges from it. The layout was built from
commit ``3e04e91``'s scripts (placement, tree and route unchanged since), and
recorded as commit ``97902db`` with the release views and ``runs/signoff.csv``.

Runs
----

* ``make synth place eco gds views`` in the working build, then
  ``make signoff-run SIGNOFF_ARGS=--record``: SIGNOFF PASS, 29 checks
  passed, none pending, ``record`` written. The own checks, the views check,
  the plan check (with the routed DEF) and the two reports passed on the same
  layout.
* ``make signoff`` in a clean clone of ``97902db`` with an empty HOME, then
  ``signoff run signoff/uist_tmc.toml --release`` there. ``make signoff``
  gave SIGNOFF PASS (29 checks passed, ``record`` compared, 24 of 24
  figures within 2%; ``lock`` found no locked copy of the limits next to that
  clone and was not applicable), and the own checks, views check, plan check and reports
  passed. The release run gave SIGNOFF PASS with 30 checks passed, ``lock``
  included. The clone's GDS and DEF are byte-identical to the working
  build's, and its figures equal the recorded ones.
* The same two runs in a clean clone of the release commit ``5b71c0c``,
  with the locked limits next to it: ``make signoff`` SIGNOFF PASS with 30
  checks passed (653 s), ``--release`` SIGNOFF PASS with 30 checks passed
  (432 s), the same figures, DEF and GDS. ``.ci/run`` in another clean clone
  of ``5b71c0c`` passed its 10 steps in 219 s.

The flow is deterministic at a fixed thread count: the ECO stage's DEF of
the working build is byte-identical to that of a scratch build of the same
scripts, and the placed DEF to that of the outline trial.

Report lines
------------

Stages::

    FLOORPLAN core_um 146.880 x 90.180 die_um 151.200 x 94.500 aspect 1.600 rows 334 sites 2720 utilisation_pct 53.09
    FLOORPLAN sram_signal_pins 75 channel_um 8.056 pair_gap_um 0.280 halo_x_um 4.028 halo_y_um 2.160
    ROUTE drc_markers 0 antenna_violations 0 wiring_faults 0
    ROUTE ss setup_ps 4.9 hold_ps 28.7 latency_ps 159.6 217.7 spread_ps 58.2 clock_pin_slew_ps 53.1
    ROUTE ff setup_ps 226.4 hold_ps 8.0 latency_ps 95.7 129.7 spread_ps 34.0 clock_pin_slew_ps 38.0
    FINAL cells 37725 macros 8 taps 2022 fillers 110136
    ECO no miss: the finished views pass through unchanged

Sign-off, worst paths::

    setup/func/SS   0.0689 ns  u_power.s2_qq_low_upper[2] to u_power.s3_p[30]
    hold/func/FF    0.0124 ns  u_lane.b1_re[0][2] to u_lane.b1_re[1][9] (scan input)
    setup/shift/SS  5.5843 ns  in_tag to u_ingress.active_set

Own reports::

    STALL farthest_gate u_power.u_cgate_s1.u_icg distance_um 192.9 arrival_ps 733.2 slack_ps 205.3
    STALL worst_gate u_lane.u_gate_s8.u_icg distance_um 72.9 arrival_ps 728.1 slack_ps 155.6
    PORT_HOLD in_data worst_hold_slack_ps 22.7

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First pass, ``763d23b``
     - Closure, ``97902db``
   * - die (um), starting utilisation
     - 152.064 x 95.040, 52.5%
     - 151.200 x 94.500, 53.09%
   * - setup, SS func (ps)
     - +70.6
     - +68.9
   * - hold, SS / TT / FF func (ps)
     - +33.6 / +19.4 / +12.1
     - +32.1 / +19.5 / +12.4
   * - clock skew, mean latency at SS (ps)
     - 24.0, 179.6
     - 18.8, 192.5
   * - port skew (ps), clock-pin slew at TT (ps)
     - 15.5, 37.8
     - 8.7, 39.1
   * - power, macros (mW), IR drop
     - 21.79, 2.73, 0.64%
     - 21.52, 2.73, 0.64%
   * - placed cells, routed utilisation
     - 39,077, 62.3%
     - 37,725, 62.0%
   * - worst SRAM, active / shadow (mW)
     - 1.80 / 0.16
     - 1.79 / 0.16
   * - bench runs
     - 9
     - 10 (``inflight`` added)

Not checked
-----------

* One placement seed (3) was drawn on the final floorplan.
* The ECO stage found no miss, so its repair path did not run on the signed
  off layout. It was exercised once on a scratch copy of the finished
  database with the period cut to 860 ps (``SDC_FILE`` pointing at a scratch
  copy of the constraints): it found setup at SS -25.4 ps, changed 673 cells,
  rerouted 1,376 nets with no DRC marker and no wiring fault, and left
  -22.7 ps. So the path works, but repair on the routed database gains only a
  few ps at this design's density.
* The SRAM power with frequent table writes (review SR-4) is a model-search
  figure and is not in the sign-off power run.
