Parity derivative: floorplan and layout runs
============================================

The derivative ``uist_tmc_parity`` is release 1.5's function with an even-parity bit on each half of every
table word, on eight ``fakeram7_256x34`` macros, as a new netlist and a new layout in the compact derivative's
slot. Its floorplan is derived in the Uist-TMC specification (Floorplan, Parity derivative): release 1.4's die
of 143.856 x 89.910 um (12,934 um2), its rows, sites and spare lattice, a row of 8.93 um macros with 5.758 um
pin channels, every pin of release 1.4 where it was, and ``table_error`` added on the north edge. The stages
are the compact derivative's (``flow/lp_cts.tcl`` and the revision's hooks). All runs were at 8 threads on
the synthesis of ``1cc7d06`` (30,161 cells, 4,203 registers). Every power figure is sign-off's ``power``
check of the workload at TT.

The layout meets every target but the power goal: 19.425 mW against at most 19.35 mW, best of six layouts.
The item stands in ``signoff/pending``, and the derivative is not signed off (SIGNOFF OPEN).

Go or no-go: placement and global route
---------------------------------------

The first floorplan kept release 1.4's arrangement: the row against the north edge, rows stopping 8 rows
below it, and release 1.4's east end of the row held so that the scan ports keep their span. Its placement
was judged against release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - First floorplan
   * - Free rows (outside the SRAM row and its halos)
     - 7,732.1 um2
     - 7,483.4 um2
   * - Density of the free rows after the scan swap (taps and spares included)
     - 59.28%
     - 61.97% (go limit 65%)
   * - Density of the free rows after placement, worst 10 um window
     - 63.4%, 75.7%
     - 66.8%, 79.4%
   * - Global-route overflow at placement
     - 0
     - 0
   * - Tightest global-route area
     - 85% of what detailed routing can fill
     - 74%, at (110.6, 5.7) um
   * - Route usage at the channel mouths (lowest 10 um), busiest channel 01
     - M3 15.1%, M5 15.7% (5.464 um channel)
     - M3 19.1%, M5 14.8% (5.758 um channel)
   * - Setup at SS, placement estimate, ideal clock
     - +32.5 ps
     - +26.7 ps

The wider channels carry 79 pins each with as much room as release 1.4's carried 75, and nothing overflowed.
The placed timing of the check was read before going on: the worst path out of the SRAMs ends at the S9 flag
(``u_lut.u_ram_a00/rd_out[3]`` to ``u_lut.s9_perr``) with +121.2 ps in the placement estimate, and the S9 words
are not on it.
The picture showed the west column of free rows narrowed to about 17 um, with the densest windows there and
under the row. The placement was a go. The routed layout met timing (setup +52.3 ps at SS, hold +13.0 ps at
FF in sign-off) but drew 19.582 mW.

Attempts at the power goal
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 12 22

   * - Run
     - Change from the first floorplan
     - Free rows at start
     - Power mW
     - Sign-off setup SS / hold FF
   * - 1
     - none (release 1.4's floorplan on the wider row)
     - 61.97%
     - 19.582
     - +52.3 / +13.0 ps
   * - 2
     - row centred on the core instead of its east end held
     - 61.97%
     - 19.686
     - +47.6 / +11.2 ps
   * - 3
     - rows stop 4 rows (1.08 um) below the row instead of 8
     - 61.08%
     - 19.425
     - +50.3 / +11.1 ps
   * - 4
     - as 3, with the macro origins on the M5 pitch (5.422 um channels, 0.046 um pair gaps)
     - 60.40%
     - routing failed
     - 3 DRC markers
   * - 5
     - as 4, with release 1.4's 0.142 um pair gaps
     - 60.49%
     - 19.463
     - +40.8 / +11.9 ps
   * - 6
     - as 3, with a placement target density of 0.70
     - 61.08%
     - 19.578
     - +41.0 / +10.1 ps

Run 1's power by role against release 1.4 showed where the 0.426 mW went. The parity logic itself, 33 flops
and the check's gates, came to about 0.1 mW. The rest was closure. Hold buffers grew by 718 cells (901
chains at flop ``D`` pins against 635), repair buffers by 0.134 mW and flops by 61 SDFHx4. The picture and
the placement report pointed at the rows: 3.4 points denser than release 1.4's after placement, and the west
column 5 um narrower.

