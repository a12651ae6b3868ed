SRAM power at the 1.2288 GHz grade
==================================

The 1.2288 GHz grade runs release 1.1's design at 813.8 ps instead of
889 ps, on a threshold swap of release 1.1's routed netlist. The SRAMs keep
their 2 x 1.345 pJ per clocked cycle and 0.13 mW of leakage, so a macro
clocked in every cycle now draws 3.305 mW instead of 3.026 mW, and the share
of clocked cycles that the 2.5 mW and 0.3 mW limits allow falls. This
record gives the limits at the grade, the macro clock counts at 813.8 ps,
a gate-level run of the read-rate search's worst ``SWAP`` and table-write
schedule, and the search with writes capped at the grade's write limit.
Figures come from runs on 2026-12-25 in ``build/own_1229/``.

Limits at 813.8 ps
------------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Release 1.1 (889 ps)
     - Grade (813.8 ps)
   * - A macro clocked in every cycle
     - 3.026 mW
     - 3.305 mW
   * - Active-set macro
     - 760 per mille (2.5 mW alone allows 783), 2.5 mW
     - 717 per mille, 2.5 mW
   * - Shadow-set macro
     - 0.3 mW
     - 0.3 mW
   * - Writes to one bank position that 0.3 mW allows
     - 56 per mille
     - 51 per mille

The active line at the grade is (2.5 - 0.13) / 3.305 = 0.7169, 717 per
mille to the nearest, as the review of the grade gives it. At exactly 717
per mille a macro draws 2.5003 mW, so the check holds 2.5 mW beside the
line, and the power decides at the edge. At 889 ps the power alone allows 783 per mille, so the line
stays at the specification's 760 there. The write limit, 0.17 mW over
3.305 mW, is 51 per mille, which is the same 63 million writes a second as
56 per mille at 1.125 GHz.

The check
---------

``scripts/own/macro_clocks.py`` now takes the active line from the period
of the design file that it runs: the power line to the nearest per mille,
but never above 760, with 2.5 mW held beside it. It prints the line and its reason after the window::

    window 1822.546 to 4264.546 ns, 3000 cycles; active set B
    active limit 717 per mille: (2.5 - 0.13) mW over 3.305 mW clocked in every cycle, rounded, with 2.5 mW held too; below the specification's 760

Power is worked out at the design file's period (813.8 ps). The bench
clocks in whole picoseconds and runs at 814 ps, which the header line
shows, and the count per cycle does not depend on it. At 889 ps the
check's figures are unchanged: the release 1.1 runs below give the same
``FIGURE`` lines and the same edge list as before, and the only new line is
the limit. Two options were added. ``--case PATH`` runs case files outside
the bench's case folder, and ``--model-figures FILE`` fails the check if
any macro's per-mille count differs from the model's figure.

The targets are in ``mk/grade_own.mk``. The netlist defaults to the grade's
routed netlist ``$(GRADE_BUILD)/swap/uist_tmc.v`` and is set by
``GRADE_OWN_NETLIST``. Work and logs go to ``build/own_1229/``.

The SWAP, table write, SWAP case
--------------------------------

The search's worst schedule with writes above 100 per mille is
``L0,L2,L0,L3`` at ``THERM_SCALE`` 4359 and ``TRAP_SCALE`` 831 with a
``SWAP``, a ``TBL_Q`` to position 00 and a ``SWAP`` after every fourth
sample. Each group writes set B, the set that the samples use, so the
write empties set B's records at position 00 and the next four samples
miss. The active macro is clocked 5 times in 7 cycles, 714 per mille.

The released bench and cases stay as they are. The bench opens the case
folder of its design file followed by the ``+test`` name, so a case in the
build folder is run by its path from that folder
(``+test=../../../../own_1229/cases/swap_write_swap``), which the check
works out from ``--case``. ``scripts/own/swap_write_cases.py`` writes the
case with the patched copy's model (``make grade-own-cases``): the same
set-up as the ``frequent_writes`` case, 2,000 samples to settle, then 240
groups with a 1,400-cycle window over groups 21 to 220. It also writes the
model's clock count of each macro in the window, which the check must
match. Two more cases come from the same generator and are used below:
``swap_two_writes`` (two ``TBL_Q`` packets in each group) and
``swap_write_mix`` (one and two in turn).

