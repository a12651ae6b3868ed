ECO 1: a table write clears only the written set's records
============================================================

Release 1.0 cleared all four read-on-change records of a bank position on a
``TBL_Q`` to that position, of both sets, although the write clocks only
the shadow macro. On the input of review SR-4 (a ``TBL_Q`` to one position
after every fourth sample, orbit ``L0,L2,L0,L3``) every sample after a
write then missed and read the active macro again, so the active macro was
clocked on 800 per mille of cycles (2.55 mW against the specification's
2.5 mW). ECO 1 clears, on a write to set W at position p, only the records
of p whose set is W. The RTL, model, bench and case changes are the patches
in ``eco/eco1/``; the layout change is the stage ``eco1`` on the routed
release 1.0 database (``make eco1``), and the ECO has its own sign-off
configuration, ``signoff/uist_tmc_eco1.toml``. Figures below come from the
ECO layout of commit ``cdec793`` unless a line names another run.

The gate-level change
---------------------

Release 1.0 has no spare cells, so this is a functional ECO with new
base-layer cells. In the routed netlist each valid bit is
``rst ? 0 : write ? 0 : miss ? shifted : held``, with ``write`` the
position's TBL_Q strobe. The new rule is the same logic with ``write``
replaced by ``write & (record set != s7_set)``, because a write and a miss
never meet in one cycle (a beat is a packet or a sample). The same holds
for the RTL form of the patch, so the edited netlist is equal to the new
RTL as logic, not only on reachable states.

``scripts/eco1_edits.py`` finds the strobe of each position by query (the
AND that decodes ``tbl_ptr[9:8]`` and reaches every valid bit of the
position, ``u_lut._0960_``, ``_0941_``, ``_0924_`` and ``_0863_``), follows
it through its buffers and inverters, and for each of the 16 valid bits
puts a new clear strobe into every path from the strobe to the D pin. A
gate on such a path that also serves another register is copied for the
record, so nothing else changes. The stage ``flow/eco1.tcl`` then frees the
filler sites within 2 um and one row of each valid bit, places the new
cells there with every start cell locked, destroys the wires of the touched
nets, routes them incrementally and refills the gaps.

.. list-table:: Change, from the stage's log and sign-off's ``frozen`` check
   :header-rows: 1

   * - Item
     - Figure
   * - New cells
     - 43: 16 set compares (XOR2x1), 20 clear strobes (AND2x2, or NAND2x1
       where the path took the inverted strobe), 7 copied gates
   * - Pins of release 1.0 cells moved to new nets
     - 29
   * - ``frozen``: cells added, removed, resized, moved
     - 43, 0, 0, 0
   * - ``frozen``: nets rerouted
     - 99 (91 touched by the edits, the rest moved by the router)
   * - Fillers taken out and put back (not counted by ``frozen``)
     - 707, refilled as ``ECO1_FILLER_*``
   * - Router DRC markers, wiring faults
     - 0, 0
   * - Stage time, 8 threads
     - 15 s, and the same DEF byte for byte on a rerun

The ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree and
placement of the start database, and all six passed with no ``except``:
no start cell was replaced.

Timing
------

The stage times with the reading of the run record "Timing reading of the
ECO stage", which agrees with sign-off within 3.4 ps. It found no miss, so
its repair branch did not run.

.. list-table:: Worst slack in ps, before and after the ECO
   :header-rows: 1

   * - Reading
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Stage, release 1.0 database (``ECO1_START``)
     - +65.5
     - +32.4
     - +256.3
     - +12.5
   * - Stage, after the ECO (``ECO1_ROUTED``)
     - +65.5
     - +32.4
     - +256.3
     - +12.5
   * - Sign-off, release 1.0 (closure run)
     - +68.9
     - +32.1
     - +258.4
     - +12.4
   * - Sign-off, ECO 1
     - +68.9
     - +32.1
     - +258.4
     - +12.4

The worst path through a new cell has +230.9 ps of setup at SS and +46.9 ps
of hold at FF (``build/uist_tmc_eco1/eco1/reports/new_cells_*.rpt``).
Power moved from 21.522 to 21.507 mW and wire length from 180,842 to
181,078 um.

Equivalence
-----------

``make eco1-equiv`` runs release 1.0's two proofs on the ECO: the patched
RTL against its synthesis (EQUIVALENT, 9.2 s, 528 compare points) and that
synthesis against the ECO's routed netlist (EQUIVALENT, 5.2 s, 8,868
points). The second proof was also run once against release 1.0's
synthesis, and gave NOT-EQUIVALENT in 14.6 s (first difference at the clock
pin of ``u_lut.u_ram_a00``), as it must. Sign-off's ``equiv`` and ``rtl``
checks passed on the ECO's configuration.

Macro clock rates
-----------------

``scripts/own/macro_clocks.py`` counts the rising edges at the clock pin of
every ``u_lut`` macro in a gate-level simulation of a routed netlist, in
the window that the bench marks, and holds each active macro to
760 per mille and 2.5 mW (2 x 1.345 pJ a clocked cycle plus 0.13 mW). The
frequent-write run's shadow figure is the write rate itself, so it is
reported and not held.

