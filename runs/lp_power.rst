Low-power revision: power recovery runs
=======================================

The revision ``uist_tmc_lp`` is release 1.1's function in release 1.1's slot
at no more than 19.35 mW on the workload at TT (the revision's limits). It is
a new layout of a revised netlist: release 1.1's RTL with 26 register clock
gates (``eco/lp``), synthesized with release 1.0's script and constraints and
laid out with the block's floorplan, grid, placement, routing, fill and ECO
stages. Every power figure here is sign-off's ``power`` check of the run
``test=workload`` in mode ``func`` at TT over its window (1990.5 to
4657.5 ns), as the locked limits fix it. Release 1.1 reads 21.507 mW there.
The final layout reads 18.842 mW, 12.4% below release 1.1, with setup at SS
+37.8 ps and hold at FF +10.6 ps in sign-off.

Unless marked, the runs are scratch copies of the revision's netlist (the
synthesis of ``0b926a3``) in folders of their own under ``build/``, at 4
threads, judged by ``signoff run signoff/uist_tmc_lp.toml -D layout=...
--only power``. The same settings gave the same layout at 3, 4 and 8 threads
(``lp-g`` and the final layout have the same DEF).

Where the power went
--------------------

Sign-off's per-instance power of release 1.1 (``make power-groups-1.1``):
flops 8.144 mW, the clock tree 2.970, SRAMs 2.712, combinational logic
5.571, repair buffers 1.405, hold buffers 0.540 (958 chains ending at scan-in
pins, 736 at flop ``D`` pins), clock gates 0.128. About 900 flops only change
on a packet or a table miss and are clocked every cycle through a hold mux.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - Run
     - What it adds
     - Power (mW)
     - Note
   * - ``lp-try1``
     - Register gates, tree cells from BUFx4f sized to load, single-drive
       flops in every repair (the block's aim)
     - 20.230
     - First run of the plan's measures; missed
   * - ``lp-b``
     - Register gates alone, the block's flow
     - 19.816
     - Gates' share: -1.691
   * - ``lp-a``
     - ``lp-b`` with the tree from BUFx4f
     - 19.975
     - Hold buffers +1,347 cells in the block's aim
   * - ``lp-d``
     - ``lp-try1`` repaired to the margin reading
     - 19.587
     -
   * - ``lp-c``
     - ``lp-a`` repaired to the margin reading
     - 19.414
     - Sign-off setup +48.6 ps, hold +9.7 ps
   * - ``lp-e``
     - ``lp-c`` with the scan chains in leaf order
     - 19.208
     - Met the goal by 0.14 mW
   * - ``lp-f``
     - ``lp-e`` with power recovery after the tree
     - 19.294
     - Dropped
   * - ``lp-h``
     - ``lp-e`` with flops taken back to the single drive after the tree
     - 19.587
     - Dropped
   * - ``lp-g``
     - ``lp-e`` with power priced in placement and repair
     - 18.842
     - Kept
   * - ``lp-i``
     - ``lp-g`` with flops taken back after the tree
     - 19.100
     - Dropped
   * - ``lp-j``
     - ``lp-g`` with the block's tree cells (BUFx12f, BUFx16f)
     - 19.128
     - Share of the tree sizing: -0.286
   * - ``lp-k``
     - ``lp-g`` without the chain reorder
     - 18.997
     - Share of the reorder: -0.155
   * - ``lp``
     - ``lp-g``'s settings in ``make lp-layout`` (8 threads), full sign-off
     - 18.842
     - Final

The first run, with the gates, the sized tree and single-drive flops, read
20.230 mW. Its table showed the flops down by 1.730 mW and the tree by 0.551,
but repair buffers up by 0.956 mW (6,621 cells against 3,614) and hold
buffers by 0.080. The single-drive flops slowed every path that a larger
flop had driven, and the repairs, which read setup 64 ps below sign-off in
the block's aim, paid for it with buffers. So the second attempt changed
what the repairs aim at: every stage of the revision repairs to the margin
reading of the 1.2288 GHz grade (the crosstalk term alone), which read setup
about 19 ps below sign-off there. With the flops left to the repairs that
took the revision to 19.414 mW (``lp-c``), and sign-off still read +48.6 ps
of setup. The scan chains in leaf order then met the goal by 0.14 mW
(``lp-e``).

That was too little room, so the third attempt let sizing, buffering and
placement price power (``tools/pnr_lp_hooks.tcl``). Placement then lines
registers up under their clock, which is the plan's clustering of the short
register-to-register copies: hold chains at flop ``D`` pins fell from 1,153
to 622 and the tree from 2.397 to 2.218 mW, for 18.842 mW (``lp-g``).

Taking flops back to the single drive did not pay in any form. Barred from
every repair it cost 0.255 mW (``lp-try1`` against ``lp-a``). Taken back
after the tree where the flop's output had 30 ps to spare, and kept at its
size where that left under 10 ps, it cost 0.379 mW (``lp-h``) and 0.258 mW
(``lp-i``), because the repair that follows sized more flops up than before
(411 SDFHx4 against 283 in ``lp-i``). Power recovery after the tree cost
0.086 mW for the same reason. None of the three is in the flow.

Measured shares in the final layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Share (mW)
     - Runs
   * - Register clock gates (26 gates, 895 flops)
     - -1.691
     - 1.1 against ``lp-b``
   * - Repairs to the margin reading
     - -0.561
     - ``lp-a`` against ``lp-c``
   * - Power priced in placement and repair (registers lined up under their
       clock)
     - -0.366
     - ``lp-e`` against ``lp-g``
   * - Tree cells sized to load (BUFx4f to BUFx16f)
     - -0.286
     - ``lp-j`` against ``lp-g``
   * - Scan chains in leaf order
     - -0.155
     - ``lp-k`` against ``lp-g``
   * - Flops back to the single drive
     - +0.258
     - ``lp-g`` against ``lp-i``, not used

The shares are differences of whole layouts, so they do not add up to the
total of -2.665 mW. In the block's aim the sized tree cost 0.159 mW (``lp-b``
against ``lp-a``), since hold repair then added 1,347 hold cells.