Measurements
------------

The grade's routed netlist is the swap stage's output of 2026-12-25
(``build/uist_tmc_1229/swap/uist_tmc.v``, sha256 ``9af1d518309e``, 204 SLVT
cells; its RVT cells are the 2,022 taps). The ``workload``, ``frequent_writes`` and
``swap_write_swap`` runs and the self-test were also made on release 1.1's
routed netlist at 813.8 ps, with the same counts and power to the last
digit. Seed 1, one run each.

.. list-table:: Per mille of the window's cycles and mW of the worst macros
   :header-rows: 1

   * - Bench run
     - Release 1.1 at 889 ps
     - Grade at 813.8 ps
     - Verdict at the grade
   * - ``workload`` (3,000 cycles), ``u_ram_b01`` active
     - 542, 1.769 mW
     - 542, 1.920 mW
     - passes
   * - ``workload``, ``u_ram_a01`` shadow
     - 11, 0.162 mW
     - 11, 0.165 mW
     - passes
   * - ``frequent_writes`` (1,000 cycles), ``u_ram_b00`` active
     - 0, 0.130 mW
     - 0, 0.130 mW
     - passes
   * - ``frequent_writes``, ``u_ram_a00`` shadow
     - 200, 0.735 mW
     - 200, 0.791 mW
     - reported, not held (usage limit)
   * - ``swap_write_swap`` (1,400 cycles), ``u_ram_b00`` active
     - 714, 2.291 mW
     - 714, 2.491 mW
     - passes, 0.36% below 2.5 mW
   * - ``swap_write_mix`` (900 cycles), ``u_ram_b00`` active
     - 733, 2.349 mW
     - 733, 2.554 mW
     - fails
   * - ``swap_two_writes`` (800 cycles), ``u_ram_b00`` active
     - 750, 2.399 mW
     - 750, 2.609 mW
     - fails (the self-test)

``swap_write_swap`` gives 714 per mille on the RTL as well, equal to the
model's figure, and the gate-level counts equal the model in every macro::

    u_lut.u_ram_b00    active     1000       714     2.491  717 per mille, 2.5 mW  ok
    own-macro-clocks: 8 of 8 macros equal the model's figures in build/own_1229/cases/swap_write_swap.json
    own-macro-clocks: PASS: 8 of 8 macros within their limits

The 714 per mille is a search result with about 0.4% of margin at the
grade, not a bound.

The search at 51 per mille
--------------------------

The search ran in the patched copy:

.. code-block:: sh

   cd build/uist_tmc_eco1/source && python3 model/search_read_rate.py --jobs 4 --max-write-permille 51

It took 588 s on 4 processes (16,311 patterns). Its worst active macro is
the same input as at 56 per mille, because its writes take only 48 per
mille::

    worst set A (active) macro with writes within 51 per mille: 571 per mille, 1.86 mW (within 700), writes 48 per mille:
      position 00  THERM_SCALE 40219 TRAP_SCALE  1289  periodic pattern L7x3,L0x6, a SWAP, a table write and a SWAP back every 18 samples, first write before sample 6

The search prints power at 889 ps. At 813.8 ps the figures are as below.

.. list-table::
   :header-rows: 1

   * - Schedule kind
     - Active macro (set A)
     - Set B
   * - Writes evenly spaced, every 27 samples
     - 536 per mille, 1.90 mW
     - 36 per mille, 0.25 mW (the writes)
   * - ``SWAP``, ``TBL_Q``, ``SWAP`` every 18 samples, or at gaps of 1 and 35
     - 571 per mille, 2.02 mW
     - 0 per mille, 0.13 mW
   * - Writes with a ``SWAP`` excursion to set B
     - 481 per mille, 1.72 mW
     - 74 per mille, 0.37 mW
   * - ``SWAP`` excursion without writes
     - 571 per mille, 2.02 mW
     - 143 per mille, 0.60 mW