.. list-table:: Clock rates in per mille of the window's cycles, and mW
   :header-rows: 1

   * - Netlist, bench run
     - Active macro
     - Shadow macro
     - Verdict
   * - Release 1.0, ``frequent_writes`` (1,000 cycles)
     - ``u_ram_b00`` 800, 2.551 mW
     - ``u_ram_a00`` 200, 0.735 mW
     - fails (``make own-macro-clocks-self-test``)
   * - ECO 1, ``frequent_writes``
     - ``u_ram_b00`` 0, 0.130 mW
     - ``u_ram_a00`` 200, 0.735 mW, reported
     - passes
   * - Release 1.0, its own workload (3,000 cycles)
     - ``u_ram_b01`` 547, 1.784 mW
     - ``u_ram_a01`` 11, 0.163 mW
     - passes
   * - ECO 1, the ECO's workload
     - ``u_ram_b01`` 542, 1.769 mW
     - ``u_ram_a01`` 11, 0.162 mW
     - passes

Sign-off's power run on the ECO's workload gives 1.777 mW for
``u_ram_b01`` and 0.161 mW for ``u_ram_a01`` (``make own-srampower``).

Power workload
--------------

Release 1.0's workload cleared set B's records at position 01 with a write
to set A just before the window, and its 32 writes in the window cleared
them again. Under the new rule those writes clear nothing of set B, so the
ECO's copy of the workload reaches its window by ``SWAP``, a ``TBL_Q`` that
rewrites the stored word of set B at the entry in use, and ``SWAP``, with no
sample between. This one run is no longer cycle-identical to release 1.0's:
its stimulus differs in the packets before the window, and its expected
data were written by the patched model. Its window reads position 01 on
554 per mille (model) and clocks ``u_ram_b01`` on 542 (measured). The
model's read-rate search, run again with the new rule, ranks all records
invalid as the worst state at a window's start and finds at most
571 per mille for the active macro with writes within 56 per mille of
cycles, so the workload stays 29 per mille below the search's worst at the
same write cap.

.. list-table:: The read-rate search with the new rule (``--jobs 4``)
   :header-rows: 1

   * - Command option
     - Worst active macro
     - Input
   * - ``--short``
     - 714 per mille, 2.29 mW
     - ``L0,L2,L0,L3`` with ``SWAP``, ``TBL_Q``, ``SWAP`` after every period
   * - ``--max-write-permille 56``
     - 571, 1.86 mW (writes on 48 per mille)
     - ``L7x3,L0x6`` with ``SWAP``, ``TBL_Q``, ``SWAP`` every 18 samples
   * - ``--max-write-permille 100``
     - 583, 1.89 mW (83)
     - the same, every 9 samples
   * - ``--max-write-permille 200`` and ``250``
     - 714, 2.29 mW (143)
     - ``L0,L2,L0,L3``, every 4 samples

Writes alone to the shadow set now force no read of the active set. A
write between two ``SWAP`` packets clocks the set that is active around it,
so only the active-set limit holds such a schedule, and every schedule
searched stays within it. These are search results, not a bound.

Release runs
------------

A clean clone of commit ``900a6bc`` with an empty HOME ran ``make signoff``
in 25 min 43 s on 8 threads: SIGNOFF PASS for ``uist_tmc`` (30 checks) and
``uist_tmc_eco1`` (31 checks), each ``record`` check 24 of 24 equal, every
own check, proof and report passing, and the DEF and GDS of the ECO equal
byte for byte to the working build. ``signoff run --release`` then passed
for both configurations (9 min 42 s for the ECO, 8 min 54 s for release 1.0,
side by side).

Not checked, and open
---------------------

* The shadow macro of the written position is still clocked on every
  write: 200 per mille (0.735 mW) on the frequent-write input. Above about
  56 writes per thousand cycles to one position the write energy alone
  passes the 0.3 mW shadow-set limit. This is a usage limit of the
  adaptation, stated in the integration notes, and it stays listed.
* The stage's repair branch did not run, since nothing missed. It was
  exercised once on a scratch copy, with the func SDC's period cut to
  815 ps (``SDC_FILE``): setup at SS went from -8.5 to +0.6 ps, FF hold
  from +12.5 to +11.4 ps, 15 start cells were resized, 49 nets rerouted and
  the router left no DRC marker. That run found a fault, now mended: the
  branch rerouted only nets whose pins changed, not those of resized cells.
  It also showed a limit that stays. Six of the resized cells moved by
  0.05 to 1.1 um in legalisation, and sign-off's ``frozen`` check failed on
  placement (``cells_resized=15 cells_moved=6``), so a repair on this
  stage would need a legaliser step that keeps resized cells in place, or
  ``except`` entries with reasons. The log line
  ``ECO1 repair ... moved_start_cells`` gives the count.
* The edit list rests on the structure of release 1.0's routed netlist.
  A rebuilt start database that differs would change the query's results;
  the script fails if it finds no or several strobes for a position, and
  both proofs and sign-off's ``equiv`` check judge the result.
