Compact derivative: floorplan and layout runs
=============================================

The derivative ``uist_tmc_compact`` is release 1.3's synthesized netlist, unchanged, in the SoC's smaller slot
of at most 13,000 um2. Its outline is derived in the Uist-TMC specification (Floorplan, Compact derivative):
a die of 143.856 x 89.910 um (12,934 um2, 1.600:1), 317 rows and 2,584 sites, with the pin channels narrowed
from 8.056 to 5.464 um. Every other stage setting is release 1.3's (``flow/lp_cts.tcl`` and the revision's
hooks), and 20 clusters of spare cells go in at the floorplan. The first floorplan met every limit, so there
was one attempt. All runs were at 8 threads.

Go or no-go: placement and global route
---------------------------------------

``make compact-place`` (working tree of ``306943b``) stops after placement, whose report runs a global route
for the congestion figures. The table sets it beside release 1.3's placement, rebuilt by the same scripts.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Derivative
   * - Die
     - 151.200 x 94.500 um, 14,288 um2
     - 143.856 x 89.910 um, 12,934 um2
   * - Free rows (rows outside the SRAM row and its halos)
     - 8,461.0 um2
     - 7,732.1 um2
   * - Density of the free rows after the scan swap (taps and spares included)
     - 53.97%
     - 59.28%
   * - Density of the free rows after placement, worst 10 um window
     - 56.6%, not recorded
     - 63.4%, 75.7%
   * - Global-route overflow at placement
     - 0
     - 0
   * - Tightest global-route area
     - 79% of what detailed routing can fill
     - 85%, at (31.9, 84.4) um over ``u_ram_a00``
   * - Route usage under the SRAM row (lerp region), busiest layer
     - M4 20.9%
     - M4 23.3%
   * - Route usage at the channel mouths (lowest 10 um), busiest channel 01
     - M3 15.7%, M5 16.4% (8.056 um channel)
     - M3 15.1%, M5 15.7% (5.464 um channel)
   * - Setup at SS, placement estimate, ideal clock
     - +26.3 ps
     - +32.5 ps

The channels carry the SRAM pins out on M3 and M5 with room to spare in both layouts: most nets leave the
pins upward and cross the macros on M5 and M6, and the mouths stay below a sixth of their tracks. The 60%
share that the narrower channel counts on is therefore not approached. The highest figure lies over
``u_ram_a00`` at the north edge, where the control pins' nets run east over the row. The placement was read
as a go, and the rest of the layout was run on it unchanged.

.. image:: ../doc/img/placed_compact.png
   :width: 100%

Layout to GDS
-------------

``make compact-layout`` took 75 s from the placed database. The tree builder made 225 clock buffers
(release 1.3: 218), the chain reorder stepped between leaves 365 times and removed 74 dead buffers, and
the 20 spare flops were left out of both by name. The first global route overflowed on 429 tracks, and the
router's extra iteration left none. Detailed routing ended with no DRC marker, and the ECO stage found no
miss. The stage reading of the timing (the margin reading) was +5.2 ps of setup at SS and +6.1 ps of hold
at FF after routing (release 1.3: +10.7 and +6.2 ps).

Sign-off
--------

``make compact-signoff SIGNOFF_ARGS=--record`` on the layout of ``306943b`` (unchanged at ``ef9d522``):
SIGNOFF PASS, 30 checks, and every own check passes.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Derivative
   * - Setup at SS, func
     - +37.8 ps
     - +39.7 ps
   * - Hold at SS / TT / FF, func
     - +31.7 / +18.4 / +10.6 ps
     - +33.8 / +19.1 / +11.9 ps
   * - Shift at 100 MHz, setup at SS / hold at FF
     - +5.55 ns / +10.6 ps
     - +5.60 ns / +11.9 ps
   * - Clock skew / mean latency at SS (registers), clock-pin slew at TT
     - 23.8 / 192.3 / 44.9 ps
     - 18.8 / 201.5 / 39.5 ps
   * - Static IR drop, VDD / VSS
     - 0.64% / 0.62%
     - 0.75% / 0.85% (5.25 / 5.92 mV)
   * - Wire length
     - 171,617 um
     - 172,656 um
   * - Standard cells, and the share of the free rows after routing
     - 5,025.4 um2, 59.4%
     - 5,066.4 um2, 65.5%
   * - Power at TT on the workload
     - 18.842 mW
     - 19.156 mW (goal at most 19.35)

The worst setup path runs from ``u_lut.s9_w00[16]`` to ``u_interp.s10_pp0_lo[0][18]``, and the worst hold
path at FF from ``s14_sample`` to ``s15_sample`` through its scan input. The spare flops arrive at about
205 ps at SS and are left out of the skew figure, since they time no path.

Power by cell role (``make compact-power-groups``, from the two sign-off runs):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Role
     - Release 1.3 mW
     - Derivative mW
     - Release 1.3 cells
     - Derivative cells
   * - Flops
     - 6.705
     - 6.827
     - 4,170
     - 4,170
   * - Clock gates
     - 0.135
     - 0.138
     - 76
     - 76
   * - Clock-tree buffers
     - 2.218
     - 2.368
     - 218
     - 225
   * - SRAMs
     - 2.713
     - 2.713
     - 8
     - 8
   * - Hold buffers
     - 0.275
     - 0.343
     - 1,767
     - 1,817
   * - Repair buffers and inverters
     - 0.984
     - 0.975
     - 2,289
     - 2,414
   * - Port buffers
     - 0.039
     - 0.036
     - 113
     - 110
   * - Combinational logic
     - 5.775
     - 5.728
     - 26,416
     - 26,206
   * - Spare flops
     - 0
     - 0.028
     - 0
     - 20
   * - Spare gates and tie cells
     - 0
     - 0.000
     - 0
     - 220
   * - Total
     - 18.842
     - 19.156
     -
     -

The derivative draws 0.313 mW more. The flops take 0.122 mW of it, since repair kept 207 SDFHx4 flops
against 119. The tree takes 0.150 mW, of which 0.031 mW are 8 leaf buffers (``clkbuf_leaf_37`` to ``_44``,
BUFx4f) that drive 15 spare flops alone: the ungated ``core_clk`` leaves lie along the west edge, where
the ingress registers are, so the builder gave the spare flops further east leaves of their own. Hold
buffers grew by 50 cells, 148 of them more at SRAM inputs (499 cells in 91 chains against 351 in 75), and
fewer in mixed chains.

What failed
-----------

The first sign-off run of the layout failed two checks. ``record`` had no row yet, which ``--record``
wrote. ``structure`` failed an ``[[allow]]`` entry for constant outputs of ``spare_*``: the check reads
constant outputs at the block's ports, and the spares drive none, so the entry matched no finding. It was
dropped; the spare count (``make compact-spares``) holds the open outputs and tied inputs instead.

Release runs
------------

A clean clone of ``ef9d522`` with an empty HOME ran ``make signoff`` in 66 min 48 s: SIGNOFF PASS for all five
configurations with their records equal, and the same DEF and GDS as the working build. A clean clone of the
release commit ``a84965a`` ran it in 61 min 25 s with the same verdicts, DEF and GDS, and then
``signoff run --release`` of the five configurations side by side at 3 cores each, all SIGNOFF PASS in 16 min 24 s
to 16 min 58 s. CI's test command passed 23 steps in 557 s on the same commit; the derivative's five steps took
150 s of it.