The set B figures of the excursion rows are samples on set B between two
``SWAP`` packets, not writes, and the search prints them as above 56 per
mille, its release 1.1 line. They were over 0.3 mW at 889 ps as well
(0.35 and 0.56 mW).

Two writes between the SWAPs
----------------------------

The search puts one ``TBL_Q`` between two ``SWAP`` packets. With two, the
active macro is clocked 6 times in 8 cycles (750 per mille, writes on 250
per mille), and alternating the two groups gives 11 in 15 (733 per mille,
writes on 200 per mille). Both pass 760 at 889 ps and fail the grade's 717
per mille and 2.5 mW, so the search's 714 at its 200 and 250 per mille caps is not the
worst at those write rates. Both write far beyond 51 per mille. The
Uist-TMC integration notes (SRAM budgets at each grade) count the writes of
such groups against the 51 per mille per position at the grade, and the
item is listed as open.

Self-test
---------

``make own-macro-clocks-1229-self-test`` runs ``swap_two_writes`` on the
same netlist twice. With release 1.1's design file it must pass, and with
the grade's it must fail on an active macro, with the counts equal to the
model's::

    u_lut.u_ram_b00    active      600       750     2.609  717 per mille, 2.5 mW  over
    own-macro-clocks: FAIL: 1 of 8 macros over their limits: u_lut.u_ram_b00 750 per mille, 2.61 mW
    own-macro-clocks-1229-self-test: PASS: swap_two_writes passes at 889 ps and fails at 813.8 ps with an active macro over its limit

The new options were seen to fail once by hand: a model figure file with
``u_ram_b00`` at 715 (``FAIL: 1 of 8 macros differ from the model's
figures``) and a missing case (``FAIL: missing input``). Release 1.1's
self-test, ``make own-macro-clocks-self-test``, still fails release 1.0's
netlist at 800 per mille and 2.551 mW.

Commands
--------

.. code-block:: sh

   make own-macro-clocks-1229-workload
   make own-macro-clocks-1229-frequent-writes
   make own-macro-clocks-1229-swap-write-swap
   make own-macro-clocks-1229-swap-write-swap-rtl
   make own-macro-clocks-1229-self-test
   # the same on release 1.1's routed netlist
   make own-macro-clocks-1229-workload GRADE_OWN_NETLIST=build/uist_tmc_eco1/eco1/uist_tmc.v \
       GRADE_OWN_BUILD=build/own_1229/eco1_netlist
   # release 1.1 at 889 ps, into a separate folder
   make own-macro-clocks-eco1-workload own-macro-clocks-eco1-frequent-writes own-macro-clocks-self-test \
       MACRO_CLOCKS_BUILD=build/own_1229/regress_889

The ``swap_write_mix`` runs and the ``swap_write_swap`` run at 889 ps were
made with ``scripts/own/macro_clocks.py --case`` directly.

Not checked
-----------

* The figures above are macro clock counts and the model's energy per
  cycle. Sign-off's power run at the grade (``make own-srampower`` in
  ``make grade-signoff``) gives 1.929 mW for ``u_ram_b01`` and 0.164 mW for
  ``u_ram_a01`` on the workload, beside the count's 1.920 and 0.165 mW.
* The grade's netlist above (sha256 ``9af1d518309e``) is the one of the
  signed-off layout of commit ``398b79e``; ``make grade-signoff`` ran the
  same checks on it again with the same figures.
* One seed, and the typical energy and leakage of the SRAM model. The SRAM
  view is typical only.
* No bound on the read rate exists at either grade. The 51 per mille run is
  one search with seed 7, and the two-write groups show that its schedule
  families are not complete.
* The ``frequent_writes`` shadow macro stays over 0.3 mW by its write rate,
  as in release 1.1 (0.791 mW at the grade).
* Two of these targets started as separate make runs at the same time both
  redid the patched copy after a file under ``doc/`` had changed, and one
  of them failed (``20-model.patch does not apply``). The copy was then
  checked file by file against its state before and found unchanged, and
  the run was repeated. Run the targets in one make or one after another.