Before and after by group
-------------------------

From ``make lp-power-groups`` (release 1.1 against the final layout):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1 (mW)
     - Revision (mW)
     - 1.1 cells
     - Revision cells
   * - Flops
     - 8.144
     - 6.705
     - 4,170
     - 4,170
   * - Clock gates
     - 0.128
     - 0.135
     - 50
     - 76
   * - Clock-tree buffers
     - 2.970
     - 2.218
     - 164
     - 218
   * - SRAMs
     - 2.712
     - 2.713
     - 8
     - 8
   * - Hold buffers
     - 0.540
     - 0.275
     - 3,033
     - 1,767
   * - Repair buffers and inverters
     - 1.405
     - 0.984
     - 3,614
     - 2,289
   * - Port buffers
     - 0.036
     - 0.039
     - 103
     - 113
   * - Combinational logic
     - 5.571
     - 5.775
     - 26,634
     - 26,416
   * - Total
     - 21.507
     - 18.842
     -
     -

The flops behind the new gates draw 6.157 mW against 7.595 mW behind the same
kind of gate in release 1.1. The records and held words of position 01 still
load on 554 per mille of the workload's cycles, and their gate's 132 flops draw
0.170 mW. The flops by master are SDFHx1 3,697 (3,477 in release 1.1), SDFHx2
330 (200), SDFHx3 24 (68) and SDFHx4 119 (425). Combinational logic rose by
0.204 mW, most of it in ``u_index`` (+0.197 mW, 610 more cells), where the
revision's synthesis built the scale multipliers differently.

Hold buffers by where their chains end:

.. list-table::
   :header-rows: 1

   * - End
     - 1.1 chains, cells
     - Revision chains, cells
   * - Scan-in pins
     - 958, 1,172
     - 273, 314
   * - Flop ``D`` pins
     - 736, 907
     - 622, 643
   * - SRAM inputs
     - 113, 562
     - 75, 351
   * - Other logic
     - 104, 216
     - 101, 230
   * - Mixed ends
     - 72, 175
     - 69, 229

Clock-tree buffers by size: release 1.1 has 116 BUFx12f and 48 BUFx16f; the
revision has 77 BUFx6f, 45 BUFx4f, 12 BUFx8, 13 BUFx12f and 71 BUFx16f. The
leaf buffers draw 1.668 mW against 2.315. Sign-off reads a clock latency of
192.3 ps at SS (release 1.1: 192.5 ps) and a skew of 23.8 ps (18.8 ps), with
44.9 ps of clock-pin slew at TT against the limit of 60 ps. Each of the 24
chains keeps its strip of the floorplan and steps between clock leaves 375
times in all.

Timing
------

Sign-off of the final layout: setup at SS +37.8 ps (release 1.1: +68.9 ps),
hold at SS +31.7 ps, at TT +18.4 ps and at FF +10.6 ps (+12.4 ps). The margin
reading of the route stage reads setup +10.7 ps at SS, so sign-off reads
27 ps above it on this layout. The worst clock-gate enable is the SRAM gate
``u_lut.u_gate_ram_b00`` at +105.3 ps; the new gates read +137.8 ps and more
(``make lp-reports``).

Not run or not measured
-----------------------

* Every share comes from one layout per setting. Placement draws with a fixed
  seed, so a share of under about 0.1 mW may be within the spread of
  placement itself, which was not measured.
* The activity comes from sign-off's run without cell delays, so glitch power
  is left out, as for the releases.
* The SRAMs' power is what their Liberty states, so the total is an estimate
  in that part, as for the releases.
