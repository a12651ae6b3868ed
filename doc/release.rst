Uist-TMC releases
=================

Release 1.7.1
-------------

Release 1.7.1 is an ECO on the routed database of release 1.7 of the parity
derivative ``uist_tmc_parity`` that removes the scan exit hazard (release
1.0, Known limitations) from it. A new last stage of the level takes the two
reset registers ``rst_a`` and ``rst`` off the scan chains as plain flops, so
they follow ``core_rst_n`` while the chains shift, and the specification's
Scan section gives the exit sequence that the SoC keeps. The function, netlist,
pins and the rest of the layout are release 1.7's. No input of the layout
stages of releases 1.0 to 1.7 changed, and the recovery stage rebuilt
release 1.7's DEF byte for byte (run record "Parity derivative: scan
exit").

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.7.1 (parity derivative)
   * - Sign-off configuration
     - ``signoff/uist_tmc_parity.toml`` with the layout folder of the
       scan-exit stage (``build/uist_tmc_parity/scan_exit``)
   * - Verdict
     - SIGNOFF PASS on the layout of commit ``a35e4ee``, recorded in
       ``runs/signoff.csv`` under ``uist_tmc_parity`` with ``--record``
       (``runs/signoff_excerpt_parity.txt``). The own checks pass on it.
   * - Exit sequence
     - ``core_rst_n`` low in at least the last two shift cycles and for the
       reset's minimum length after ``scan_en`` falls; the ports show chain
       data up to the first edge with ``scan_en`` at 0 (review SX-1)
   * - Scan exit check
     - ``make parity-scan-exit``: five shift patterns, every table word kept,
       no SRAM clock, the ports at 0 through the reset, the traffic's
       outputs as before the shift. Its self-test fails it on release 1.7's
       netlist and on an exit with one low cycle.
   * - Power, timing
     - 19.275 mW at TT on the workload; setup +42.0 ps at SS (margin reading
       +0.8 ps), hold +32.3, +18.9 and +10.8 ps at SS, TT and FF; shift
       +5.57 ns and +10.8 ps, all as release 1.7
   * - Cells, chains
     - 35,509 placed, two of them ``DFFHQNx1`` and ``DFFHQNx2`` in place of
       ``SDFHx1`` and ``SDFHx2``; 24 chains of 174 to 176 flops, 4,201 scan
       flops, flush passing; 20 spare clusters, none in use
   * - Views
     - GDS ``build/uist_tmc_parity/scan_exit/uist_tmc.gds``; LEF (unchanged)
       and Liberty at SS, TT and FF renewed under ``views/parity/``. The hold
       requirement of ``core_rst_n`` rises by 4.3 ps at FF and 13.3 ps at SS
       and its setup requirement falls by 5.5 and 16.3 ps; the other pins
       move by tenths of a ps.

Release 1.7's DEF and netlist stay the recovery stage's output in
``build/uist_tmc_parity/recover/``, built by the same ``make signoff``,
which runs the check's self-test on that netlist.

Release 1.7.1 is commit ``84ae787``. A clean clone of it with an empty HOME
(the locked files beside it) gave:

* ``make signoff`` (130 min 5 s on 8 threads, beside CI and the release
  runs below): SIGNOFF PASS for ``uist_tmc`` (30 checks),
  ``uist_tmc_eco1``, ``uist_tmc_1229``, ``uist_tmc_lp``,
  ``uist_tmc_compact`` and ``uist_tmc_compact_eco2`` (31 checks each) and
  ``uist_tmc_parity`` (30 checks), each with ``record`` 24 of 24 equal.
  Every own check passed on all seven layouts. For the parity derivative
  that is the own checks 8 of 8 with their 9 self-tests, the macro clock
  counts equal to release 1.4's, the spare count, the scan exit check and
  its self-test, both equivalence proofs, the views, the plan check with
  its 13 damages, the recovery's self-test and the gate-level runs of the
  five parity cases (3 of 3) on the scan-exit netlist. The derivative's ECO
  stage DEF was release 1.6's and its recovery stage DEF release 1.7's,
  byte for byte. The DEF and GDS of releases 1.0 and 1.4 and of the
  scan-exit stage equalled those of the working build, and the checkout had
  no changed file afterwards.
* ``signoff run --release`` of the seven configurations, at most four side
  by side at 2 cores each: SIGNOFF PASS for ``uist_tmc`` (30 checks, 32 min
  2 s), ``uist_tmc_eco1`` (31 checks, 32 min 52 s), ``uist_tmc_1229`` (31
  checks, 32 min 2 s), ``uist_tmc_lp`` (31 checks, 31 min 8 s),
  ``uist_tmc_compact`` (31 checks, 32 min 16 s), ``uist_tmc_compact_eco2``
  (31 checks, 31 min 59 s) and ``uist_tmc_parity`` (30 checks, 31 min
  32 s).
* CI's test command (``make tools-check`` and ``make test THREADS=8``) in
  a clean clone of its own, beside the ``make signoff`` above: 36 passed in
  1,378 s. In clean clones of the later commits, which change documents
  only, on an idle machine: 36 passed in 1,248 s (``ead1aa5``) and in
  1,111 s (``fd9fcbd``). CI runs the same steps as for release 1.7 (963 s),
  and in the first of these each took about 15% longer
  (``parity-function`` 103 s against 88 s, ``parity-early`` 87 s against
  72 s).

Still open in release 1.7.1, besides the earlier releases' items:

* No fault coverage was measured. The chains neither load nor observe the
  two reset registers, so a test program sets ``rst`` through
  ``core_rst_n`` in the last two load cycles (review SX-3).
* Every level built from the parity derivative's patched copy takes its
  Scan text, so such a level must end with the scan-exit stage and its
  check, as the 1.2288 GHz grade of the parity derivative in the plan would
  (review SX-2).
* The scan exit hazard stays in releases 1.0 to 1.7 and in every other
  configuration (release 1.0, Known limitations): the tables must be
  reloaded after a scan session on them.
* CI's test command took 1,111 to 1,378 s in this release's runs, against
  928 to 963 s for release 1.7 with the same steps. Two of the three runs
  went over CI's aim of 20 minutes.

Release 1.7
-----------

Release 1.7 is a new layout of the parity derivative ``uist_tmc_parity``,
from release 1.6's netlist, function, outline, floorplan, pins and spare
clusters. Release 1.6 missed the power goal by 0.075 mW, and its run record
put the cause in closure: the repairs after the clock tree left +50.3 ps of
setup in sign-off and +24.7 ps in the margin reading, which no limit asks
for. One new stage of the level, after the ECO stage, gives that surplus
back. It sizes cells down where setup stays at least 0 in the margin
reading, repairs hold only at the ends that miss, reroutes the touched nets
incrementally and ends with a closing round for the ends that the reroute
left under 0 (review PC-1, PC-3). No other repair follows it. The clock
tree, the clock gates, the port buffers and the spares are held and counted,
and the stage fails on any change to them. The derivative draws 19.275 mW
and is signed off (run record "Parity derivative: power recovery").
Releases 1.0 to 1.5 are unchanged and still rebuild byte for byte, and
release 1.6 stays buildable from its commit ``28ef75f``.

