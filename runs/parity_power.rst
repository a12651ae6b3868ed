Parity derivative: power recovery (release 1.7)
===============================================

Release 1.6 laid out ``uist_tmc_parity`` at 19.425 mW on the workload at TT, 0.075 mW over the goal of
19.35 mW, with +50.3 ps of setup at SS in sign-off and +24.7 ps in the margin reading, to which every stage
of the revision's flow repairs. Release 1.7 is a new layout of the same level from the same netlist,
floorplan, pins and spare clusters. One new stage gives the surplus back after the last repair. It draws
19.275 mW and passes every check, the power goal included. All runs were at 8 threads, and every power
figure is sign-off's ``power`` check of the workload at TT.

The recovery stage
------------------

``flow/parity_recover.tcl`` is the level's last stage. It reads the ECO stage's database and times it on its
own extraction in the margin reading. The stage first holds the clock-tree cells, the clock gates, the port
buffers and the spares with dont_touch and counts them. It then runs ``repair_timing -recover_power`` to 0 ps
in the margin reading, repairs hold only at the ends under the flow's 6 ps, legalises the new and resized
cells alone and reroutes the touched nets incrementally, as the ECO stage does. A closing round on extracted
wires mends the ends that the reroute leaves under 0. The held cells are counted again after the pass and
after the closing round, and the stage fails on any cell that is gone, new, resized or moved.
``make parity-recover-self-test`` runs the stage with a buffer removal on an empty list and without the
dont_touch hold. That call took out 121 clock-tree buffers and 100 port buffers, and the stage failed on the
221 changed cells as it should.

The tool's recovery keeps a pass only if it ends at or above its margin, and otherwise takes it back whole
(``RSZ-9930``). With every cell free it sized 3,257 cells down on release 1.6's routed database, ended at
-4.5 ps on its own estimate, and was taken back. Cells on paths with less than 60 ps of setup slack are
therefore left out of the pass (7,235 cells). The pass then sized 2,010 cells down (2,179 moves) and ended at
0.0 ps on its estimate. Rerouting the 4,256 touched nets read -7.6 ps on extraction, over 26 ends in the
lane's S8 and S9 words, and the closing round took them to +0.8 ps with 29 upsizes and 11 pin swaps in one
round. No end missed hold, so the hold repair added no buffer. The tool's buffer removal step was also taken
back, so every repair buffer stayed and only its size changed.

Scratch measurement
-------------------

Before it counted as an attempt, the pass ran on a scratch copy of release 1.6's routed database, each run
judged by ``signoff run --only power,slack`` in its own output folder.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Pass
     - Margin reading
     - Sign-off setup
     - Sign-off hold (FF)
     - Power
   * - Release 1.6 as routed
     - +24.7 ps
     - +50.3 ps
     - +11.1 ps
     - 19.425 mW
   * - Every cell free, or cells within 40 or 50 ps held out
     - taken back
     -
     -
     -
   * - Cells within 60 ps held out, without the closing round
     - -8.1 ps
     - +37.5 ps
     - +10.8 ps
     - 19.268 mW
   * - The same with the closing round (the stage)
     - +0.8 ps
     - +42.0 ps
     - +10.8 ps
     - 19.275 mW

A first hold repair with the flow's margin padded 611 ends that already met it, which costs about 0.1 mW, so
the stage repairs only ends that miss. Setup margins of 10 ps or more made the pass end under its margin,
and it was taken back.

Attempt 1: the recovery stage in the flow
-----------------------------------------

The expected saving was a good part of the 0.17 to 0.21 mW that closure added against release 1.4, with
sign-off setup at about +20 to +35 ps. ``make parity-layout`` on ``a5cfa5d`` ran the stage on the ECO
stage's database of release 1.6 (every stage before it unchanged) in about a minute. The layout equals the
scratch run's, and sign-off read 19.275 mW, a saving of 0.150 mW. Setup came out at +42.0 ps, above the
expected range, because the pass keeps the 60 ps band around the worst paths. It is the only attempt, since
it closes the goal.

