1.2288 GHz grade, first attempt: threshold swap
==============================================

The grade runs release 1.1 at 813.8 ps. The first attempt keeps release
1.1's routed database and changes cell masters only: setup-critical cells go
from LVT to SLVT, and no cell is added, removed or moved, no wire changes and
the clock tree's buffers and gates keep their masters. The stage is
``flow/grade_swap.tcl`` (``make grade``), and its output is judged by
``signoff/uist_tmc_1229.toml``. The attempt met every target, so the second
attempt (a new layout on the frozen floorplan) was not needed. The layout is
the stage's output at commit ``398b79e``, where sign-off was recorded.

Readings
--------

The stage reads the routed database in three ways. They differ only in the
layout tool's extra terms, and all three use the stage's own extraction.

* flow: the aim at sign-off that the database carries (a 1.04 share on
  late data, the crosstalk term and the stacked-input term), as the layout
  stages of release 1.0 read.
* eco: the aim off and a gate's inputs timed one by one, as ECO 1's stage
  reads. It is within 3.4 ps of sign-off on setup (run record "Timing reading
  of the ECO stage").
* margin: the crosstalk term alone (``hook_margin_timing`` in the tool
  layer). Sign-off grounds the couplings, so this reading keeps room for
  crosstalk. The swap aims at it.

On release 1.1 at 813.8 ps, before any swap, the readings at SS are
-73.8 ps (flow), -9.7 ps (eco) and -24.9 ps (margin), and sign-off's
``slack`` check gives -6.3 ps on 2 endpoints (a scratch run of the grade's
configuration with ``-D layout=build/uist_tmc_eco1/eco1``). The margin
reading is not the -31 to -40 ps that the plan quoted; it was measured here
with ``-ports 0``, so port delays stay as given.

Where the slack goes
--------------------

Worst setup at SS by path class on release 1.1 at 813.8 ps, before the swap
(``start_classes.txt`` in the stage's reports):

.. list-table::
   :header-rows: 1

   * - Class
     - Flow (ps)
     - Eco (ps)
     - Margin (ps)
     - Worst endpoint in the margin reading
   * - Power unit (``u_power``)
     - -64.6
     - -9.7
     - -24.9
     - ``u_power.s3_p[30]``
   * - Lanes (``u_lane``)
     - -73.8
     - -5.6
     - -19.6
     - ``u_lane.gen_fifth_order.s5_h1[1][17]``
   * - Interpolation (``u_interp``)
     - -66.6
     - -2.1
     - -19.8
     - ``u_interp.s13_g_re[15]``
   * - Index (``u_index``)
     - -71.2
     - +5.3
     - -15.9
     - ``u_index.s6_therm_high[24]``
   * - Gain (``u_gain``)
     - -68.5
     - +19.4
     - -8.5
     - ``u_gain.s14_pp_hi[3][24]``
   * - Filter loops (``u_state``)
     - -64.2
     - +16.1
     - -7.0
     - ``u_state.s5_fast[14]``
   * - Input ports
     - -31.2
     - +27.2
     - -6.0
     - ``in_tag`` to ``u_ingress.active_set``
   * - Clock-gate enables
     - -23.8
     - +78.8
     - +2.3
     - ``u_lut.u_gate_ram_a01.u_icg/ENA``
   * - Into the SRAMs
     - -38.6
     - +79.7
     - +8.5
     - ``u_lut.u_ram_a10/we_in``
   * - Table registers (``u_lut``)
     - -1.6
     - +94.2
     - +38.3
     - ``u_lut.held1[1][17]``
   * - Output ports
     - +40.9
     - +125.5
     - +53.0
     - ``scan_out[10]``
   * - Stall enable, ``out_ready`` to the sample-path gates
     - +92.9
     - +153.9
     - +101.7
     - ``g_stage[5].u_cgate.u_icg/ENA``
   * - SRAM read (``rd_out``, 10% derate)
     - +212.3
     - +316.6
     - +257.0
     - ``u_lut.s9_w01[6]``

The misses are all register paths through the arithmetic: the power unit's
square, the lanes' multiplies and Horner steps, the interpolation and the
thermal and trapping index, each 7 to 25 ps short in the margin reading,
and one port path, ``in_tag`` to ``u_ingress.active_set``, 6 ps short with its
366.2 ps budget. Clock-gate enables, the SRAM inputs and the stall enable
meet with little to spare, and the SRAM read paths keep over 250 ps. The
worst path of the start, ``u_power.s2_qq_low_upper[2]`` to ``u_power.s3_p[30]``,
runs through 25 cells (the launching flop, full adders, majority and AO
gates and inverters) at 9 to 45 ps each, with little wire between them, so
the slack goes to cell delay. Swapping its
25 cells to SLVT in a scratch session gained 110 ps (15% of the data delay),
so a few cells of each missing path are enough, and the clock tree is not
the cause.

The swap therefore takes, in rounds, the worst path to each endpoint that
misses +2 ps in the margin reading and swaps its slowest LVT cells to SLVT
until an eighth of their delay covers the miss. Cells whose output has less
than 15 ps of hold slack in the eco reading keep their flavour. After each
round, a swapped cell on a hold path under 6.5 ps at SS, TT or FF goes back
to LVT, and a hold path with no swapped cell gets one of its cells with over
50 ps of setup slack as RVT.

Rounds
------

.. list-table:: ``SWAP round`` lines of ``build/uist_tmc_1229/swap/swap.log``
   :header-rows: 1

   * - Round
     - Endpoints under +2 ps
     - Worst (ps)
     - To SLVT
     - Back to LVT, to RVT
     - SLVT share
   * - 1
     - 169
     - -24.9
     - 141
     - 0, 0
     - 0.37%
   * - 2
     - 55
     - -12.5
     - 39
     - 0, 0
     - 0.48%
   * - 3
     - 19
     - -6.4
     - 14
     - 0, 0
     - 0.51%
   * - 4
     - 9
     - -1.8
     - 6
     - 0, 0
     - 0.53%
   * - 5
     - 2
     - -0.7
     - 2
     - 0, 0
     - 0.53%
   * - 6
     - 1
     - -0.5
     - 1
     - 0, 0
     - 0.54%
   * - 7
     - 1
     - -0.3
     - 1
     - 0, 0
     - 0.54%

204 cells went to SLVT and none to RVT; no swap was undone for hold, and no
chosen cell was kept back for hold. The share is 204 of 37,768 logic cells
(0.54%, ``make own-slvt``), far under the 23% that the stage stops at and the
25% of the hand-off sheet. The swapped cells are 79 in the lanes, 33 in the
interpolation, 32 in the index, 15 in the filter loops, 7 in the power unit,
4 in the gain stage, 1 in the ingress and 33 top-level cells of synthesis
and repair; by kind, 98 full adders, 20 XOR2, 13 majority gates and AO/OA
cells. No flop and no clock cell was swapped. The stage takes 30 s on 8
threads and gives the same database byte for byte when run again.

Timing before and after
-----------------------

.. list-table:: Worst slack in ps, setup / hold, func
   :header-rows: 1

   * - Reading
     - SS
     - FF
     - TT
   * - Flow, before
     - -73.8 / +28.7
     - +185.1 / +8.0
     - +111.1 / +15.3
   * - Flow, after
     - -66.4 / +28.7
     - +185.1 / +8.0
     - +119.4 / +15.3
   * - Eco, before
     - -9.7 / +32.4
     - +199.6 / +12.5
     - +149.8 / +19.8
   * - Eco, after
     - +17.4 / +32.4
     - +199.6 / +12.5
     - +162.0 / +19.8
   * - Margin, before
     - -24.9 / +28.8
     - +188.3 / +8.1
     - +127.6 / +15.5
   * - Margin, after
     - +2.1 / +28.8
     - +188.3 / +8.1
     - +134.7 / +15.5
   * - Sign-off, before
     - -6.3 / +32.1
     - +200.4 / +12.4
     - +152.7 / +19.5
   * - Sign-off, after
     - +21.2 / +32.1
     - +200.4 / +12.4
     - +165.2 / +19.5

Hold does not move at any corner: the swapped cells lie on long paths, and
the hold paths of the design pass elsewhere. The flow reading still reads
-66.4 ps after the swap, which is why the swap does not aim at it: closing
it would take its 1.04 share and stacked-input term as well (review GR-4).

The margin reading's 20 worst endpoints of the final database, beside
sign-off's reading of the same endpoints (``make margin-report``, openroad
with sign-off's SS parasitics and the grade's SDC):

.. code-block:: text

   ENDPOINT u_lane.s9_y[1][4]$_DFF_P_/D margin_ps 2.1 signoff_ps 34.2 difference_ps 32.1
   ENDPOINT u_lut.u_gate_ram_a01.u_icg/ENA margin_ps 2.3 signoff_ps 85.8 difference_ps 83.6
   ENDPOINT u_lane.s6_hu_lo[1][25]$_DFF_P_/D margin_ps 2.5 signoff_ps 26.9 difference_ps 24.4
   ENDPOINT u_interp.s10_pp1_hi[1][18]$_DFF_P_/D margin_ps 2.8 signoff_ps 23.5 difference_ps 20.7
   ENDPOINT u_interp.s12_pp_hi[1][19]$_DFF_P_/D margin_ps 3.1 signoff_ps 21.2 difference_ps 18.1
   MARGIN endpoints 20 worst_margin_ps 2.1 worst_signoff_ps 21.2

On register endpoints sign-off reads 18 to 38 ps more, the crosstalk term
and a few ps of extraction. The clock-gate enable reads 84 ps more. The eco
reading gives it +78.8 ps, so nearly all of that difference comes with the
tool's crosstalk term; how that term treats the enables of clock gates was
not traced.
Sign-off's worst endpoint, ``u_interp.s12_pp_hi[1][19]``, is among the
margin reading's worst 20.

Sign-off
--------

``signoff run signoff/uist_tmc_1229.toml`` gave SIGNOFF PASS, 30 checks,
recorded in ``runs/signoff.csv`` under ``uist_tmc_1229``. Excerpt with the
worst paths: ``runs/signoff_excerpt_1229.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (889 ps)
     - Grade (813.8 ps)
   * - Setup, func, SS
     - +68.9 ps
     - +21.2 ps
   * - Hold, func, SS / TT / FF
     - +32.1 / +19.5 / +12.4 ps
     - +32.1 / +19.5 / +12.4 ps
   * - Clock skew, mean latency at SS, clock-pin slew
     - 18.8, 192.5, 39.1 ps
     - 18.8, 192.5, 39.1 ps
   * - Power, TT, workload window
     - 21.507 mW
     - 23.404 mW
   * - Leakage, TT (sign-off)
     - 1.079 mW
     - 1.082 mW
   * - Leakage, SS (``make leakage-report``)
     - 1.416 mW (standard cells 0.385)
     - 1.425 mW (standard cells 0.394, of it SLVT 0.011)
   * - Static IR drop
     - 0.64%
     - 0.70%
   * - SRAM power, total
     - 2.71 mW
     - 2.87 mW

``frozen`` against release 1.1's routed DEF kept logic, placement, clock
tree, ports, pins, pin order and outline, and every wire, via and fill on M1
to M9 (25 items). Its figures: ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 204 (the cells swapped), ``cells_moved`` 0,
``nets_rerouted`` 0.

Own checks on the grade's layout (``make grade-signoff``): the margin
reading +2.1 ps at SS (``make grade-margin``, which fails on the log's
reading before the swap), SLVT 0.54%,
hold reserve +12.4 ps at FF against 6 ps, 24 chains of 173 to 174 flops
with the flush passing, shift quiet, the four-state reset, the IR feed
points, the SRAM power per macro from sign-off's power run, the plan check
on the routed DEF, both equivalence proofs (``make grade-equiv``, 11.7 s and
7.4 s, EQUIVALENT, with the Liberty of all three flavours), the views check
and the stall-enable and port-hold reports. The stall enable's farthest gate
keeps 159.7 ps and its worst gate (``u_lut.u_gate_ram_a01``) 85.8 ps at SS.
The port-register hold at FF equals release 1.1's table in the integration
notes. The macro clock counts at 813.8 ps are in the run record "SRAM power
at the 1.2288 GHz grade".

Liberty of every flavour
------------------------

The stage reads the LVT, RVT and SLVT Liberty at SS, FF and TT whatever the
netlist holds (its log lists the 15 files per corner and the SRAM's), and
stops on any instance with a signal pin but no Liberty cell at some corner.
``make grade-liberty-self-test`` gives it a copy of release 1.1's database in
which one flop (``u_power.s3_p[30]``) takes its twin of the kit's SRAM-row
flavour, whose Liberty the stage does not read. The stage stops with::

   ERROR: 3 instance-corner pairs without a Liberty cell: {ss u_power.s3_p\[30\]$_DFF_P_ SDFHx1_ASAP7_75t_SRAM} ...

The swapped cells' arcs appear in the final worst-path reports
(``margin_setup_worst.rpt``, with ``FAx1_ASAP7_75t_SL`` and others on the
path).

Views
-----

The views come from the stage's database as release 1.1's do: GDS by the
KLayout merge, LEF, Liberty at SS, TT and FF each in a session of its own,
scan netlist, SPEF and the SDC of each mode. The views stage reads the
flavours of the grade's netlist and RVT, which here is all three, and
``make grade-views`` fails if the netlist lacks LVT or SLVT cells. The LEF
is not byte-equal to release 1.1's: besides its first comment line, the
abstract obstructs two more implant layers, SLVTN and SLVTP, over the whole
outline. Pins, size, the M1 to M7 obstructions and the supply pins are
equal. The views stage times under the database's aim, as release 1.1's
did, so its session line reads ``VIEWS ss setup_ps -65.6``; sign-off's
figure is the one above.

Lock
----

``signoff run signoff/uist_tmc_1229.toml --only lock,design`` passes (a CI
step). In a scratch clone whose grade configuration included the block's
``signoff/uist_tmc.limits.toml`` instead, the lock check failed with
``1 locked limits files of this name are not included:
signoff/uist_tmc_1229.limits.toml``.

Clean clones
------------

A clean clone of commit ``a4ca374`` ran ``make signoff`` in 47 min 22 s
with SIGNOFF PASS for all three configurations and the same DEF and GDS
as the working build. Release 1.2, commit ``6c95084``, was rebuilt and
judged the same way, with ``--release`` runs and CI's test command (Uist-TMC
releases, Release 1.2).

Failed runs
-----------

* The first swap passed ``-slack_max`` in seconds where the timer takes ps,
  so it aimed at 0 ps instead of +2 ps and stopped at 0.0 ps in the margin
  reading (179 cells). Fixed before any sign-off run; the run above aims at
  +2 ps.
* The first sign-off run of the grade failed ``exceptions``: the grade's SDC
  had lost the comment that gives the reason for ``set_case_analysis`` on
  ``scan_en``. The comment is back, and the stage gave the same database.
  That run also failed ``record`` before the first ``--record``.

Not checked
-----------

* The second attempt was not run, because the first met every target.
* The swap's gain estimate (an eighth of a cell's delay) and its hold room
  (15 ps) were set once from the worst path and not varied.
* The margin reading rests on the tool's crosstalk term, which no sign-off
  check of this project measures.
* The grade's design file keeps release 1.1's ``flow.sdc`` entry, which
  names the 889 ps SDC, because the file may differ from release 1.1's in
  the period alone. Sign-off's ``sdc`` check notes it and passes.
* The grade was signed off at 813.8 ps only. At 889 ps its setup can only
  gain and its hold is the same, but no run judged it there.