Two new bench cases close the gaps that release 1.6 listed. ``parity_held``
flips words that a read-on-change record holds, and ``parity_swaps`` runs
review PD-1's sequence with two ``SWAP`` packets back to back. They join the
existing parity runs, so the design file keeps its 12 runs (review PC-5),
and the synthesized netlist is byte for byte release 1.6's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.7 (parity derivative)
   * - Sign-off configuration
     - ``signoff/uist_tmc_parity.toml`` as in release 1.6, with the layout
       folder of the recovery stage (``build/uist_tmc_parity/recover``);
       the power row is gone from ``signoff/pending``
   * - Verdict
     - SIGNOFF PASS on the layout of commit ``a5cfa5d``, recorded in
       ``runs/signoff.csv`` under ``uist_tmc_parity`` with ``--record``,
       since setup moved by more than the record check's 2% of the period
       (review PC-4) (``runs/signoff_excerpt_parity.txt``). The own checks
       pass on it.
   * - Power
     - 19.275 mW at TT on the workload, goal at most 19.35 mW: met
       (release 1.6: 19.425 mW; release 1.4: 19.156 mW). The flops give
       back 0.093 mW and the repair buffers 0.049 mW.
   * - Timing
     - setup +42.0 ps at SS (margin reading +0.8 ps) and hold +10.8 ps at
       FF (+6.0 ps in the stage reading); shift +5.57 ns and +10.8 ps; the
       path through the parity check +115.8 ps at SS and +26.1 ps of hold
       at FF; ``table_error`` +218.6 ps against its 444.5 ps budget
   * - Die, rows, IR, wire
     - 12,934 um2; 61.08% of the free rows at the start, 66.9% routed;
       0.88% IR drop on the worst rail; 174,630 um of wire
   * - Cells
     - 35,509 placed, of which the recovery resized 2,010, and 30,161
       synthesized; flops SDFHx1 3,735, SDFHx2 230, SDFHx3 17, SDFHx4 221
       (release 1.6: 3,479, 369, 48 and 307); repair and hold buffers 2,603
       and 1,905, as in release 1.6; 24 chains of 175 to 176 flops; 20 spare
       clusters, none in use
   * - Function
     - bench 15 of 15 items in sign-off (12 runs, three of them the five
       parity cases unstalled and under two stall seeds), coverage 100%,
       sign-off's mutants 30 of 30 and 20 of 20, the parity logic's own
       mutants 23 of 23, the five parity cases on the routed netlist
   * - Views
     - GDS ``build/uist_tmc_parity/recover/uist_tmc.gds``; LEF (unchanged)
       and Liberty at SS, TT and FF committed under ``views/parity/``; scan
       netlist, SPEF and the SDC of each mode in
       ``build/uist_tmc_parity/views/`` (``make parity-views``). The picture
       ``doc/img/layout_parity.png`` marks the spare clusters, the parity
       registers, the check's gates and the cells that the recovery resized.

The tree stage's first reading of the -138.6 ps path (``make
parity-tree-reading``, review PC-2) shows load and drive, not skew: the
launch and capture clocks are 33.5 ps apart against 41.1 ps on release
1.4, and the start register is an SDFHx1 on a 30 um net where release 1.4's
is an SDFHx4 on a 1 um net. Measures at placement or in the tree repair's
moves were read but not tried, because the recovery closed the goal.

``make signoff`` builds release 1.0, ECO 1, the grade, the revision, the
derivative, ECO 2 and the parity derivative from a clean checkout, the
parity derivative with its recovery stage, and runs sign-off and the own
checks on all seven layouts.

Release 1.7 is commit ``bfe1ecd``. A clean clone of it with an empty HOME
(the locked files beside it) gave:

* ``make signoff`` (100 min 22 s on 8 threads): SIGNOFF PASS for
  ``uist_tmc`` (30 checks), ``uist_tmc_eco1``, ``uist_tmc_1229``,
  ``uist_tmc_lp``, ``uist_tmc_compact`` and ``uist_tmc_compact_eco2`` (31
  checks each) and ``uist_tmc_parity`` (30 checks), each with ``record`` 24
  of 24 equal. Every own check passed on all seven layouts; for the parity
  derivative the own checks 8 of 8 and their 9 self-tests, the macro clock
  counts equal to release 1.4's, the spare count, both equivalence proofs,
  the views, the plan check with its 13 damages, the recovery's self-test
  and the gate-level runs of the five parity cases (3 of 3). The DEF and
  GDS of the six layouts of releases 1.0 to 1.5 were byte for byte those
  from before this release, the parity derivative's ECO stage DEF was
  release 1.6's, its recovered DEF and GDS were those of the working build,
  and the checkout had no changed file afterwards.
* ``signoff run --release`` of the seven configurations side by side, 2
  cores each: SIGNOFF PASS for ``uist_tmc_eco1`` (31 checks, 27 min 11 s),
  ``uist_tmc_1229`` (31 checks, 27 min 24 s), ``uist_tmc_lp`` (31 checks,
  26 min 6 s), ``uist_tmc_compact`` (31 checks, 27 min 49 s),
  ``uist_tmc_compact_eco2`` (31 checks, 27 min 28 s) and
  ``uist_tmc_parity`` (30 checks, 28 min 2 s). The run of ``uist_tmc``
  ended in SIGNOFF FAIL on ``routing`` alone, because the kernel's
  out-of-memory killer ended one of its router tiles (``openroad exited
  with -9``) while the seven runs shared the machine's 47 GB. Run again
  alone in the same clone, 2 cores: SIGNOFF PASS (30 checks, 22 min 39 s).
* CI's test command (``make tools-check`` and ``make test THREADS=8``) in
  a clean clone of its own, beside the ``make signoff`` above: 36 passed in
  963 s. The parity derivative's steps took ``parity-model-test`` 1 s,
  ``parity-cases-check`` 11 s, ``parity-function`` 88 s,
  ``parity-mutants`` 21 s, ``parity-place`` 41 s, ``parity-early`` 72 s,
  ``parity-plan-check-placed`` 6 s, ``parity-plan-self-test`` 47 s and
  ``parity-equiv-placed`` 21 s.

Still open in release 1.7, besides the earlier releases' items:

* The recovery keeps cells within 60 ps of the worst paths out of the pass,
  a figure found on a scratch copy of release 1.6's database, and it keeps
  every repair buffer, so some surplus is left (+42.0 ps in sign-off).
* Three edits of the parity lines survive every case: the clear's two
  stages kept through a reset, and the flag taking priority over a clear in
  the same cycle. They are judged to change no output, because a reset
  clears ``table_error`` anyway and a packet and a sample never leave S9 in
  the same cycle, but no proof was run.
* A mutant that resets ``tbl_i_par`` to 1 is still caught only by the
  released reset case.
* The scan exit hazard (release 1.0, Known limitations): the tables must be
  reloaded after a scan session.

Release 1.6
-----------

Release 1.6 adds a parity derivative, ``uist_tmc_parity``, for a radio
product that needs its gain tables protected against soft errors. It is
release 1.5's function with an even-parity bit on each 16-bit half of every
table word, on eight ``fakeram7_256x34`` macros, as a new netlist and a new
layout in the compact derivative's slot. A sample that uses a word failing
its check gets unity gain, and the new output ``table_error`` reports it
until a reset or the new packet ``TBL_ERR_CLR`` (0x23) clears it. With no
parity error every output is release 1.5's, bit for bit. The patches are in
``eco/parity/``, the sign-off configuration is
``signoff/uist_tmc_parity.toml`` with its locked limits, and releases 1.0 to
1.5 are unchanged and still rebuild byte for byte.