Run 2 centred the row to give the west column back its share. It drew 0.104 mW more: hold fell by 131 cells,
but repair buffers rose by 312 and 105 more flops were upsized to SDFHx2. Run 3 freed rows instead. The
block's 8 rows below the SRAM row are not derived from anything but the first floorplan, and 4 rows leave the
channel mouths their soft blockages. That gave back 108.7 um2 and 0.157 mW, the best figure. Runs 4 and 5
narrowed the channels on the M5 pitch alone, which still puts the macro grid's straps on tracks. With 0.046
um between pairs the macros' M4 obstructions broke the spacing rule at three pairs, and with release 1.4's
0.142 um the layout drew 0.038 mW more than run 3. In run 6 the placement target went above the density that
global placement sets itself: it raises both 0.60 and 0.62 to 0.63 for lack of room (0.62 gave run 3's DEF
exactly), and 0.70 drew 0.153 mW more than run 3.

The spread of runs 3 to 6 (19.43 to 19.58 mW) is about the miss, and each change moved power by about as
much as a layout's own spread. Run 3 against release 1.4 still shows 100 more SDFHx4 flops and 189 more repair
buffers. The tree stage's script, stopped before its repair on run 3's placement, read the first setup at
-138.6 ps on a path from ``u_lane.s7_h[0][3]``, an SDFHx1 driving 10.4 fF, against -58.6 ps on release 1.4's
(run 1's repair started from the same -138.6 ps). That repair inserted 1,120 buffers and sized 6,651 cells up,
against none and 1,298 in release 1.4, and it is where the buffers and upsized flops come from. Run 3's settings are the flow's
(``flow/parity_plan.tcl``).

Layout to GDS
-------------

``make parity-layout`` (commit ``d619ee2``) took about 3.5 min from the netlist. The tree builder made 222
clock buffers (release 1.4: 225), the chain reorder stepped between leaves 348 times and removed 56 dead
buffers, and the 20 spare flops were left out by name. The first global route overflowed on 953 tracks,
and the router's extra iterations left none. Detailed routing ended with no DRC marker, and the ECO stage
found no miss. The stage reading was +24.7 ps of setup at SS and +6.6 ps of hold at FF.

Sign-off
--------

``make parity-signoff SIGNOFF_ARGS=--record`` on the layout of ``d619ee2`` (14 min 4 s): SIGNOFF OPEN, 28
checks passed and ``goals`` open on ``power_mw`` alone, which ``signoff/pending`` lists. The own checks pass:
8 of 8 and 9 self-tests, the macro clock counts equal to release 1.4's, the spare count, both equivalence
proofs, the views, the plan check (every pin of release 1.4 in place, ``table_error`` the only new one) with
13 of 13 damages caught, and the gate-level parity cases on the routed netlist (3 of 3, 29 bit flips each).
The excerpt with the worst paths is ``runs/signoff_excerpt_parity.txt``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - Parity derivative
   * - Setup at SS, func
     - +39.7 ps
     - +50.3 ps
   * - Hold at SS / TT / FF, func
     - +33.8 / +19.1 / +11.9 ps
     - +33.0 / +18.9 / +11.1 ps
   * - Shift at 100 MHz, setup at SS / hold at FF
     - +5.60 ns / +11.9 ps
     - +5.58 ns / +11.1 ps
   * - Worst path through the parity check, setup at SS / hold at FF
     -
     - +163.7 / +25.8 ps (into ``u_lut.s9_perr``)
   * - ``table_error`` output, setup at SS / hold at FF
     -
     - +225.4 / +74.7 ps (budget 444.5 ps)
   * - Clock skew / mean latency at SS (registers), clock-pin slew at TT
     - 18.8 / 201.5 / 39.5 ps
     - 13.7 / 189.6 / 42.1 ps
   * - Static IR drop, worst rail
     - 0.85%
     - 0.84% (5.88 mV)
   * - Wire length
     - 172,656 um
     - 175,123 um
   * - Standard cells, and the share of the free rows after routing
     - 5,066.4 um2, 65.5%
     - 5,118.4 um2, 67.4%
   * - Placed / synthesized cells
     - 35,258 / 29,794
     - 35,509 / 30,161
   * - Scan chains
     - 24 of 174 to 175 flops
     - 24 of 175 to 176 flops, flush passes
   * - Spare cells (``make parity-spares``)
     - 20 clusters, 240 cells
     - 20 clusters, 240 cells, none in use: 40 INVx2, 20 BUFx4f, 40 NAND2xp5, 40 NOR2xp33, 20 AOI22xp5,
       20 OAI22xp5, 20 XOR2xp5, 20 SDFHx1 and 20 TIELOx1
   * - Leakage at SS
     - 1.389 mW
     - 1.398 mW
   * - Power at TT on the workload
     - 19.156 mW
     - 19.425 mW (goal at most 19.35): missed
   * - SRAMs on the workload, active ``u_ram_b01`` / shadow ``u_ram_a01``
     - 1.778 / 0.161 mW
     - 1.779 / 0.161 mW (limits 2.5 / 0.3)

The worst setup path at SS runs from ``s3_set`` into the lane's fifth-order term
(``u_lane.gen_fifth_order.s4_c5u_lo[1][23]``), and the worst hold path at FF is a scan input in ``u_gain``.
The path through the check starts at a held-word select (``u_lut.s8_held1[0]``) and reaches the S9 flag
through the select, two XOR levels and the OR of the four positions, with 163.7 ps to spare, so the check
leaves the S9 words alone as planned. The SS view of the check is in
``build/uist_tmc_parity/reports/parity_check_ss.txt`` (``make parity-check-report``).

Power by cell role (``make parity-power-groups``, from the two sign-off runs):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Role
     - Release 1.4 mW
     - Derivative mW
     - Release 1.4 cells
     - Derivative cells
   * - Flops
     - 6.827
     - 6.935
     - 4,170
     - 4,203
   * - Clock gates
     - 0.138
     - 0.136
     - 76
     - 76
   * - Clock-tree buffers
     - 2.368
     - 2.370
     - 225
     - 222
   * - SRAMs
     - 2.713
     - 2.714
     - 8
     - 8
   * - Hold buffers
     - 0.343
     - 0.332
     - 1,817
     - 1,905
   * - Repair buffers and inverters
     - 0.975
     - 1.131
     - 2,414
     - 2,603
   * - Port buffers
     - 0.036
     - 0.036
     - 110
     - 110
   * - Combinational logic
     - 5.728
     - 5.743
     - 26,206
     - 26,150
   * - Spare flops, gates and tie cells
     - 0.028
     - 0.028
     - 240
     - 240
   * - Total
     - 19.156
     - 19.425
     -
     -

The flops take 0.109 mW of the 0.269 mW, of which the 33 new registers are about 0.05 mW and 100 more SDFHx4
the rest (``u_state.s5_fast`` and ``s5_slow``, ``u_lane.s7_h``). Repair buffers take 0.157 mW. The check's own
gates sit in ``u_lut``, whose logic draws 0.023 mW more.

.. image:: ../doc/img/layout_parity.png
   :width: 100%

What failed or was not run
--------------------------

* The power goal, by 0.075 mW (0.4%), after six layouts; it stays pending with run 3's figures.
* Run 4's routing (three M4 spacing markers between neighbouring macros at a 0.046 um gap).
* Sign-off's ``frozen`` check cannot take release 1.4's DEF, whose macros are ``fakeram7_256x32``, so the
  configuration has no ``[frozen]`` table. The plan check holds release 1.4's pins instead.
* Runs 2 to 6 were judged by ``signoff run --only power,slack`` on scratch copies; only run 3's settings
  went through the whole sign-off. The first run's full sign-off is the one quoted in its row.
* Each figure is one layout at the flow's seed; the spread between placements was not measured.

Release runs
------------

A clean clone of the release commit ``28ef75f`` with an empty HOME ran ``make signoff`` in 96 min 38 s:
SIGNOFF PASS for the six released configurations and SIGNOFF OPEN for the derivative, each with its record
equal, the released DEF and GDS byte for byte as before and the derivative's as the working build's. The
seven release runs side by side gave SIGNOFF PASS for the six and SIGNOFF FAIL for the derivative on its open
power goal, and CI's test command passed 36 steps in 992 s (release notes, release 1.6).

Release 1.7 closes the power goal on the same floorplan with a power recovery after the last repair (run
record "Parity derivative: power recovery").
