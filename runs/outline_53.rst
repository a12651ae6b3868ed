Outline at 53% starting utilisation
===================================

The first full pass froze the die at 152.064 x 95.040 um, exactly 1.6:1 but
at 52.5% starting utilisation instead of the specification's 53%. The row
count there moved in steps of 8 rows (2.16 um) so that the core's north
edge, against which the SRAMs stand, fell on the M4 track grid. This run
tries an outline that meets both numbers on the frozen netlist, and it
decides the outline of the block. It ran on top of ``d181eea`` with the
floorplan script that was then committed as ``e7996b0``. A second run
(``outline-53-grid``) followed on the floorplan of ``3e04e91``, which puts
every SRAM origin on the placement grid.

Fix under trial
---------------

* The outline is fixed at 334 rows of 0.270 um and 2,720 sites of 0.054 um
  inside the 2.16 um margin. The die is 151.200 x 94.500 um (1.600:1), and
  the synthesized cells and the macros fill 53.09% of the core.
* The SRAM row no longer needs the core edge on the track grid. Its origin
  is put on the M4 track grid (0.048 um pitch) up to one pitch below the
  core's north edge, 0.036 um here, so the SRAM pins stay on tracks.

The netlist is byte-identical to the first pass's (29,481 cells), and
placement ran as before at density 0.60 and seed 3 on 8 threads.

Report lines
------------

Floorplan::

    FLOORPLAN core_um 146.880 x 90.180 die_um 151.200 x 94.500 aspect 1.600 rows 334 sites 2720 utilisation_pct 53.09

Placement report::

    lerp_density_pct 50.0
    lerp_worst_window_density_pct 77.9 (10 um windows)
    worst_setup_slack_ps 23.8
    total_negative_slack_ps 0.0

Route stage, worst setup endpoint at SS and worst hold endpoint at FF::

    u_interp.s10_pp1_lo[0][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1022.78 1010.75   12.03 (MET)
    u_index.s6_trap_high[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  126.34  132.36    6.01 (MET)

Router checks::

    ROUTE drc_markers 0 antenna_violations 0 wiring_faults 0
    FINAL drc_markers 0 wiring_faults 0

Result
------

The smaller core (1.2% less area) packs the lerps a little tighter, 50.0%
against 48.2%, with a worst 10 um window of 77.9% against 66.8%. Global
routing first overflowed 578 tracks on 478 gcell edges (the first pass 480
on 376), and the extra iterations cleared both to no overflow. Setup slack
at the route stage is 3.2 ps better, and hold at FF 2.0 ps worse, both
within what a new placement draw moves.

Before and after
----------------

Before is the first pass (commit ``763d23b``), whose stage logs are kept in
the build folder. After is this trial. Slack is the route stage's own
figure, read as sign-off reads it. The first pass's sign-off run gave
+70.6 ps setup and +12.1 ps hold on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (52.5%)
     - Trial (53.09%)
   * - die (um)
     - 152.064 x 95.040
     - 151.200 x 94.500
   * - rows x sites
     - 336 x 2,736
     - 334 x 2,720
   * - setup slack after placement, SS (ps)
     - +18.6
     - +23.8
   * - setup slack after the clock tree, SS (ps)
     - +1.1
     - +0.3
   * - setup slack after routing, SS (ps)
     - +8.8
     - +12.0
   * - worst hold slack after routing (ps)
     - +8.0 (FF)
     - +6.0 (FF)
   * - global-route overflow after routing
     - 0
     - 0
   * - router DRC markers
     - 0
     - 0
   * - placed cells (without fillers)
     - 39,077
     - 38,095
   * - design area after routing (um2, utilisation)
     - 8,348 (62.3%)
     - 8,277 (62.5%)
   * - routed wire (um)
     - 184,910
     - 179,886

Sign-off of both trials
-----------------------

Both trial layouts went through a sign-off run from a scratch
configuration that names their files. The first (``outline-53``, on its
finish stage and the layout tool's own GDS) passed every check it ran but
``record``, which failed only because the scratch configuration has
another name and so no row in the record file. The second
(``outline-53-grid``, on its ECO stage, which passed the finished layout
through) ran the timing, layout and logic groups without the decks and the
bench, so ``goals`` failed for want of the bench's figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First pass (52.5%)
     - outline-53
     - outline-53-grid
   * - setup slack, SS func (ps)
     - +70.6
     - +69.0
     - +68.9
   * - hold slack, worst (FF func, ps)
     - +12.1
     - +10.4
     - +12.4
   * - clock skew, latency (ps)
     - 24.0, 179.6
     - 17.8, 182.5
     - 18.8, 192.5
   * - port skew (ps)
     - 15.5
     - 9.1
     - 8.7
   * - clock-pin slew at TT (ps)
     - 37.8
     - 37.2
     - 39.1
   * - power, macros (mW)
     - 21.79, 2.73
     - 21.40, 2.73
     - 21.52, 2.73
   * - static IR drop (%)
     - 0.64
     - 0.85
     - 0.64
   * - placed cells, utilisation
     - 39,077, 62.3%
     - 38,095, 62.5%
     - 37,725, 62.0%

The grid run also clears the router's warning that abutting SRAM pairs have
pins or obstructions that meet or lie too near (``DRT-9957`` in the first
pass and in ``outline-53``): with the pairs 0.280 um apart no macro abuts
another. Its route stage read +4.9 ps of setup at SS and +8.0 ps of hold at
FF, with no DRC marker, no wiring fault and no overflow.

Not checked
-----------

* Neither trial made the views or ran the own checks, and neither sign-off
  run was the project's own configuration. The closure run signs off the
  layout of the grid floorplan.
* In ``outline-53`` the router warned that three pairs of abutting SRAMs
  have pins or obstructions that meet or lie too near, the first being
  ``u_lut.u_ram_b00`` against ``u_lut.u_ram_a01``. Sign-off DRC takes the
  SRAMs as black boxes at their LEF pins. The grid floorplan leaves no
  macro abutting, and the warning is gone there.
* One seed was placed. The gain in setup slack is within the spread that the
  seed sweep showed.
* The first trial's SRAM row has channels of 7.776 um and pairs that abut.
  Only ``u_ram_a00`` had its origin on the 0.432 um placement grid, and the
  plan check failed the other seven. The grid floorplan (channels of
  8.056 um, pairs 0.280 um apart) was judged at placement (+23.5 ps of
  setup at SS, lerp region 50.5% dense) before it was routed.