The check runs in S8 on the word that each position gives the beat, after
the set and held-word selects, so the held words carry their parity bits
(review PD-1) and the S9 words, which start the worst path, gain no load.
The repair sequence waits out ECO 2's rule while a ``SWAP_SLOT`` may be
pending (review PD-2). The layout keeps release 1.4's die, spare lattice and
the pin of every port, with ``table_error`` the only new pin, and its rows
stop 4 rows below the SRAM row instead of 8. It meets every target of the
hand-off sheet but the power goal: the best of six layouts draws 19.425 mW
on the workload against at most 19.35 mW, so the derivative is not signed
off (run record "Parity derivative: floorplan and layout runs").

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6 (parity derivative)
   * - Sign-off configuration
     - ``signoff/uist_tmc_parity.toml``: the derivative's locked limits
       (the compact derivative's with a budget for ``table_error``), the
       compact derivative's feed points, the patched copy's design file and
       synthesis, ``[[macro]]`` for ``fakeram7_256x34`` with the project's
       model, and ``[[rebuilt]]`` for the views below; no ``[frozen]``
       table, since the check cannot read release 1.4's DEF with the new
       macro, and the plan check holds release 1.4's pins instead
   * - Verdict
     - SIGNOFF OPEN, 28 checks passed and ``goals`` open on ``power_mw``
       alone (``signoff/pending``), on the layout of commit ``d619ee2``,
       recorded in ``runs/signoff.csv`` under ``uist_tmc_parity``
       (``runs/signoff_excerpt_parity.txt``). The own checks pass on it.
   * - Power
     - 19.425 mW at TT on the workload, goal at most 19.35 mW: missed by
       0.075 mW (release 1.4: 19.156 mW)
   * - Timing
     - setup +50.3 ps at SS and hold +11.1 ps at FF; the path through the
       parity check +163.7 ps at SS and +25.8 ps of hold at FF;
       ``table_error`` +225.4 ps against its 444.5 ps budget
   * - Die, rows, IR, wire
     - 12,934 um2 (release 1.4's outline); 61.08% of the free rows at the
       start, 67.4% routed; 0.84% IR drop on the worst rail; 175,123 um of
       wire
   * - Cells
     - 35,509 placed and 30,161 synthesized (release 1.4: 35,258 and
       29,794); 24 chains of 175 to 176 flops; 20 spare clusters, none in use
   * - Function
     - bench 15 of 15 items in sign-off (12 runs, three of them the new
       cases unstalled and under two stall seeds), coverage 100%, sign-off's
       mutants 30 of 30 and 20 of 20, the parity logic's own mutants 22 of
       22, the new cases on the routed netlist 3 of 3 with 29 bit flips each
   * - Views
     - GDS ``build/uist_tmc_parity/eco/uist_tmc.gds``; LEF and Liberty at
       SS, TT and FF committed under ``views/parity/``; scan netlist, SPEF
       and the SDC of each mode in ``build/uist_tmc_parity/views/``
       (``make parity-views``). The picture ``doc/img/layout_parity.png``
       marks the spare clusters, the parity registers and the check's gates.

``make signoff`` builds release 1.0, ECO 1, the grade, the revision, the
derivative, ECO 2 and the parity derivative from a clean checkout, and runs
sign-off and the own checks on all seven layouts.

Release 1.6 is commit ``28ef75f``. A clean clone of it with an empty HOME
(the locked files beside it) gave:

* ``make signoff`` (96 min 38 s on 8 threads): SIGNOFF PASS for
  ``uist_tmc`` (30 checks), ``uist_tmc_eco1``, ``uist_tmc_1229``,
  ``uist_tmc_lp``, ``uist_tmc_compact`` and ``uist_tmc_compact_eco2`` (31
  checks each), and SIGNOFF OPEN for ``uist_tmc_parity`` (29 checks passed,
  ``goals`` open on ``power_mw`` alone), each with ``record`` 24 of 24
  equal. Every own check passed on all seven layouts; for the derivative
  the own checks 8 of 8 and their 9 self-tests, the macro clock counts
  equal to release 1.4's, the spare count, both equivalence proofs, the
  views, the plan check with its 13 damages, and the gate-level parity cases
  (3 of 3). The DEF and GDS of the six released layouts were byte for byte
  those from before this release, the derivative's those of the working
  build, and the checkout had no changed file afterwards.
* ``signoff run --release`` of the seven configurations side by side, 2
  cores each: SIGNOFF PASS for ``uist_tmc`` (30 checks, 26 min 20 s),
  ``uist_tmc_eco1`` (31 checks, 26 min 39 s), ``uist_tmc_1229`` (31 checks,
  25 min 57 s), ``uist_tmc_lp`` (31 checks, 26 min 3 s),
  ``uist_tmc_compact`` (31 checks, 26 min 48 s) and
  ``uist_tmc_compact_eco2`` (31 checks, 27 min 35 s); SIGNOFF FAIL for
  ``uist_tmc_parity`` (29 checks passed, 26 min 51 s), whose open power goal
  the release bars do not allow.
* CI's test command (``make tools-check`` and ``make test THREADS=8``) in
  a clean clone of its own, beside the ``make signoff`` above: 36 passed in
  992 s. The derivative's steps took ``parity-model-test`` 2 s,
  ``parity-cases-check`` 11 s, ``parity-function`` 71 s,
  ``parity-mutants`` 16 s, ``parity-place`` 39 s, ``parity-early`` 70 s,
  ``parity-plan-check-placed`` 7 s, ``parity-plan-self-test`` 51 s and
  ``parity-equiv-placed`` 22 s.

Still open in release 1.6, besides the earlier releases' items:

* The power goal of the parity derivative (above). Each of the six layouts
  moved power by about as much as the miss, and the closure after the clock
  tree, not the parity logic, takes most of the difference to release 1.4.
* ``signoff run --release`` cannot pass for the derivative while the goal
  is open.
* The bench flips only words that no read-on-change record holds, the
  held-word sequence of review PD-1 has scale writes between its two
  ``SWAP`` packets, and a mutant that resets ``tbl_i_par`` to 1 is caught
  only by the released reset case.
* Parity misses an even number of flips in one half, and flips outside the
  table words, as the specification states.
* The scan exit hazard (release 1.0, Known limitations): the tables must be
  reloaded after a scan session.

Release 1.5
-----------

Release 1.5 is ECO 2 on the compact derivative, ``uist_tmc_compact_eco2``.
It adds one configuration packet, ``SWAP_SLOT`` at address 0x03, which arms
a swap of the model sets. The swap then takes place at the first sample that
opens the next transmit slot. The change is made in metal only with the
derivative's spare cells, so the derivative's cells, places and fill stay on
the mask set and only the masks from M1 to M5 change. The patches are in
``eco/eco2/``, and the sign-off configuration is
``signoff/uist_tmc_compact_eco2.toml``, with the derivative's locked limits
and feed points unchanged. Releases 1.0 to 1.4 are unchanged and still
rebuild byte for byte.

The new logic decides the opening sample while it sits in S0, from
registered fields, so no input-port path gains a gate (review E2-2). It
stands on 28 spare gates and 2 spare flops of the four clusters nearest S0,
and the two flops joined the scan chains 2 and 3, which now hold 175 flops.
The ECO stage (``make eco2-layout``) routes only the changed nets, with
every other net held as special wiring, and splices their wire into the
derivative's DEF. The firmware must keep to one rule after ``SWAP_SLOT``
(review E2-1): no model-set write and no ``SWAP`` for one TDD frame plus
the delay from the packet inserter to S0. The first mapping missed the
``out_ready`` budget in its timing model, and the second met every limit
(run record "ECO 2: metal-only change on the compact derivative").

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 (ECO 2 on the compact derivative)
   * - Sign-off configuration
     - ``signoff/uist_tmc_compact_eco2.toml``: the derivative's locked
       limits and feed points, ECO 2's design file and synthesis of the
       patched RTL, a ``[frozen]`` table on the derivative's routed DEF
       (ports, pins, pin order, outline, base layers, clock tree; layers M6,
       M7, V5 and V6) and ``[[rebuilt]]`` for the views below
   * - Verdict
     - SIGNOFF PASS, 30 checks, on the layout of commit ``8db292b``,
       recorded in ``runs/signoff.csv`` under ``uist_tmc_compact_eco2``
       (``runs/signoff_excerpt_compact_eco2.txt``). The own checks pass on
       it.
   * - ``frozen``
     - 0 cells added, removed, moved or resized; 54 nets rerouted (30 new);
       0 changes to the base layers, clock tree, ports, pins, pin order,
       outline, M6, M7, V5 and V6
   * - Masks
     - M1 to M5 and V1 to V4
   * - Spares used
     - 30 of 240 in ``spare_c00``, ``spare_c07``, ``spare_c08`` and
       ``spare_c14``: 7 INVx2, 7 NAND2xp5, 8 NOR2xp33, 4 AOI22xp5, 2
       XOR2xp5 and 2 SDFHx1. The 210 left are listed in the integration
       notes.
   * - Power
     - 19.160 mW at TT on the workload, goal at most 19.35 mW (release 1.4:
       19.156 mW)
   * - Timing
     - setup +39.7 ps at SS and hold +11.9 ps at FF, as release 1.4; worst
       path through the new logic +196.5 ps at SS in the ECO stage's
       reading
   * - IR drop, wire
     - 0.85% on the worst rail, as release 1.4; 173,264 um of wire
       (+609 um)
   * - Function
     - bench 15 of 15 items and ``gatesim`` 24 of 24 in sign-off, coverage
       100%, the new logic's mutants 15 of 15 caught (``make eco2-mutants``)
   * - Views
     - GDS ``build/uist_tmc_compact_eco2/eco2/uist_tmc.gds``; LEF and
       Liberty at SS, TT and FF committed under ``views/compact_eco2/``;
       scan netlist, SPEF and the SDC of each mode in
       ``build/uist_tmc_compact_eco2/views/`` (``make eco2-views``). The
       picture ``doc/img/layout_compact_eco2.png`` marks the used spares and
       the new nets.

``make signoff`` builds release 1.0, ECO 1, the grade, the revision, the
derivative and ECO 2 from a clean checkout, and runs sign-off and the own
checks on all six layouts.

Release 1.5 is commit ``3542f15``. A clean clone of it with an empty HOME
(the locked files beside it) gave:

* ``make signoff`` (81 min 9 s on 8 threads): SIGNOFF PASS for
  ``uist_tmc`` (30 checks), ``uist_tmc_eco1``, ``uist_tmc_1229``,
  ``uist_tmc_lp``, ``uist_tmc_compact`` and ``uist_tmc_compact_eco2`` (31
  checks each), each with ``record`` 24 of 24 equal. Every own check passed
  on all six layouts; ECO 2's macro clock counts equal to the derivative's,
  its spare count and their self-tests, ``eco2-equiv`` EQUIVALENT in both
  proofs, its views and plan checks, and its gate-level cases (3 of 3). The
  DEF and GDS of all six layouts were byte for byte those of the working
  build, the five released ones also those from before ECO 2's work, and
  the checkout had no changed file afterwards.
* ``signoff run --release`` of the six configurations side by side, 2 cores
  each: SIGNOFF PASS for ``uist_tmc`` (30 checks, 23 min 0 s),
  ``uist_tmc_eco1`` (31 checks, 22 min 49 s), ``uist_tmc_1229`` (31 checks,
  23 min 0 s), ``uist_tmc_lp`` (31 checks, 22 min 46 s),
  ``uist_tmc_compact`` (31 checks, 23 min 4 s) and ``uist_tmc_compact_eco2``
  (31 checks, 22 min 55 s).
* CI's test command (``make tools-check`` and ``make test THREADS=8``) in
  a clean clone of its own, beside the ``make signoff`` above: 27 passed in
  679 s. ECO 2's steps took ``eco2-model-test`` 2 s, ``eco2-cases-check``
  7 s, ``eco2-function`` 87 s and ``eco2-mutants`` 9 s.

Still open in release 1.5, besides the earlier releases' items:

* The bound of the firmware rule depends on the SoC's delay from the packet
  inserter to S0, which the block cannot know.
* The random stalls of the bench are the only runs that catch a mutant
  without the ``pipe_en`` hold term.
* ECO 2's design file pairs six of the released bench runs (``swap,tdd``,
  ``config,edges``, ``reset,inflight``) to stay within sign-off's 12 runs;
  ``make eco2-bench`` also runs each of them alone.
* The scan exit hazard (release 1.0, Known limitations): the tables must be
  reloaded after a scan session.

Release 1.4
-----------

Release 1.4 adds a compact derivative of release 1.3, ``uist_tmc_compact``,
for the SoC's next floorplan, which gives each compensator a slot of at most
13,000 um2 at 1.6:1 with west and east short. It is release 1.3's
synthesized netlist, unchanged, in a die of 143.856 x 89.910 um (12,934 um2,
9.5% below the 14,288 um2 of releases 1.0 to 1.3), with release 1.3's
function, clock, ports, pin edges and pin orders, and 20 clusters of spare
cells for a later metal-only change. The slot is the derivative's own
outline target; the block's outline target (53% starting utilisation of the
frozen netlist) stands for releases 1.0 to 1.3 and is unchanged there.
Releases 1.0 to 1.3 are unchanged and still rebuild byte for byte.

