Uist-TMC integration notes
==========================

These notes are for the SoC team that places ``uist_tmc`` eight times, once
per transmit chain. The port list, register map and timing budgets are in the
Uist-TMC specification, and what the neighbours see at the ports is in the
Uist-TMC interface. Figures come from the closure run of commit
``97902db`` (``make signoff``, SIGNOFF PASS) unless a line names
another run.

Release 1.1 is ECO 1 on that layout: 43 cells at the record valid bits of
``u_lut``, with ports, pins, pin order, outline, clock tree and the place of
every release 1.0 cell unchanged (sign-off's ``frozen`` check). Its timing
and power figures equal release 1.0's within 0.1 ps and 0.02 mW (run record
ECO 1), so the notes below serve both releases. Its views come from
``make eco1-views`` into ``build/uist_tmc_eco1/``, and its LEF and Liberty are
committed under ``views/1.1/``.

Release 1.2 adds a faster grade of the same block, ``uist_tmc_1229``, at
1.2288 GHz (813.8 ps). It is release 1.1's layout with 204 cells swapped from
LVT to SLVT: same netlist connections, same places, same wires, so pins,
outline, clock tree and function are release 1.1's (run record "1.2288 GHz
grade, first attempt"). Its views come from ``make grade-views`` into
``build/uist_tmc_1229/``, and its LEF and Liberty are committed under
``views/1229/``.

Release 1.3 adds a low-power revision, ``uist_tmc_lp``, for the next
tape-out: release 1.1's function, clock, pins and outline in a new layout of
a revised netlist (release 1.1's RTL with 26 register clock gates). It draws
18.84 mW on the workload at TT against release 1.1's 21.51 mW (run record
"Low-power revision: power recovery runs"). Its views come from
``make lp-views`` into ``build/uist_tmc_lp/``, and its LEF and Liberty are
committed under ``views/lp/``.