Power by cell role (``make parity-power-groups`` for release 1.4 and the derivative, and the same script on
release 1.6's sign-off run):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Role
     - 1.4 mW
     - 1.6 mW
     - 1.7 mW
     - 1.4 cells
     - 1.6 cells
     - 1.7 cells
   * - Flops
     - 6.827
     - 6.935
     - 6.842
     - 4,170
     - 4,203
     - 4,203
   * - Clock gates
     - 0.138
     - 0.136
     - 0.136
     - 76
     - 76
     - 76
   * - Clock-tree buffers
     - 2.368
     - 2.370
     - 2.366
     - 225
     - 222
     - 222
   * - SRAMs
     - 2.713
     - 2.714
     - 2.714
     - 8
     - 8
     - 8
   * - Hold buffers
     - 0.343
     - 0.332
     - 0.331
     - 1,817
     - 1,905
     - 1,905
   * - Repair buffers and inverters
     - 0.975
     - 1.131
     - 1.082
     - 2,414
     - 2,603
     - 2,603
   * - Port buffers
     - 0.036
     - 0.036
     - 0.036
     - 110
     - 110
     - 110
   * - Combinational logic
     - 5.728
     - 5.743
     - 5.741
     - 26,206
     - 26,150
     - 26,150
   * - Spare flops, gates and tie cells
     - 0.028
     - 0.028
     - 0.028
     - 240
     - 240
     - 240
   * - Total
     - 19.156
     - 19.425
     - 19.275
     -
     -
     -

Flops by size:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Master
     - 1.4
     - 1.6
     - 1.7
   * - SDFHx1
     - 3,592
     - 3,479
     - 3,735
   * - SDFHx2
     - 340
     - 369
     - 230
   * - SDFHx3
     - 31
     - 48
     - 17
   * - SDFHx4
     - 207
     - 307
     - 221

The flops gave back 0.093 mW and the repair buffers 0.049 mW. Against release 1.4 the layout now draws
0.119 mW more, of which the flops are 0.015 mW and the repair buffers 0.107 mW. The 189 more repair buffers
of release 1.6's tree-stage repair are still there, only smaller.

Sign-off
--------

``make parity-signoff SIGNOFF_ARGS=--record`` on the layout of ``a5cfa5d`` with the cases of ``73fa7a0``
(14 min 22 s): SIGNOFF PASS, 29 checks passed, with the level's rows of ``runs/signoff.csv`` renewed, since
setup moved by 8.3 ps. The excerpt with the worst paths is ``runs/signoff_excerpt_parity.txt``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Setup at SS, func (sign-off / margin reading)
     - +50.3 / +24.7 ps
     - +42.0 / +0.8 ps
   * - Hold at SS / TT / FF, func (sign-off), FF in the stage reading
     - +33.0 / +18.9 / +11.1 ps, +6.6 ps
     - +32.3 / +18.9 / +10.8 ps, +6.0 ps
   * - Shift at 100 MHz, setup at SS / hold at FF (sign-off), and in the stage reading
     - +5.58 ns / +11.1 ps, +5.56 ns / +6.6 ps
     - +5.57 ns / +10.8 ps, +5.51 ns / +6.0 ps
   * - Worst path through the parity check, setup at SS / hold at FF
     - +163.7 / +25.8 ps
     - +115.8 / +26.1 ps (into ``u_lut.s9_perr``)
   * - ``table_error`` output, setup at SS / hold at FF
     - +225.4 / +74.7 ps
     - +218.6 / +77.5 ps (budget 444.5 ps)
   * - Clock skew / mean latency at SS (registers), clock-pin slew at TT
     - 13.7 / 189.6 / 42.1 ps
     - 14.0 / 188.8 / 41.7 ps
   * - Static IR drop, worst rail
     - 0.84% (5.88 mV)
     - 0.88% (6.17 mV)
   * - Wire length
     - 175,123 um
     - 174,630 um
   * - Standard cells, and the share of the free rows after routing
     - 5,118.4 um2, 67.4%
     - 5,076.4 um2, 66.9%
   * - Placed / synthesized cells
     - 35,509 / 30,161
     - 35,509 / 30,161
   * - Scan chains
     - 24 of 175 to 176 flops, flush passes
     - the same
   * - Spare cells (``make parity-spares``)
     - 20 clusters, 240 cells, none in use
     - the same
   * - Leakage at SS
     - 1.398 mW
     - 1.387 mW
   * - Power at TT on the workload
     - 19.425 mW (goal at most 19.35): missed
     - 19.275 mW: met
   * - SRAMs on the workload, active ``u_ram_b01`` / shadow ``u_ram_a01``
     - 1.779 / 0.161 mW
     - 1.779 / 0.161 mW (limits 2.5 / 0.3)

The own checks pass on the new layout: 8 of 8 and 9 self-tests, the macro clock counts equal to release
1.4's, the spare count, both equivalence proofs, the views (LEF unchanged, the three Liberty views renewed),
the plan check with its 13 damages, the recovery's self-test, and the gate-level runs of the five parity
cases on the routed netlist (3 of 3, 57 flips each) with their self-test. The worst setup
path at SS in sign-off runs from ``u_power.s1_q[0]`` into ``u_power.s2_qq_high[22]``, and the margin
reading's worst ends are ``u_state.s5_trap[35]`` (+0.8 ps) and the lane's S8 words, where the pass stopped.

.. image:: ../doc/img/layout_parity.png
   :width: 100%

The tree stage's first reading
------------------------------

``make parity-tree-reading`` runs the tree stage (``flow/lp_cts.tcl``) of this level and of release 1.4 on a
copy of each placed database up to its repair, and reads the path that starts the derivative's repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS, before the repair
     - Release 1.4
     - Parity derivative
   * - Worst setup slack
     - -58.6 ps (another path)
     - -138.6 ps
   * - Path ``u_lane.s7_h[0][3]`` to ``u_lane.s8_hx_hi[2][23]``
     - +76.6 ps
     - -138.6 ps
   * - Launch clock (``gclk_s7``) / capture clock (``gclk_s8``)
     - 234.8 / 193.7 ps
     - 223.4 / 189.9 ps
   * - Start register and its output
     - SDFHx4, 3.6 fF, 72.1 ps
     - SDFHx1, 10.4 fF, 216.9 ps
   * - Output net: sinks and bounding box
     - 2, 1.0 x 0.6 um
     - 2, 13.5 x 30.3 um
   * - Start register at / centre of the 38 ``s7_h`` registers
     - (86.18, 4.05) / (84.23, 7.37) um
     - (98.71, 2.70) / (93.27, 8.65) um
   * - Centre of the 441 S8 registers
     - (123.03, 20.42) um
     - (124.57, 19.41) um

The two clocks are 33.5 ps apart on the derivative and 41.1 ps on release 1.4, so skew between the gated
subtrees is not the cause. The difference is load and drive. Placement leaves the start register on the
south edge, 30 um from its loads, at size x1, where release 1.4's placement repair had sized it to x4 on a
net of 1 um. Measures 2 (placement or those registers' sizes) and 3 (the tree repair's moves) were not tried,
because the recovery closed the goal.

New bench cases
---------------

Release 1.6 listed two gaps in its parity cases, and a new patch behind the locked ones closes them
(``eco/parity/60-gap-cases.patch``). ``parity_held`` flips words that a read-on-change record holds, at each
position in turn: the samples that take the held copy are not flagged, and the first read after the records
drop the word is (915 samples, 26 flips, 192 flagged). ``parity_swaps`` runs review PD-1's sequence with
``SWAP``, ``SWAP`` back to back, with the flip in set A's word and then in set B's (433 samples, 2 flips, 4
flagged). Both join the three parity runs, so the design file keeps its 12 runs. The longest run grew from
13,589 to 17,300 cycles (stall seed 6), and the 12 runs took 12.2 s in sign-off's bench against its 40 s.
The design file is in the synthesis stamp, so synthesis ran again, and its netlist is byte for byte release
1.6's (``a3f79e5e``), which leaves the floorplan and every layout stage as they were.

The own mutant ``check_skips_held3`` leaves a word taken from ``held3`` out of the check. Every run of the
released cases passes with it, and the three parity runs with the new cases fail on it in ``parity_held``.
``make parity-mutants`` now catches 23 of 23. Three other edits of the parity lines survive every case, the
new ones included: ``s8_err_clr`` and ``s9_err_clr`` kept through a reset, and the flag winning over a clear
in the same cycle. A reset clears ``table_error`` anyway, and a packet and a sample never leave S9 in the
same cycle, so they are taken to change no output, but no proof was run. They are not in the mutant list.

What failed or was not run
--------------------------

* The pass keeps every repair buffer: the tool's buffer removal step was taken back on this database.
* The 60 ps band was found on the scratch copy (40 and 50 ps were taken back), and the pass leaves setup at
  +42.0 ps in sign-off, so some surplus is left inside that band.
* Measures 2 and 3 were read but not tried (see above). The spread between placement seeds was not measured.
* Three surviving edits of the parity lines rest on reasoning, not on a proof (above).
* The power figures of the scratch runs come from ``--only power,slack`` runs; only the stage's layout went
  through the whole sign-off.

Release runs
------------

A clean clone of the release commit ``bfe1ecd`` with an empty HOME ran ``make signoff`` in 100 min 22 s:
SIGNOFF PASS for all seven configurations, each with its record equal, the released DEF and GDS byte for byte
as before, the derivative's ECO stage DEF that of release 1.6 and its recovered DEF and GDS those of the
working build. Of the seven release runs side by side, six passed and release 1.0's failed on ``routing``
when the out-of-memory killer ended one of its router tiles; run again alone it gave SIGNOFF PASS (30
checks, 22 min 39 s). CI's test command passed 36 steps in 963 s (release notes, release 1.7).