The derivative has a floorplan of its own (``flow/compact_plan.tcl``): 317
rows and 2,584 sites, the pin channels narrowed to 5.464 um from release
1.3's channel congestion, and the halos and mouth blockages of the block
derived again (Uist-TMC specification, Floorplan, Compact derivative). The
spare cells (``flow/spares.tcl``) go in at the floorplan, fixed and marked
do-not-touch, and the scan swap, stitch, reorder and chain checks leave
them out by name. Placement, the clock tree, the chains and the repairs are
release 1.3's. The placement and global route at the planned die were the
go or no-go step (no overflow, 63.4% of the free rows), and the first
floorplan met every limit (run record "Compact derivative: floorplan and
layout runs").

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (the compact derivative)
   * - Sign-off configuration
     - ``signoff/uist_tmc_compact.toml``: the derivative's locked limits
       (release 1.3's limits with the die at most 13,000 um2, the power goal
       and the power run), the derivative's own feed points, release 1.3's
       design file and synthesis, a ``[frozen]`` table on release 1.3's
       routed DEF and ``[[rebuilt]]`` for the views below
   * - Verdict
     - SIGNOFF PASS, 30 checks, on the layout of commit ``306943b``,
       recorded in ``runs/signoff.csv`` under ``uist_tmc_compact``
       (``runs/signoff_excerpt_compact.txt``). The own checks pass on it.
   * - ``frozen``
     - ports and pin order of release 1.3 kept
   * - Die
     - 143.856 x 89.910 um, 12,934 um2 (goal at most 13,000 um2); 59.28%
       of the free rows taken after the scan swap, 65.5% after routing.
       Eight blocks take 103,473 um2 of the SoC against 114,307 um2, which
       is 10,834 um2 less.
   * - Power
     - 19.156 mW at TT on the workload, goal at most 19.35 mW (release 1.3:
       18.842 mW); leakage at SS 1.389 mW (1.383 mW). Eight blocks draw
       153.2 mW against 150.7 mW.
   * - Timing
     - setup +39.7 ps at SS (release 1.3: +37.8 ps), hold +11.9 ps at FF
       (+10.6 ps); clock skew 18.8 ps and mean latency 201.5 ps at SS
       (23.8 and 192.3 ps)
   * - IR drop
     - 0.75% on VDD and 0.85% on VSS at 52 feed points a rail
   * - Spare cells
     - 20 clusters, 240 cells: 40 INVx2, 20 BUFx4f, 40 NAND2xp5, 40
       NOR2xp33, 20 AOI22xp5, 20 OAI22xp5, 20 XOR2xp5, 20 SDFHx1 and 20
       TIELOx1, placed and listed in the Uist-TMC integration notes
   * - SRAMs
     - macro clock counts and SRAM power equal to release 1.3's on the
       workload and the frequent-write input
   * - Views
     - GDS ``build/uist_tmc_compact/eco/uist_tmc.gds``; LEF and Liberty at
       SS, TT and FF committed under ``views/compact/``; scan netlist, SPEF
       and the SDC of each mode in ``build/uist_tmc_compact/views/``
       (``make compact-views``). The picture ``doc/img/layout_compact.png``
       marks the SRAM row and the 20 spare clusters.

``make signoff`` builds release 1.0, ECO 1, the grade, the revision and the
derivative from a clean checkout, and runs sign-off and the own checks on
all five layouts.

Release 1.4 is commit ``a84965a``. A clean clone of it with an empty HOME
(the locked files beside it) gave:

* ``make signoff`` (61 min 25 s on 8 threads): SIGNOFF PASS for
  ``uist_tmc`` (30 checks), ``uist_tmc_eco1``, ``uist_tmc_1229``,
  ``uist_tmc_lp`` and ``uist_tmc_compact`` (31 checks each), each with
  ``record`` 24 of 24 equal. Every own check passed on all five layouts (8
  of 8 each); the derivative's macro clock counts equal to release 1.3's,
  its spare count and their self-tests (6 of 6), ``compact-equiv``
  EQUIVALENT in both proofs, its plan check and self-test (12 of 12
  damages), and its stall cases (4 of 4). The DEF and GDS of all five
  layouts were byte for byte those of the working build, the four released
  ones also those from before the derivative's work, and the checkout had
  no changed file afterwards.
* ``signoff run --release`` of the five configurations side by side, 3
  cores each: SIGNOFF PASS for ``uist_tmc`` (30 checks, 16 min 24 s),
  ``uist_tmc_eco1`` (31 checks, 16 min 49 s), ``uist_tmc_1229`` (31 checks,
  16 min 58 s), ``uist_tmc_lp`` (31 checks, 16 min 34 s) and
  ``uist_tmc_compact`` (31 checks, 16 min 30 s).
* CI's test command (``make tools-check`` and ``make test THREADS=8``) in
  a clean clone of its own: 23 passed in 557 s. The longest steps were
  ``function`` (59 s), ``synth`` (24 s), ``place`` (15 s), ``early``
  (75 s), ``plan-self-test`` (29 s), ``equiv`` (21 s), ``eco1-function``
  (68 s) and ``lp-function`` (84 s), and for the derivative
  ``compact-place`` (35 s), ``compact-early`` (65 s) and
  ``compact-plan-self-test`` (40 s). Every other step took under 10 s.

An earlier clean clone of ``ef9d522``, the derivative's code before its
documents and stall-case target, gave the same five verdicts in
``make signoff`` (66 min 48 s) with the same DEF and GDS.

Still open in release 1.4, besides the earlier releases' items:

* Sign-off's ``structure`` check reads constant outputs at the block's
  ports, and the spares drive none, so their tied gates are no finding. An
  ``[[allow]]`` entry for them matched nothing and failed the check. The
  derivative's configuration therefore lists none, and
  ``make compact-spares`` holds every spare's tied inputs and open outputs
  instead.
* The spare flops hang on the ungated ``core_clk`` tree, whose registers
  lie along the west edge, so the tree builder gave 15 of them 8 leaf
  buffers of their own (0.031 mW). With the spare flops' own 0.028 mW this
  is within the 0.194 mW left under the power goal. The derivative keeps
  207 SDFHx4 flops against release 1.3's 119, and its hold buffers at SRAM
  inputs grew from 351 to 499 (run record "Compact derivative: floorplan
  and layout runs").
* Every figure comes from the first and only floorplan. Its placement was
  not repeated at other seeds.
* The scan exit hazard (release 1.0, Known limitations): the tables must be
  reloaded after a scan session.

Release 1.3
-----------

Release 1.3 adds a low-power revision of release 1.1, ``uist_tmc_lp``, for
the next tape-out. It keeps release 1.1's function, clock, pins, pin order
and outline, so that it drops into the same slot, and draws 18.842 mW at TT
on the workload against 21.507 mW. Its RTL is release 1.1's patched copy
with the revision's patches on top (``eco/lp``: 26 register clock gates and
the copy's RTL unit notes), and its bench, model and cases are release
1.1's, byte for byte. Releases 1.0, 1.1 and the grade are unchanged and
still rebuild byte for byte.

The revision is a new layout of its own netlist. Synthesis, floorplan,
power grid, scan swap, placement, routing, fill and the ECO stage are the
block's. The clock-tree stage is the revision's own (``flow/lp_cts.tcl``):
tree cells from BUFx4f to BUFx16f sized to load, and the scan chains
stitched again in clock-leaf order before hold repair. Every stage repairs
to the margin reading and prices power (``tools/pnr_lp_hooks.tcl``), so
that placement lines registers up under their clock. The first run missed
the goal at 20.230 mW and the second and third attempts reached it (run
record "Low-power revision: power recovery runs").

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (the low-power revision)
   * - Sign-off configuration
     - ``signoff/uist_tmc_lp.toml``: the revision's locked limits (the
       block's limits and the power goal, with the power run's mode,
       corner, workload and window), release 1.1's supply points, the
       revision's design file and synthesis, a ``[frozen]`` table on
       release 1.1's routed DEF and ``[[rebuilt]]`` for the views below
   * - Verdict
     - SIGNOFF PASS, 30 checks, on the layout of commit ``cfc7266``,
       recorded in ``runs/signoff.csv`` under ``uist_tmc_lp``
       (``runs/signoff_excerpt_lp.txt``). The own checks pass on it.
   * - ``frozen``
     - ports, pins, pin order and outline of release 1.1 kept
   * - Power
     - 18.842 mW at TT on the workload, goal at most 19.35 mW (release 1.1:
       21.507 mW); leakage at SS 1.383 mW (1.416 mW). Eight blocks draw
       150.7 mW against 172.1 mW.
   * - Timing
     - setup +37.8 ps at SS (release 1.1: +68.9 ps), hold +10.6 ps at FF
       (+12.4 ps); clock skew 23.8 ps and mean latency 192.3 ps at SS
       (18.8 and 192.5 ps)
   * - SRAMs
     - macro clock counts and SRAM power equal to release 1.1's on the
       workload (542 per mille, 1.769 mW on ``u_ram_b01``) and the
       frequent-write input (200 per mille shadow, usage limit)
   * - Views
     - GDS ``build/uist_tmc_lp/eco/uist_tmc.gds``; LEF and Liberty at SS,
       TT and FF committed under ``views/lp/``; scan netlist, SPEF and the
       SDC of each mode in ``build/uist_tmc_lp/views/`` (``make lp-views``).
       The LEF equals release 1.1's in size, pins and obstructions; the
       Liberty models carry the new tree's arcs. The picture
       ``doc/img/layout_lp.png`` marks the 26 new clock gates and the 895
       registers behind them.

``make signoff`` builds release 1.0, ECO 1, the grade and the revision from
a clean checkout, and runs sign-off and the own checks on all four layouts.

Release 1.3 is commit ``5f83183``. A clean clone of it with an empty HOME
(the locked files beside it) gave:

* ``make signoff`` (46 min 40 s on 8 threads): SIGNOFF PASS for
  ``uist_tmc`` (30 checks), ``uist_tmc_eco1`` (31 checks),
  ``uist_tmc_1229`` (31 checks) and ``uist_tmc_lp`` (31 checks, ``frozen``
  and ``rebuilt`` included), each with ``record`` 24 of 24 equal. Every own
  check passed on all four layouts (8 of 8 each), the macro clock counts of
  ECO 1 (3 of 3), of the grade (7 of 7) and of the revision with their
  equality to release 1.1's (6 of 6), the revision's stall cases (12 of 12)
  and their self-test (5 of 5), the equivalence proofs of ECO 1, the grade
  and the revision, the views, LEF, plan and copy checks and the reports.
  The DEF and GDS of all four layouts were byte for byte those of the
  working build, and the checkout had no changed file afterwards.
* ``signoff run --release`` of the four configurations side by side, 3
  cores each: SIGNOFF PASS for ``uist_tmc`` (30 checks, 13 min 35 s),
  ``uist_tmc_eco1`` (31 checks, 14 min 1 s), ``uist_tmc_1229`` (31 checks,
  13 min 49 s) and ``uist_tmc_lp`` (31 checks, 13 min 38 s).
* CI's test command (``make tools-check`` and ``make test THREADS=8``) on
  ``132d882``, which adds notes only: 18 passed in 336 s.

Still open in release 1.3, besides the earlier releases' table-write usage
limits:

* A stalled packet that reloads a coefficient, scale or configuration
  register writes the value it already holds, so dropping ``pipe_en`` from
  those gates cannot show at the ports. The stall cases catch it only for
  the table pointer and the records. The proof of the revision's RTL
  against release 1.1's with the gates taken as enables covers the rest.
  ``make lp-rtl-equiv`` was EQUIVALENT after 705 s with nothing else
  running (commit ``b728b97``), but ended without an answer after 1,965 s
  on a loaded machine, so ``make signoff`` does not run it (Uist-TMC
  verification plan, Low-power revision). The routed netlist is proved
  equal to the revision's RTL (``make lp-equiv``, sign-off's ``equiv``).