Release 1.4 adds a compact derivative, ``uist_tmc_compact``, for the SoC's
smaller slot of at most 13,000 um2: release 1.3's netlist in a die of
143.856 x 89.910 um (12,934 um2) with the same ports and pin order, and 20
clusters of spare cells for a later metal-only change. It draws 19.16 mW on
the workload at TT (run record "Compact derivative: floorplan and layout
runs"). Its slot, pins, feed points and spare cells are under Power, Compact
derivative. Its views come from ``make compact-views`` into
``build/uist_tmc_compact/``, and its LEF and Liberty are committed under
``views/compact/``.

Release 1.5 is ECO 2 on the compact derivative, ``uist_tmc_compact_eco2``:
the packet ``SWAP_SLOT``, which swaps the model sets at the start of the next
transmit slot, made in metal only on 30 of the derivative's spare cells. Its
cells, places, fill, pins and the masks from M6 up are the derivative's, and
it draws 19.16 mW on the workload at TT (run record "ECO 2: metal-only
change on the compact derivative"). The packet, the firmware rule that goes
with it and the masks are under Power, ECO 2. Its views come from
``make eco2-views`` into ``build/uist_tmc_compact_eco2/``, and its LEF and
Liberty are committed under ``views/compact_eco2/``.

Release 1.6 adds a parity derivative, ``uist_tmc_parity``, for a radio
product that needs its gain tables protected against soft errors: release
1.5's function with an even-parity bit on each half of every table word, on
eight ``fakeram7_256x34`` macros, in the compact derivative's slot and pins
with one new output, ``table_error``, and one new packet, ``TBL_ERR_CLR``.
Release 1.6's layout drew 19.43 mW on the workload at TT, over the goal of
19.35 mW, and was not signed off. Release 1.7 is a new layout of the same
netlist, floorplan and pins with a power recovery after the last repair. It
draws 19.27 mW and is signed off (run record "Parity derivative: power
recovery"). Release 1.7.1 is an ECO on it that takes the two reset registers
off the scan chains and gives the exit sequence under Scan (run record
"Parity derivative: scan exit"). The port, the packet, the firmware's repair and the check's
limits are under Power, Parity derivative. Its views come from ``make parity-views`` into
``build/uist_tmc_parity/``, and its LEF and Liberty are committed under
``views/parity/``.

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - 1.2288 GHz grade (release 1.2)
   * - ``core_clk`` in func, uncertainty setup / hold
     - 889 ps, 27 / 8 ps
     - 813.8 ps, 27 / 8 ps
   * - ``in_data[*]``, ``in_tag``, ``in_valid`` (input) and ``in_ready``
       (output), latest
     - 400 ps
     - 366.2 ps
   * - ``out_data[*]``, ``out_valid`` (output) and ``out_ready`` (input),
       latest
     - 356 ps
     - 325.9 ps
   * - ``tx_on``, latest
     - 490 ps
     - 490 ps (wire from a far unit, not scaled)
   * - ``core_rst_n``, ``scan_en``, ``scan_in[*]``, ``scan_out[*]`` in func
     - 444.5 ps
     - 406.9 ps
   * - Shift
     - 10 ns, every port at 4 ns
     - the same
   * - SLVT cells
     - none
     - 204 (0.54%)

Either grade fits any slot: the outline, pins, pin order, supply pins and
M1 to M7 obstructions are the same, so the SoC can place one or the other in
the same place. A slot clocked at 1.2288 GHz must take the grade, and its
neighbours must meet the grade's budgets above, which keep the sheet's
shares of the period. A slot at 1.125 GHz can take release 1.1. The grade
was signed off at 813.8 ps only; at 889 ps its setup can only gain and its
hold is the same, but no run judged it there. The views differ in three
ways: the grade's LEF obstructs the SLVTN and SLVTP implant layers as well
(its first comment line differs too), its Liberty models carry the faster
arcs of the swapped cells, and its SDC files are written from the grade's
constraints.

Views
-----

``make signoff`` builds every view from the repository, from the last stage's
database (the ECO stage), which is also the layout that sign-off judges. The
files land in ``build/uist_tmc/``. The LEF and the three Liberty models of the
release are also committed under ``views/``, and the sign-off run's
``rebuilt`` check holds them equal to a fresh build.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``eco/uist_tmc.gds``
     - merged by KLayout from the last DEF and the kit's cell GDS, cells
       kept as instances; the SRAMs are empty cells, since the platform
       ships no layout of ``fakeram7_256x32``
   * - Abstract
     - ``views/uist_tmc.lef`` (and ``views/`` in the repository)
     - pins on the die edge (M4 west and east, M5 north and south), supply
       pins on M7, obstructions over the whole die on M1 to M7
   * - Timing models
     - ``views/uist_tmc_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - each corner written in a session of its own, from the func SDC
       without ``set_driving_cell``, so the SoC's own drivers count once
   * - Scan netlist
     - ``views/uist_tmc.v``
     - 24 chains ``scan_in[i]`` to ``scan_out[i]``, without fillers and taps
   * - Parasitics
     - ``views/uist_tmc_ss.spef``, ``_ff.spef``, ``_tt.spef``
     - the kit has one set of RC rules, so the three files are one
       extraction
   * - Constraints
     - ``views/uist_tmc_func.sdc``, ``views/uist_tmc_shift.sdc``
     - one per mode, as signed off; port delays refer to an inner clock pin
       at the registers' mean arrival, so they serve flat timing with the
       netlist and SPEF

Placement in the SoC
--------------------

The die is 151.200 x 94.500 um (14,288 um2). The west edge faces the CFR and
the east edge the upconverter. ``tx_on``, ``core_rst_n`` and ``scan_en`` enter
on the west part of the north edge, the 48 scan ports on its east part, and
``core_clk`` at the middle of the south edge.

.. list-table::
   :header-rows: 1

   * - Orientation
     - West and east
     - Other effects
   * - R0
     - kept
     - none
   * - MX (mirror about the x axis)
     - kept
     - the north pins move to the south edge and ``core_clk`` to the north;
       the west and east buses run LSB first from north to south
   * - MY, R180
     - swapped
     - the sample input faces east: not usable against the CFR on the west

The block's standard cells stay 2.16 um inside the die and its LEF
obstructs M1 to M7 over the whole die, so the SoC routes over a copy only on
M8 and M9. A copy needs no halo for its own sake. Its west, east and north
edges carry pins (35 on the west and 34 on the east at a 1.08 um pitch on
M4, 51 on the north on M5), so no other block may abut those edges. The south edge
carries only ``core_clk``. The width of the channels between copies is the
SoC's routing to decide.

Power grid and IR drop
----------------------

The block's M7 straps are its supply pins: 14 VDD and 14 VSS straps, 0.544 um
wide, in pairs every 10.8 um. The SoC's grid is expected on M8 and M9 above
them. The sign-off IR run assumes M8 straps every 20 um for each rail (VDD at
y = 20k um, VSS at y = 10 + 20k um from the die's lower edge) and feeds the
block at the 56 VDD and 70 VSS points where they cross the M7 pins
(``signoff/uist_tmc.power.toml``). On that grid the block's own static drop
is 0.64% at the typical corner on the workload, so the SoC's grid above may
drop 2.36% of the 3% per rail. A coarser SoC grid moves the block's own share
too, and then the IR run must be repeated with the real feed points.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - One block
     - Eight blocks
   * - Total (typical corner, workload window)
     - 21.52 mW
     - 172.2 mW
   * - SRAMs
     - 2.73 mW
     - 21.8 mW

.. list-table:: Power of both grades (``uist_tmc_eco1`` and ``uist_tmc_1229`` sign-off runs; leakage at SS from ``make leakage-report``)
   :header-rows: 1

   * - Figure
     - Release 1.1, one block
     - Release 1.1, eight
     - Grade, one block
     - Grade, eight
   * - Total (TT, workload window)
     - 21.51 mW
     - 172.1 mW
     - 23.40 mW
     - 187.2 mW
   * - SRAMs (TT)
     - 2.71 mW
     - 21.7 mW
     - 2.87 mW
     - 22.9 mW
   * - Leakage at TT
     - 1.08 mW
     - 8.6 mW
     - 1.08 mW
     - 8.7 mW
   * - Leakage at SS
     - 1.42 mW
     - 11.3 mW
     - 1.43 mW
     - 11.4 mW

Of the leakage at SS, the eight SRAMs take 1.03 mW (their typical view) in
both grades, and the standard cells 0.385 mW in release 1.1 and 0.394 mW
in the grade, of which its 204 SLVT cells draw 0.011 mW. The grade's extra
power is the faster clock on the same switching.

The workload is the bench's ``workload`` run: full-scale noise-like samples
at the shortest filter shifts, which the specification takes as the worst
legal input for the SRAM read rate, counted over its steady window after
the table load. The SRAM power per macro comes from ``make own-srampower``.
The worst active-set macro (``u_lut.u_ram_b01``) draws 1.79 mW against its
2.5 mW limit, and the worst shadow-set macro (``u_lut.u_ram_a01``) 0.16 mW
against 0.3 mW. The SRAM view is typical only, so these are estimates.

Table writes set a limit on how the adaptation may use the block. Each
``TBL_Q`` clocks the shadow macro of its bank position once, at
2 x 1.345 pJ, so a shadow macro stays within its 0.3 mW only while writes
to one position take at most about 56 per thousand cycles (0.3 mW less
0.13 mW of leakage, at 1.125 GHz). Faster adaptation must spread its writes
over the positions or pause between rows. In release 1.0 a write also
cleared the active set's records of its position, so frequent writes
raised the active macro's reads too (800 per mille, 2.55 mW, on the input of
review SR-4). Release 1.1 keeps those records: on the same input the active
macro is not clocked at all, and the shadow macro runs at 200 per mille
(0.735 mW), over its limit by the write rate alone (macro clock count on the
ECO's routed netlist, run record ECO 1). A ``SWAP``, ``TBL_Q``, ``SWAP``
group clocks the active set's macro with its write, and the model's search
keeps such schedules below 760 per mille (at most 714) on every input it
tried.

Low-power revision
~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.1 and the low-power revision (``uist_tmc_eco1`` and ``uist_tmc_lp`` sign-off runs; leakage at SS from ``make leakage-report``)
   :header-rows: 1

   * - Figure
     - Release 1.1, one block
     - Release 1.1, eight
     - Revision, one block
     - Revision, eight
   * - Total (TT, workload window)
     - 21.51 mW
     - 172.1 mW
     - 18.84 mW
     - 150.7 mW
   * - SRAMs (TT)
     - 2.71 mW
     - 21.7 mW
     - 2.71 mW
     - 21.7 mW
   * - Leakage at TT
     - 1.08 mW
     - 8.6 mW
     - 1.07 mW
     - 8.6 mW
   * - Leakage at SS
     - 1.42 mW
     - 11.3 mW
     - 1.38 mW
     - 11.1 mW

Either release fits the slot. The revision's LEF equals release 1.1's in
size, pins, supply pins and obstructions (``make lp-lef-compare``), and its
function, ports and port budgets are release 1.1's, so the SoC can place one
or the other without a change. The revision changes no SRAM enable, and its
macro clock counts and SRAM power equal release 1.1's on the workload and the
frequent-write input (``make lp-own``), so the table-write limit below holds
for it as it stands. The Liberty models differ where the new clock tree and
port registers differ. The tree to the port registers is shorter (the
minimum clock path is 129.6 ps at SS against 140.7 ps), so the revision's
minimum clock-to-output on ``out_data`` is 127.1 ps at FF against 135.9 ps,
9 ps less hold margin for the neighbour that captures it. The hold
requirement of ``out_ready`` fell from 51.9 to 5.4 ps at FF, and that of
``in_tag`` rose from 32.8 to 52.7 ps, which the CFR's side must meet. Setup
requirements moved by up to 65 ps in both directions and stay within the
budgets (``make lp-views-check``).

Compact derivative
~~~~~~~~~~~~~~~~~~

Release 1.4 adds the compact derivative ``uist_tmc_compact`` for the SoC's
smaller slot, which allows at most 13,000 um2 at 1.6:1 with west and east
short. The derivative is release 1.3's synthesized netlist, unchanged, in a
floorplan of its own with 240 spare cells for a later metal-only change.
Its function, clock, ports, port budgets and pin edges and orders are
release 1.3's. Sign-off's ``frozen`` check found 0 changes to ports and pin
order against release 1.3's routed DEF. The die is 143.856 x 89.910 um
(12,934 um2), against release 1.3's 151.200 x 94.500 um (14,288 um2). The
Uist-TMC specification derives it (Floorplan, Compact derivative). Sign-off
of its configuration gave SIGNOFF PASS with 30 checks: setup +39.7 ps at SS
and hold +11.9 ps at FF (release 1.3: +37.8 and +10.6 ps), and wire length
172,656 um (171,617 um). Its views come from ``make compact-views`` into
``build/uist_tmc_compact/views/``, and its LEF and Liberty are committed
under ``views/compact/``.

Either release fits only its own slot. Release 1.3's die (14,288 um2) does
not fit 13,000 um2. The derivative's die is smaller and its pins lie
elsewhere along its edges, so it is not a drop-in for release 1.3's slot:
the SoC's wiring to the pins would have to change.

.. list-table:: Pins of the derivative (pin centres, routed DEF; west and east from north to south, north from west to east)
   :header-rows: 1

   * - Edge
     - First port
     - Last port
     - Span
     - Pitch
   * - West, M4 (35 pins)
     - ``in_ready``, y = 63.324 um
     - ``in_data[0]``, y = 26.604 um
     - 36.720 um
     - 1.08 um
   * - East, M4 (34 pins)
     - ``out_valid``, y = 62.796 um
     - ``out_data[0]``, y = 27.132 um
     - 35.664 um
     - 1.08 um
   * - North, west of the SRAM row, M5 (3 pins)
     - ``tx_on``, x = 11.148 um
     - ``scan_en``, x = 15.468 um
     - 4.320 um
     - 2.16 um
   * - North, east of the SRAM row, M5 (48 pins)
     - ``scan_in[0]``, x = 120.540 um
     - ``scan_out[23]``, x = 138.588 um
     - 18.048 um
     - 0.384 um
   * - South, M5 (1 pin)
     - ``core_clk``, x = 71.916 um
     - the only pin
     - none
     - none

The west and east pins are centred on the middle of the edge. Because they
sit on M4 tracks, neighbours are 1.056 or 1.104 um apart. ``core_clk`` is
0.012 um west of the middle of the south edge (71.928 um).

The derivative's M7 supply pins are 13 VDD and 13 VSS straps, 0.544 um
wide, in pairs every 10.8 um. The sign-off IR run assumes the SoC's M8
straps every 20 um for each rail, as for the block: VDD at y = 20, 40, 60
and 80 um and VSS at y = 10, 30, 50 and 70 um. It feeds the block at the
52 VDD and 52 VSS points where those straps cross the M7 pins
(``signoff/uist_tmc_compact.power.toml``, ``make compact-power-sources``).
On that grid the block's own static drop is 0.85% at the typical corner on
the workload (VSS; VDD 0.75%). The SoC's grid above may therefore drop
2.15% of the 3% per rail.

Each spare cluster lies in one row, 4.374 um long. From west to east it
holds ``INVx2`` x 2, ``BUFx4f``, ``NAND2xp5`` x 2, ``TIELOx1``,
``NOR2xp33`` x 2, ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5`` and ``SDFHx1``
(all ``_ASAP7_75t_L``). The cells are named ``spare_cNN_inv0`` to
``spare_cNN_flop`` and are FIXED. The tie cell's net ``spare_cNN_lo`` ties
every gate input and the flop's ``D``, ``SI`` and ``SE`` low. The outputs
are open. The flop's clock hangs on a leaf of the ungated ``core_clk``
tree, and the flop is off the scan chains. The table gives the lower-left
corner of each cluster's west end and the leaf net on its flop's ``CLK``.
The tree builder gave 15 of the 20 spare flops eight leaf buffers of their
own (``BUFx4f``, ``clkbuf_leaf_37_core_clk`` to ``clkbuf_leaf_44_core_clk``).
The other five share a leaf with working flops (marked shared).

.. list-table:: Spare clusters (routed DEF)
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
     - Row
     - Leaf net of the flop
   * - ``spare_c00``
     - 9.990
     - 10.530
     - ``ROW_31``
     - ``clknet_leaf_36_core_clk`` (shared)
   * - ``spare_c01``
     - 30.240
     - 10.530
     - ``ROW_31``
     - ``clknet_leaf_37_core_clk``
   * - ``spare_c02``
     - 49.842
     - 10.530
     - ``ROW_31``
     - ``clknet_leaf_38_core_clk``
   * - ``spare_c03``
     - 69.768
     - 10.530
     - ``ROW_31``
     - ``clknet_leaf_40_core_clk``
   * - ``spare_c04``
     - 89.694
     - 10.530
     - ``ROW_31``
     - ``clknet_leaf_40_core_clk``
   * - ``spare_c05``
     - 109.620
     - 10.530
     - ``ROW_31``
     - ``clknet_leaf_42_core_clk``
   * - ``spare_c06``
     - 129.546
     - 10.530
     - ``ROW_31``
     - ``clknet_leaf_43_core_clk``
   * - ``spare_c07``
     - 9.990
     - 27.810
     - ``ROW_95``
     - ``clknet_leaf_35_core_clk`` (shared)
   * - ``spare_c08``
     - 30.240
     - 27.810
     - ``ROW_95``
     - ``clknet_leaf_37_core_clk``
   * - ``spare_c09``
     - 49.842
     - 27.810
     - ``ROW_95``
     - ``clknet_leaf_38_core_clk``
   * - ``spare_c10``
     - 69.768
     - 27.810
     - ``ROW_95``
     - ``clknet_leaf_39_core_clk``
   * - ``spare_c11``
     - 89.694
     - 27.810
     - ``ROW_95``
     - ``clknet_leaf_41_core_clk``
   * - ``spare_c12``
     - 109.620
     - 27.810
     - ``ROW_95``
     - ``clknet_leaf_42_core_clk``
   * - ``spare_c13``
     - 129.546
     - 27.810
     - ``ROW_95``
     - ``clknet_leaf_43_core_clk``
   * - ``spare_c14``
     - 9.990
     - 44.820
     - ``ROW_158_1``
     - ``clknet_leaf_26_core_clk`` (shared)
   * - ``spare_c15``
     - 133.650
     - 44.820
     - ``ROW_158_9``
     - ``clknet_leaf_44_core_clk``
   * - ``spare_c16``
     - 9.990
     - 61.830
     - ``ROW_221_1``
     - ``clknet_leaf_28_core_clk`` (shared)
   * - ``spare_c17``
     - 129.546
     - 61.830
     - ``ROW_221_9``
     - ``clknet_leaf_44_core_clk``
   * - ``spare_c18``
     - 9.990
     - 79.110
     - ``ROW_285_1``
     - ``clknet_leaf_29_core_clk`` (shared)
   * - ``spare_c19``
     - 129.546
     - 79.110
     - ``ROW_285_9``
     - ``clknet_leaf_44_core_clk``

.. list-table:: Release 1.3 and the compact derivative (``uist_tmc_lp`` and ``uist_tmc_compact`` sign-off runs; leakage at SS from ``make leakage-report``)
   :header-rows: 1

   * - Figure
     - Release 1.3, one block
     - Release 1.3, eight
     - Derivative, one block
     - Derivative, eight
   * - Total (TT, workload window)
     - 18.84 mW
     - 150.7 mW
     - 19.16 mW
     - 153.2 mW
   * - SRAMs (TT)
     - 2.71 mW
     - 21.7 mW
     - 2.71 mW
     - 21.7 mW
   * - Leakage at TT
     - 1.07 mW
     - 8.6 mW
     - 1.08 mW
     - 8.6 mW
   * - Leakage at SS
     - 1.38 mW
     - 11.1 mW
     - 1.39 mW
     - 11.1 mW
   * - Die area
     - 14,288 um2
     - 114,307 um2
     - 12,934 um2
     - 103,473 um2

The derivative draws 19.156 mW at TT on the workload, against release
1.3's 18.842 mW and the goal of at most 19.35 mW. Of the difference, the 20
spare flops draw 0.028 mW and their eight leaf buffers 0.031 mW. The spare
gates and tie cells draw nothing measurable. Most of the rest is in the
new layout's flops (+0.122 mW), clock tree and hold buffers
(``make compact-power-groups``). In
eight copies the derivative saves the SoC 10,834 um2 of die (9.5%) for
2.5 mW more. Its macro clock counts and SRAM power equal release 1.3's on
the workload and the frequent-write input (``make compact-own``), so the
SRAM budgets and the table-write limit stand for it.

ECO 2: swap at the next transmit slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is ECO 2 on the compact derivative (``uist_tmc_compact_eco2``).
It adds the packet ``SWAP_SLOT`` so that a new model can take effect at the
start of a transmit slot, which the packet inserter beside the CFR cannot
arrange by itself because ``tx_on`` reaches the block straight from the
timing unit. The change is made in metal only: the derivative's cells,
their places and the fill are kept, and the new logic stands on 30 of its
240 spare cells. Pins, pin order, outline, supply pins and the LEF's size
and obstructions are the derivative's, so ECO 2 drops into the
derivative's slot. ECO 2's copy of the Uist-TMC specification gives the
packet (Configuration packets, Slot swap), and its copy of the interface
the firmware's side (Slot swap).

``SWAP_SLOT`` is a packet at address 0x03 whose data is ignored. Earlier
releases treat 0x03 as an unknown address and do nothing. The packet arms a
pending swap. The sets then flip at the first sample that opens a transmit
slot, which is a sample whose ``tx_on`` level is 1 while the sample before
it had 0. That sample and every later beat use the new set. Bubbles,
packets and stalls between the two samples do not matter. ``SWAP`` works
as before and the latency stays 16 cycles.

.. list-table:: Where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - ``SWAP`` while armed
     - flips at once, as ``SWAP`` always does, and disarms
   * - ``SWAP_SLOT`` while armed
     - no change
   * - Reset while armed
     - disarms
   * - ``SWAP_SLOT`` behind a sample with ``tx_on`` 0 and directly ahead of
       one with ``tx_on`` 1
     - flips at that sample
   * - First sample after a reset
     - opens no slot, because there is no sample before it
   * - Table or scale write while armed
     - goes to the set that is shadow when the packet enters, as every
       write does

The firmware cannot see when the flip happens (review E2-1). A model-set
write sent after ``SWAP_SLOT`` lands in the new set if it enters before the
opening sample and in the old set after it, so a slot could run on parts of
two models. The firmware must therefore keep to this rule: after
``SWAP_SLOT``, send no model-set write and no ``SWAP`` until the flip has
surely happened, which is one TDD frame of the radio's pattern plus the
delay from the packet inserter to S0. Otherwise it sends ``SWAP_SLOT`` only
inside a receive gap, at least that delay before ``tx_on`` rises. The usual
sequence is to load the shadow set, send ``SWAP_SLOT`` and wait one frame
before the next load. Two bench cases hold the edges of the rule: a
``C1_RE`` write directly behind ``SWAP_SLOT`` goes live with the new set,
and a ``C1_IM`` write directly behind the opening sample lands in the set
that has just become shadow.

ECO 2 changes only the masks from M1 to M5 with the vias V1 to V4 between
them. Sign-off's ``frozen`` check found 0 changes on M6, M7, V5 and V6, in
the base layers, clock tree, pins and outline, with 0 cells added, removed,
moved or resized and 54 nets rerouted (30 of them new). The run record
"ECO 2: metal-only change on the compact derivative" lists the spares and
the nets. Sign-off of ECO 2 reads setup +39.7 ps at SS and hold +11.9 ps at
FF, as the derivative, and 19.160 mW at TT on the workload against the
derivative's 19.156 mW. Its views come from
``make eco2-views`` into ``build/uist_tmc_compact_eco2/views/``, and its LEF
and Liberty are committed under ``views/compact_eco2/``. The LEF lists the
same pins, size and obstructions as the derivative's, with the supply pins
written first.

The new logic uses four clusters next to the input stage: ``spare_c00``,
``spare_c07``, ``spare_c08`` and ``spare_c14``. The two new registers stand
on ``spare_c07_flop`` (the armed flag) and ``spare_c00_flop`` (the
``tx_on`` level of the last sample). Each joined the scan chain whose
neighbouring flops lie nearest, so chains 2 and 3 now hold 175 flops. The
spares left for a later change are below. The 16 clusters that ECO 2 does
not touch are whole.

.. list-table:: Spare cells after ECO 2 (``make eco2-spares``)
   :header-rows: 1

   * - Master
     - Used by ECO 2
     - Left
   * - ``INVx2``
     - 7
     - 33
   * - ``BUFx4f``
     - 0
     - 20
   * - ``NAND2xp5``
     - 7
     - 33
   * - ``NOR2xp33``
     - 8
     - 32
   * - ``AOI22xp5``
     - 4
     - 16
   * - ``OAI22xp5``
     - 0
     - 20
   * - ``XOR2xp5``
     - 2
     - 18
   * - ``SDFHx1``
     - 2
     - 18
   * - ``TIELOx1``
     - 0
     - 20

Parity derivative
~~~~~~~~~~~~~~~~~

Release 1.6 adds the parity derivative ``uist_tmc_parity`` for a radio
product that needs its gain tables protected against soft errors. A flipped
bit in an active table word puts a wrong gain on every sample that reads
it, and in this chain that gain drives the power amplifier. The derivative
is release 1.5's function with an even-parity bit on each 16-bit half of
every table word, stored on eight ``fakeram7_256x34`` macros, and one new
output that reports a failed check. It is a new netlist and a new layout
in the compact derivative's slot, not an ECO. The outline and the pin of
every port of releases 1.4 and 1.5 stay where they were, so the derivative
drops into the compact slot, and the SoC only adds the wire to
``table_error``. With no parity error every output equals release 1.5's,
bit for bit, and the latency stays 16 cycles. The derivative's copy of the
Uist-TMC specification gives the function (Memories, Table parity) and the
floorplan (Floorplan, Parity derivative), and its copy of the interface the
outcomes where the flag meets a swap, a write or a reset (Table error,
Requests that meet). Its views come from ``make parity-views`` into
``build/uist_tmc_parity/views/``, and its LEF and Liberty are committed
under ``views/parity/``.

.. list-table:: New port and packet
   :header-rows: 1
   :widths: 16 28 28 28

   * - Name
     - Kind
     - Timing
     - Use
   * - ``table_error``
     - output on the north edge, in its east part, west of the scan ports
     - register output, 444.5 ps in func (half the period, as the other
       north ports) and 4 ns in shift
     - set by the first sample that uses a word failing its check, and held
       until ``TBL_ERR_CLR`` or a reset
   * - ``TBL_ERR_CLR``
     - packet at address 0x23, data ignored
     - acts as the packet leaves S9, in stream order
     - clears ``table_error``. Earlier releases treat 0x23 as an unknown
       address and do nothing.

Each sample with ``LUT_EN`` set checks the four words that it uses, and a
sample that uses a bad word gets unity gain, as with ``LUT_EN`` at 0, while
its polynomial is applied as usual. ``table_error`` rises 6 advancing cycles
before the first such sample reaches ``out_data``. The clear acts in
stream order: flagged samples ahead of the packet set the flag before it
is cleared, and those behind it set it again.

Every pin of release 1.4 stays at its place and on its layer, which the
plan check compares with release 1.4's routed DEF, so the pin table of the
compact derivative above holds for the derivative as it stands.
``table_error`` is the only new pin:

.. list-table:: New pin of the parity derivative (pin centre, routed DEF)
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - Edge, layer
     - Place
   * - ``table_error``
     - north, M5
     - x = 120.204 um, between the SRAM row's east halo (ends at
       119.809 um) and ``scan_in[0]`` (120.540 um)

The die, the M7 supply pins and the grid are release 1.4's, so the feed
points of the compact derivative above (``signoff/uist_tmc_compact.power.toml``)
serve the parity derivative too, and its sign-off read 0.88% of drop on the
worst rail with them (release 1.7; 0.84% on release 1.6's layout). The SRAM row is 5.32 um wider than release 1.4's and
grows west from release 1.4's east end. The rows stop 4 rows below it
instead of 8.

Power of release 1.7 (sign-off run of the layout of ``a5cfa5d``; leakage at SS from
``make parity-leakage``):

.. list-table::
   :header-rows: 1

   * - Figure
     - One block
     - Eight blocks
   * - Total (TT, workload window)
     - 19.27 mW
     - 154.2 mW
   * - SRAMs (TT)
     - 2.71 mW
     - 21.7 mW
   * - Leakage at TT
     - 1.07 mW
     - 8.6 mW
   * - Leakage at SS
     - 1.39 mW
     - 11.1 mW

Release 1.6's layout drew 19.43 mW (155.4 mW for eight). The recovery gives
back setup that no limit asked for: 2,010 cells change size, 336 of them
flops (321 smaller, 15 larger), and the block's timing views change with it
(``views/parity/``).
The pins and the LEF are unchanged.

Repair after a table error
^^^^^^^^^^^^^^^^^^^^^^^^^^

The block does not say which word failed, and the tables cannot be read
back, so the firmware repairs a whole set. With the model M active and
``table_error`` set, it:

#. loads M into the shadow set in full, its coefficients and scales as
   well as its table (``TBL_PTR``, then ``TBL_I`` and ``TBL_Q`` for each of
   the 1,024 words, 2,049 packets or about 1.82 us at one packet a cycle),
   because the ``SWAP`` flips all of them,
#. sends ``SWAP``, so that the samples behind it use the fresh copy,
#. sends ``TBL_ERR_CLR``,
#. loads M into the new shadow set in full, which rewrites the bad word
   with fresh parity bits.

Until the ``SWAP`` the samples that use the bad word get unity gain. The
flagged samples ahead of the ``SWAP`` set the flag before the clear, so a
``table_error`` that rises after the clear means that the fresh set has a
bad word too, and the sequence is run again.

The repair must keep ECO 2's rule. While a ``SWAP_SLOT`` may be pending,
that is, less than one TDD frame plus the delay from the packet inserter to
S0 after it was sent, the loads and the ``SWAP`` of a repair could land on
both sides of the flip (review PD-2). For example, with model M1 active in
set A, model M2 loaded into set B and ``SWAP_SLOT`` armed, a bad word of A
is flagged. A repair started at once would load M1 into B, and if the slot
opened halfway through the load, B would go live with M1's first words and
M2's others, while the rest of the load landed in A. The repair's ``SWAP``
would then make A active again, with the bad word still in it unless the
load had rewritten it after the flip, and M2 would be lost. The firmware
therefore waits out the rule's bound first and then repairs the model that
is active after the flip, here M2: M2 into A, ``SWAP``, ``TBL_ERR_CLR``, M2
into B. The flagged samples get unity gain meanwhile, and if the bad word
was in the set that the flip made shadow, the flags stop at the flip.

Limits of the check
^^^^^^^^^^^^^^^^^^^

* Parity finds any odd number of flipped bits in one half and misses an
  even number. For example, the unity gain word (I = 0x4000, Q = 0) with
  bits 14 and 13 of I flipped reads I = 0x2000, a gain of 0.5 (6 dB low),
  and passes unflagged.
* Only the table words are checked, in the macros and in the held word
  registers. A flip in a read-on-change record, a coefficient, a scale or
  a filter state is not found.
* A flipped bit in the shadow set is found only when a swap has made that
  set active and a sample reads the word. A flip in a stored word shows
  from the next read of that entry.
* Words that were never written hold what the SRAMs powered up with and
  can pass the check by chance. The firmware must load both sets in full
  before it sets ``LUT_EN``.
* A reset clears ``table_error`` but keeps the tables, parity bits
  included, so a bad word flags again once ``LUT_EN`` is set. A reset is
  not a repair.

Scan and the macro
^^^^^^^^^^^^^^^^^^

The ``table_error`` register is on a scan chain, so the port toggles with
the shifted data while ``scan_en`` is 1 and means nothing after a shift
until the reset that starts functional use. The SoC masks it from the
start of a shift until that reset has cleared it. With ``core_rst_n`` low
when ``scan_en`` falls in cycle ``c``, the port is 0 from cycle ``c + 3`` on
releases 1.6 and 1.7, and from cycle ``c + 1`` on release 1.7.1 with the
exit sequence given under Scan.

The ``fakeram7_256x34`` is 8.93 x 42.0 um with 79 signal pins. It has the
timing and power views of the ``fakeram7_256x32``, and the kit ships no
layout of it either, so it stays an empty cell in the GDS. The SRAM row is
wider than release 1.4's and sits in the same die (the specification
derives it). The parity check changes no SRAM enable, so the SRAM budgets
and the table-write limit of the compact derivative hold for it as they
stand.

SRAM budgets at each grade
--------------------------

The 1.2288 GHz grade is release 1.1's design at an 813.8 ps clock. A clocked
SRAM cycle costs the same 2 x 1.345 pJ at both grades, so the faster clock
raises each macro's power at the same share of clocked cycles, and the
share that the power limits allow falls with it. The SoC sees two numbers
change: the active-set macro's line and the rate of table writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (889 ps)
     - 1.2288 GHz grade (813.8 ps)
   * - A macro clocked in every cycle
     - 3.026 mW
     - 3.305 mW
   * - Active-set macro, at most
     - 760 per mille, 2.5 mW
     - 717 per mille, 2.5 mW
   * - Shadow-set macro, at most
     - 0.3 mW
     - 0.3 mW
   * - Table writes to one bank position, at most
     - 56 per mille of cycles
     - 51 per mille of cycles
   * - Workload, worst active macro (``u_ram_b01``)
     - 542 per mille, 1.769 mW
     - 542 per mille, 1.920 mW
   * - Workload, worst shadow macro (``u_ram_a01``)
     - 11 per mille, 0.162 mW
     - 11 per mille, 0.165 mW

The active line at the grade is (2.5 - 0.13) mW over 3.305 mW, 717 per
mille to the nearest. A macro at exactly 717 per mille draws 2.5003 mW, so
the 2.5 mW limit is held beside the line and decides at the edge. The write
limit is the shadow macro's 0.3 mW less its
leakage, and in writes a second it is the same at both grades, about 63
million to one position. An adaptation loop that meets release 1.1's limit
in writes a second therefore meets the grade's too.

A ``SWAP``, ``TBL_Q``, ``SWAP`` group writes the set that the samples use,
so its write clocks the active macro and empties that set's records. The
worst schedule of this kind that the model's search found, such a group
after every fourth sample, clocks the active macro on 714 per mille. At the
grade that is 2.491 mW, within the 2.5 mW limit by less than 0.4%, and it
is a search result, not a bound. Two ``TBL_Q`` packets in the group raise
the active macro to 750 per mille (2.61 mW), over the grade's limit. Both
schedules write on 143 per mille of cycles or more. At the grade the
writes of such groups therefore count against the same 51 per mille per
position. Within that cap the search's worst active macro is
571 per mille (2.02 mW). The workload and ``SWAP`` group figures are macro
clock counts on the grade's routed netlist, and the search figures come
from the reference model (run record "SRAM power at the 1.2288 GHz grade").

Clock
-----

``core_clk`` is the only clock. The mean clock arrival at the registers is
192.5 ps at SS and 113.1 ps at FF (sign-off's figure, from the clock port
with the hand-off sheet's driver). The port budgets count from that mean
arrival, and the timing models carry the tree, so the top balances its own
tree against the models' clock latency. All eight copies are the same
layout with the same latency, so the top only has to deliver the same
arrival to each ``core_clk`` port. The timing models read the clock-tree
path from ``core_clk`` to the registers as 140.6 to 177.5 ps at SS and 89.3
to 111.2 ps at FF, at an ideal clock edge (``scripts/check_views.py`` prints
these from the Liberty files).

The grade has the same clock tree, with the same arrivals and skew (18.8 ps
at SS in sign-off), and the same hold at every port register as the table
below (``make port-hold-report`` on the grade's layout). Its worst hold at FF
is +12.4 ps, as in release 1.1.

The block's repair keeps a hold margin of 6 ps for the SoC's flat timing,
which reads hold inside a block a few ps worse than the block alone. The
hold slack left at the port registers at FF, with a 0 ps minimum delay on
every port and 8 ps of hold uncertainty, is below (``make
port-hold-report``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst hold slack at FF (ps)
   * - ``in_data[*]``
     - 22.7
   * - ``in_valid``, ``in_tag``
     - 37.8, 51.6
   * - ``out_ready``
     - 61.5
   * - ``tx_on``
     - 27.9
   * - ``core_rst_n``
     - 26.2
   * - ``scan_in[*]``
     - 24.6
   * - ``out_data[*]``
     - 44.8
   * - ``out_valid``
     - 84.3
   * - ``in_ready``
     - 50.8
   * - ``scan_out[*]``
     - 43.3

Reset
-----

* ``core_rst_n`` is synchronous and must be low for at least 3 cycles of
  ``core_clk``. With ``core_rst_n`` low in cycles ``j`` to ``e``, the
  internal reset is 1 in cycles ``j + 2`` to ``e + 2``, and ``in_ready`` is 0
  from ``j + 2`` and is 1 again from ``e + 4``.
* A reset clears every sample in flight except the two that can still be
  shown in cycles ``j + 1`` and ``j + 2``, which the sink may take. It also
  clears every filter state, the n-1 tap and every configuration register,
  and makes set A active. The tables keep their contents. A table write cut by the reset is
  done if the packet had already spent an advancing cycle at S7, and
  dropped otherwise (the interface's "Requests that meet" gives the cases).
* No beat is accepted while the logic behind the port is in reset.

Scan
----

* 24 chains of 173 or 174 flops, shifted at 100 MHz with ``scan_en`` at 1.
  Use the shift-mode SDC (``uist_tmc_shift.sdc``) for the top's shift
  timing. The timing models are func-mode models, in which ``scan_en`` is
  held at 0 and has no arc.
* Every flop is an ``SDFH`` with only a QN output, so each stage inverts: a
  chain of n flops gives ``scan_out`` equal to ``scan_in`` inverted n times.
  ``make own-flush`` shifts random bits through every chain of the final
  netlist and checks length and inversion.
* The SRAMs are neither clocked nor written while ``scan_en`` is 1
  (``make own-shift-quiet``). Functional use after a shift starts with a
  reset.
* On the parity derivative from release 1.7.1 on, the reset registers
  ``rst_a`` and ``rst`` are plain flops off the chains (24 chains of 174 to
  176 flops), so they follow ``core_rst_n`` while the chains shift. The SoC
  leaves scan in this order: ``core_rst_n`` low in at least the last two
  shift cycles, ``scan_en`` low, and ``core_rst_n`` kept low for at least 3
  more cycles. The internal reset is then 1 at the first edge with
  ``scan_en`` at 0, and no SRAM is clocked before every register holds its
  reset value (``make parity-scan-exit``). Up to that edge ``in_ready``,
  ``out_valid``, ``out_data`` and ``table_error`` show the chains' data, so
  the source keeps ``in_valid`` low and the sink ignores ``out_valid`` until
  it has passed. From then on the reset holds ``in_ready``, ``out_valid``
  and ``table_error`` at 0. In a scan test ``rst`` is set through
  ``core_rst_n`` in the last two load cycles, since the chains do not
  reach the two reset registers.
* Every other configuration, and releases 1.6 and 1.7 of the parity
  derivative, keep both reset registers on the chains. Whatever the exit, a
  table write that the chains leave at S6 or S7 can then reach a table, with
  good parity, at the first two edges after ``scan_en`` falls. After any
  shift on them the firmware loads both sets in full before it sets
  ``LUT_EN``.
* The capture cycles of a scan test are functional cycles run from the
  chains' data without a reset, so on every configuration they can write
  table words. After a scan test the firmware loads both sets in full
  before it sets ``LUT_EN``.

Latency and the observation path
--------------------------------

A sample reaches ``out_data`` 16 advancing cycles after it entered the input
port register, in every configuration. The bench measures it in every run
(``latency_cycles``, spread 0 over all runs). An observation path that
compares the output with the input aligns on those 16 cycles. Each
configuration packet costs one cycle of throughput and gives no output.

What sign-off judged and what it did not
----------------------------------------

* The SRAMs are black boxes in DRC and LVS, judged at their LEF pins, because
  the platform ships no layout of them.
* DRC ran on 36 of the die's 160 windows of 10 um, drawn by the command.
* The SRAM timing view is typical only. Sign-off derates it by 10% at every
  corner, and paths through the SRAMs are estimates.
* The SRAM power limits rest on the bench's workload, which a search over
  noise and periodic patterns found to be the worst legal input; no bound on
  the read rate is proved (the specification's Memories section).
* Flat timing with eight copies at the SoC was not run here. The block's own
  hold margin of 6 ps stands for it.
* The rtl check proves most compare points and rests the rest (inside the
  gain multipliers) on 20,000 random cycles, as its note says.