* Taking flops back to the single drive, the fifth of the revision's power
  measures, cost 0.26 to 0.38 mW in each form tried and is not in the flow. The revision
  still has 119 SDFHx4 and 330 SDFHx2 flops (run record "Low-power
  revision: power recovery runs").

Notes on release 1.3:

* The revision's stages repair to the margin reading (the layout tool's
  crosstalk term alone), where release 1.0's repair to the tool's full aim,
  which reads setup 64 ps below sign-off. This gives back setup that the
  releases hold. Setup at SS is +37.8 ps against +68.9 ps and hold at FF
  +10.6 ps against +12.4 ps, both within their limits.
* Each measured share of the revision comes from one layout per setting at
  a fixed placement seed. The spread of placement itself was not measured,
  so a share under about 0.1 mW may lie within it. The records and held
  words of bank position 01 still load on 554 per mille of the workload's
  cycles (0.170 mW behind their gate), and the revision's synthesis of
  ``u_index`` draws 0.197 mW more than release 1.1's.
* The revision's timing models give ``out_data`` a minimum clock-to-output
  at FF 9 ps below release 1.1's (127.1 against 135.9 ps), and ``in_tag`` a
  hold requirement 20 ps above it. The integration notes list both for the
  SoC.
* The scan exit hazard (release 1.0, Known limitations): the tables must be
  reloaded after a scan session.

Release 1.2
-----------

Release 1.2 adds a faster grade of release 1.1, ``uist_tmc_1229``, at
1.2288 GHz (813.8 ps), pin for pin the same as release 1.1 so that the SoC
can place either grade in the same slot. The grade runs release 1.1's RTL,
model, bench and cases unchanged. Its design file differs from release
1.1's in the clock period alone, so every bench run and the power window
follow the new period and give the same words, valid and ready cycle by
cycle. Releases 1.0 and 1.1 are unchanged and still rebuild byte for byte.

The grade is a derivative that changes cell masters only. The stage
``grade`` (``flow/grade_swap.tcl``) starts from release 1.1's routed
database and swaps 204 setup-critical cells from LVT to SLVT in seven
rounds, aimed at the margin reading (the layout tool's crosstalk term
alone), which went from -24.9 ps to +2.1 ps at SS. No cell is added,
removed or moved, no wire changes, the clock tree keeps its masters, and
the GDS is merged again. The second attempt, a new layout, was not needed
(run record "1.2288 GHz grade, first attempt").

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (the grade)
   * - Sign-off configuration
     - ``signoff/uist_tmc_1229.toml``: the grade's locked limits, release
       1.1's power settings, the grade's design file, release 1.1's patched
       synthesis as ``files.synth``, a ``[frozen]`` table on release 1.1's
       routed DEF and ``[[rebuilt]]`` for the views below
   * - Verdict
     - SIGNOFF PASS, 30 checks, on the layout of commit ``398b79e``,
       recorded in ``runs/signoff.csv`` under ``uist_tmc_1229``
       (``runs/signoff_excerpt_1229.txt``). The own checks pass on it.
   * - ``frozen``
     - logic, placement, clock tree, ports, pins, pin order and outline, and
       every layer from M1 to M9, unchanged; 0 cells added, 0 removed,
       204 resized (the cells swapped), 0 moved, 0 nets rerouted
   * - Timing
     - setup +21.2 ps at SS, hold +12.4 ps at FF; margin reading +2.1 ps at
       SS
   * - SLVT share
     - 0.54% (204 of 37,768 cells)
   * - Power
     - 23.404 mW at TT on the workload (release 1.1: 21.507 mW); leakage
       at SS 1.425 mW (release 1.1: 1.416 mW)
   * - SRAM at 1.2288 GHz
     - workload 542 per mille, 1.920 mW on the worst active macro;
       ``SWAP``, write, ``SWAP`` case 714 per mille, 2.491 mW; frequent-write
       input 0 per mille active, 200 shadow (0.791 mW, usage limit)
   * - Views
     - GDS ``build/uist_tmc_1229/swap/uist_tmc.gds``; LEF and Liberty at SS,
       TT and FF committed under ``views/1229/``; scan netlist, SPEF and
       the SDC of each mode in ``build/uist_tmc_1229/views/``
       (``make grade-views``). The LEF equals release 1.1's but for its
       first line and the SLVTN and SLVTP implant obstructions. The picture
       ``doc/img/layout_1229.png`` marks the 204 swapped cells.

``make signoff`` builds release 1.0, ECO 1 and the grade from a clean
checkout, and runs sign-off and the own checks on all three layouts.

Release 1.2 is commit ``6c95084``. A clean clone of it with an empty HOME
(the locked files beside it) gave:

* ``make signoff`` (42 min 14 s on 8 threads): SIGNOFF PASS for
  ``uist_tmc`` (30 checks), ``uist_tmc_eco1`` (31 checks) and
  ``uist_tmc_1229`` (31 checks, ``frozen`` and ``rebuilt`` included), each
  with ``record`` 24 of 24 equal. Every own check passed on all three
  layouts (8 of 8 each), the macro clock counts of ECO 1 (3 of 3) and of the
  grade with its margin check (7 of 7), the grade's Liberty self-test, both
  equivalence proofs of ECO 1 and of the grade, the views and plan checks
  and the reports. The DEF and GDS of all three layouts were byte for byte
  those of the working build, and the checkout had no changed file
  afterwards.
* ``signoff run --release`` of the three configurations side by side, 5
  cores each: SIGNOFF PASS for ``uist_tmc`` (30 checks, 11 min 19 s),
  ``uist_tmc_eco1`` (31 checks, 11 min 27 s) and ``uist_tmc_1229`` (31
  checks, 11 min 14 s).
* CI's test command (``make tools-check`` and ``make test THREADS=8``):
  15 passed in 355 s.

Still open in release 1.2, besides release 1.1's shadow-set write rate:
``SWAP``, ``TBL_Q``, ``SWAP`` groups with two writes between the swaps
clock the active macro on 750 per mille (2.61 mW) at 1.2288 GHz, and in
turn with one-write groups on 733 per mille (2.55 mW). Both are over the
grade's 717 per mille and 2.5 mW, and within 760 per mille and 2.5 mW at
889 ps. They write on 200 to 250 per mille of cycles, so the grade's
integration notes count every table write to one position, between swaps
too, against its 51 per mille write-rate limit. Within that limit the
search's worst is 571 per mille (2.02 mW). The item is listed in
``signoff/pending`` under a project key, and ``make grade-signoff`` reports
the 733 per mille case without holding it (run record "SRAM power at the
1.2288 GHz grade").

The grade's margin reading is +2.1 ps at SS, where sign-off reads
+21.2 ps. Sign-off grounds the couplings, so the margin reading is what
keeps room for crosstalk. The grade was signed off at 813.8 ps only (run
record "1.2288 GHz grade, first attempt").

The scan exit hazard of release 1.0's known limitations holds for this
release too: the tables must be reloaded after a scan session.

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed database of release 1.0. A ``TBL_Q``
that writes set W at a bank position now clears only the read-on-change
records of that position whose set is W. Release 1.0 cleared the records
of both sets, so on an input with a table write after every fourth sample
the active macro of the written position was read again on 800 per mille of
cycles (about 2.55 mW, over the 2.5 mW active-set limit, review SR-4). In
release 1.1 the same input clocks it on none. Nothing changes at the ports:
every bench run of release 1.0 gives the same output words, valid and ready
on release 1.1, except the power workload, whose approach to its window
had to change (review ECO-2).

The RTL, bench and case changes are the patches in ``eco/eco1/``, which
make applies to a copy in ``build/uist_tmc_eco1/source/``. Release 1.0's
sources and scripts are unchanged and still rebuild its database. The ECO
is the stage ``eco1`` (``flow/eco1.tcl``), which adds 43 cells beside the
16 record valid bits of ``u_lut`` and reroutes 99 nets, and moves,
resizes or removes no cell of release 1.0 (run record ECO 1).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Sign-off configuration
     - ``signoff/uist_tmc_eco1.toml``: the locked limits, release 1.0's
       power settings, the patched copy as design and bench, its synthesis
       as ``files.synth``, a ``[frozen]`` table on release 1.0's routed
       database and ``[[rebuilt]]`` for the views below
   * - Verdict
     - SIGNOFF PASS, 30 checks, on the ECO layout of commit ``cdec793``,
       recorded in ``runs/signoff.csv`` under ``uist_tmc_eco1``
       (``runs/signoff_excerpt_eco1.txt``). The own checks pass on it.
   * - ``frozen``
     - ports, pins, pin order, outline, clock tree and placement unchanged;
       43 cells added, 0 removed, 0 resized, 0 moved, 99 nets rerouted
   * - Timing
     - setup +68.9 ps at SS, hold +12.4 ps at FF, as release 1.0
   * - Active-set macro on the frequent-write input
     - 0 per mille (release 1.0: 800 per mille, 2.551 mW), macro clock
       count on the routed netlist
   * - Power
     - 21.507 mW (release 1.0: 21.522 mW), macros 2.71 mW
   * - Views
     - GDS ``build/uist_tmc_eco1/eco1/uist_tmc.gds``; LEF and Liberty at
       SS, TT and FF committed under ``views/1.1/``; scan netlist, SPEF and
       the SDC of each mode in ``build/uist_tmc_eco1/views/``
       (``make eco1-views``). The picture ``doc/img/layout_eco1.png`` marks
       the 43 new cells beside the read-on-change records under the SRAM
       row.

``make signoff`` builds release 1.0 and then the ECO from a clean
checkout, and runs sign-off and the own checks on both layouts.

Release 1.1 is commit ``900a6bc``. A clean clone of it with an empty HOME
(the locked files beside it) gave:

* ``make signoff`` (25 min 43 s on 8 threads): SIGNOFF PASS for
  ``uist_tmc`` (30 checks, ``record`` 24 of 24 equal) and for
  ``uist_tmc_eco1`` (31 checks, ``frozen`` and ``rebuilt`` included,
  ``record`` 24 of 24 equal), and every own check, both equivalence proofs,
  the views and plan checks and the reports passed on both layouts. The DEF
  and GDS of both layouts were byte for byte those of the working build, and
  the checkout had no changed file afterwards.
* ``signoff run signoff/uist_tmc_eco1.toml --release`` (9 min 42 s):
  SIGNOFF PASS, 31 checks. ``signoff run signoff/uist_tmc.toml --release``
  (8 min 54 s, side by side): SIGNOFF PASS, 30 checks.

Still open in release 1.1: each table write clocks the shadow macro of its
position, so writes to one position above about 56 per mille of cycles pass
the 0.3 mW shadow-set limit by their energy alone (review SR-4). The
frequent-write input, with a write after every fourth sample, clocks it on
200 per mille (0.735 mW) in releases 1.0 and 1.1 alike. No design change
removes write energy. The integration notes give the write rate as a usage
limit of the adaptation, and it stays listed in ``signoff/pending`` under a
project key, which the sign-off command does not read.

Notes on release 1.1:

* With release 1.1's rule, the model's read-rate search finds at most
  571 per mille on an active macro with writes within 56 per mille of
  cycles, and 714 per mille (2.29 mW) at any write rate. The latter comes
  from ``SWAP``, table write, ``SWAP`` groups, whose write clocks the
  active set. These are search results, and no bound on the read rate is
  derived (Uist-TMC specification, Read rate).
* The ECO stage's repair branch did not run, since the ECO left no timing
  miss. On a scratch copy with the period cut to 815 ps it mended setup
  (-8.5 to +0.6 ps) with 0 DRC markers, but 6 of its 15 resized cells
  moved, which sign-off's ``frozen`` placement rejects (run record ECO 1).
* The timing reading of the layout stages (the tool's aim at sign-off)
  reads setup at SS 64 ps below sign-off on the release 1.0 layout. The ECO
  stage times without it and agrees with sign-off within 3.4 ps (run record
  "Timing reading of the ECO stage"). Release 1.0's stages are unchanged.
* ``make eco1-equiv`` and ``make grade-equiv`` prove the routed netlists of
  the ECO and of the grade equal to the patched RTL with the same two
  proofs as ``make test`` (release 1.0, What was not checked).

The scan exit hazard of release 1.0's known limitations holds for this
release too: the tables must be reloaded after a scan session.

Release 1.0
-----------

The block is one flat module, ``uist_tmc``, whose eight SRAMs stand in one
row against the north edge as four A/B pairs. The data flows from the west
edge (input) to the east edge (output), as the picture
``doc/img/layout.png`` shows. The outline is frozen at 151.200 x 94.500 um
(1.600:1, 14,288 um2), which is 53.09% starting utilisation of the netlist
of the RTL freeze (commit ``763d23b``), and holds for releases 1.0 to 1.3.
``make signoff`` still rebuilds release 1.0's database and signs it off
before the ECO.

Release 1.0 of ``uist_tmc`` is commit ``5b71c0c``. Its layout is the one
recorded at commit ``97902db`` (``runs/signoff.csv``,
``runs/signoff_excerpt.txt``): the commits between changed no input of the
layout. The release rests on two runs in a clean clone of ``5b71c0c`` with
an empty HOME, which rebuilt the same DEF and GDS byte for byte:

* ``make signoff`` (653 s on 8 threads): SIGNOFF PASS, 30 checks passed and
  no sign-off item pending, with the ``record`` check comparing 24 figures
  against ``runs/signoff.csv`` (all equal). The own checks, the views check,
  the plan check and the stall-enable and port-hold reports passed.
* ``signoff run signoff/uist_tmc.toml --release`` (432 s): SIGNOFF PASS, 30
  checks passed, nothing open.

The same two runs on a clean clone of ``97902db`` gave the same figures
(``runs/closure.rst``). The one open item of the project's own (SRAM power
with frequent table writes, below) stands in ``signoff/pending`` under a key
that the sign-off command does not read.

Views
~~~~~

``make signoff`` writes every view from the ECO stage's database, which is
the layout that sign-off judges.

.. list-table::
   :header-rows: 1

   * - View
     - Where make puts it
   * - GDS (merged by KLayout)
     - ``build/uist_tmc/eco/uist_tmc.gds``
   * - LEF abstract
     - ``build/uist_tmc/views/uist_tmc.lef``, committed as ``views/uist_tmc.lef``
   * - Liberty at SS, TT and FF
     - ``build/uist_tmc/views/uist_tmc_{ss,tt,ff}.lib``, committed under ``views/``
   * - Scan netlist
     - ``build/uist_tmc/views/uist_tmc.v``
   * - SPEF at SS, TT and FF
     - ``build/uist_tmc/views/uist_tmc_{ss,tt,ff}.spef``
   * - SDC of each mode
     - ``build/uist_tmc/views/uist_tmc_func.sdc``, ``uist_tmc_shift.sdc``

The committed LEF and Liberty are held equal to the rebuilt ones by the
sign-off run's ``rebuilt`` check. The measured latency is 16 cycles. The
Uist-TMC integration notes tell the SoC team how to place and time the eight
copies.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - Setup at SS, func (5% OCV, 27 ps uncertainty)
     - at least 0
     - +68.9 ps
   * - Hold at SS, TT and FF (8 ps uncertainty)
     - at least 0
     - +32.1, +19.5 and +12.4 ps
   * - Scan shift at 100 MHz
     - at least 0
     - +5.58 ns setup, +12.4 ps hold
   * - Clock-pin slew at TT
     - at most 60 ps
     - 39.1 ps
   * - Port budgets, port-register skew
     - the specification's
     - pass, 8.7 ps
   * - Latency
     - at most 20 cycles, fixed
     - 16 in every bench run
   * - Throughput
     - one sample a cycle
     - 1000 per mille
   * - Outline
     - 1.6:1, 53% starting utilisation
     - 151.200 x 94.500 um, 53.09%
   * - Signal layers
     - M1 to M7
     - pass
   * - SLVT share
     - at most 25% of cells
     - 0.00%
   * - Static IR drop
     - at most 3% per rail
     - 0.64%
   * - SRAM power, active set and shadow set
     - 2.5 mW and 0.3 mW each
     - 1.79 and 0.16 mW worst on the workload (see the limitations)
   * - Scan chains
     - 24, at most 400 flops
     - 24 of 173 to 174 flops

``HORNER_STAGES`` is at its largest accepted value (2, fifth order), and the
block places 37,725 cells, below the estimate of about 50,000. The design is
neither padded nor cut, and the locked ``cells`` limit is unchanged.

Measured asks
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ask
     - Run
     - Result
   * - A randomly stalled run gives output bit-identical to an unstalled run,
       at the stated latency
     - bench ``stalls`` with seeds 1 and 2 (random stalls, input gaps and a
       sink that waits for ``out_valid``), against the model's expected data,
       which the unstalled ``workload`` run also matches
     - pass, 16 cycles in every run
   * - A set swap under traffic changes the gain on the stated beat, and no
       sample mixes the two sets
     - bench ``swap``
     - pass

Both benches ran in sign-off's ``bench`` check on the RTL and in its
``gatesim`` check on the synthesized and final netlists.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The SRAMs are black boxes in DRC and LVS at their LEF pins, since the
  platform ships no layout of ``fakeram7_256x32``. DRC ran on 36 of the
  die's 160 windows.
* The SRAM timing and power views are typical only (10% derate), so paths
  through the SRAMs and the SRAM power are estimates.
* Flat timing across a hierarchy does not apply, because the block has one
  level. Flat timing of eight copies at the SoC was not run. The block
  keeps a 6 ps hold margin for it, and the integration notes give the hold
  slack left at every port register at FF.
* signoff's ``rtl`` check rests 1,233 of 12,896 compare points (inside
  ``u_gain``'s multipliers) on 20,000 random cycles rather than a proof.
* ``make test`` proves the placed, scan-stitched netlist equal to the RTL
  in mode func with two chained proofs of the equivalence checker, RTL to
  the synthesized netlist and that to the placed one, in about 20 s on 4
  threads. The claim rests on transitivity, and ``scan_out`` is left to the
  chain and flush checks (Tools, Equivalence). The routed netlist is
  compared by signoff's ``equiv`` and ``rtl`` checks in ``make signoff``.
* ``HORNER_STAGES = 1`` is checked by unit simulation only. The bench
  cases are generated for the built value 2.

Known limitations
~~~~~~~~~~~~~~~~~

* SRAM power with frequent table writes (review SR-4). A table write to one
  bank position after every fourth sample clocks the active macro on 800 per
  mille of cycles (about 2.55 mW) and the shadow macro on 200 per mille
  (about 0.74 mW), above both limits. The figure comes from the model's
  search; no bound on the read rate is derived. With table writes within the
  56 per mille of cycles that the shadow-set limit allows, the search's worst
  active macro is 579 per mille (about 1.88 mW). It is listed in
  ``signoff/pending`` under a project key, which the sign-off command does
  not read.
* The SRAM power limits are met on the bench's workload, which the search
  over noise and periodic patterns found to be the worst legal input
  without frequent writes (559 per mille on the busiest position in
  release 1.0, 554 in release 1.1's workload, against the new search's 571
  at the same write cap). That is a search, not a proof.
* Scan exit hazard. The reset registers ``rst_a`` and ``rst`` are on the
  scan chains, so at the end of a shift they hold chain data, and
  ``core_rst_n`` reaches the internal reset only two edges after
  ``scan_en`` falls. A shift can leave a ``TBL_Q`` packet at S7 (and one at
  S6) with a table pointer and an I half, and the first one or two edges
  after ``scan_en`` falls then write that word, with good parity, whatever
  ``core_rst_n`` does. After a scan session on this release, and on every
  later one up to 1.7, the firmware loads both sets in full before it sets
  ``LUT_EN``. Release 1.7.1 of the parity derivative takes the reset
  registers off the chains. ``make parity-scan-exit-self-test`` shows the
  write on release 1.7's netlist. The other levels share the reset pipeline
  and the SRAM enable terms, and the check was not run on them.
* One mutant survives (``rtl/uist_tmc.sv:178``, the set bit at S1
  inverted). It inverts the set at every later stage alike, so it only
  renames the sets A and B, and no port sequence can show it. It lies
  within the mutant bars.
