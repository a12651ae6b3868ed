diff --git a/doc/interface.rst b/doc/interface.rst
index 1287e78..59d8c80 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -60,8 +60,8 @@ register, table word or bank.
        the samples before were using.
    * - Table write to a position while samples use the same position of the
        other set
-     - The samples are unaffected. The next sample reads its word from the
-       macro again.
+     - The samples are unaffected and read nothing again, because the write
+       clears only the records of the written set at that position.
    * - ``TBL_PTR`` write, then ``TBL_Q``
      - The word goes to the new pointer.
    * - ``TBL_Q`` twice without ``TBL_I`` between
diff --git a/doc/specification.rst b/doc/specification.rst
index 475f6a2..9c66a81 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -468,9 +468,14 @@ Memories
   (review findings SR-1 and SR-3). A larger orbit needs the filter states to
   travel, and each fall moves the thermal index by at most 1/64 and the
   trapping index by at most 1/256 of its value per sample.
-* Reset clears ``valid`` in every record of every position. A table write to
-  either macro of a position clears ``valid`` in every record of that
-  position.
+* Reset clears ``valid`` in every record of every position.
+* A table write clears ``valid`` in each record of its position whose
+  ``set`` is the written set (the set opposite to the ``TBL_Q`` packet's set
+  bit), and in no other record. The other set's records keep their words:
+  their held words are registers, and the macro that ``rec0`` of the other
+  set names is not clocked by the write. For example, with set B active a
+  write to set A at position 00 leaves set B's records there valid, and the
+  next sample of set B reads nothing again.
 * A write clocks the shadow macro of the position with ``we_in = 1``. It is
   carried by the ``TBL_Q`` packet's slot, which reads no bank.
 * While ``scan_en`` is 1, every SRAM gate enable, ``we_in`` and ``ce_in`` are
@@ -492,8 +497,9 @@ Read rate
 No bound below 1000 per mille is derived for the read rate of a bank
 position. The power workload is the worst input without swaps or frequent
 table writes that the model's search has found (Uist-TMC reference model,
-Read-rate search), so the 760 per mille line of one macro rests on that
-search. The steps of the filters show why no short bound exists.
+Read-rate search), so the per-mille line of one macro (760 in release 1.1,
+717 at the 1.2288 GHz grade) rests on that search. The steps of the filters
+show why no short bound exists.
 
 * A position changes entry only where the thermal index crosses a row line
   of the position's row parity or the trapping index crosses a column line
@@ -521,44 +527,134 @@ search. The steps of the filters show why no short bound exists.
   floors of the index arithmetic, the slow filter and inputs that are not
   periodic, so it is not a bound. The search tries every orbit of period 7
   over five power levels, and none of them reads more than 2 per mille.
-* ``SWAP`` and table writes need no index travel, because the set is part of
-  each record and a write clears the records of its position. The orbit
-  ``L0,L2,L0,L3`` at ``THERM_SCALE`` 4359 and ``TRAP_SCALE`` 831 visits four
-  entries of position 00 in turn and reads nothing once the records fill.
-  With a ``SWAP`` after every fourth sample and both sets at these scales it
-  reads on every sample: 800 per mille for the position, 400 per mille and
-  about 1.34 mW for each of its two macros. With a ``TBL_Q`` to position 00
-  after every fourth sample instead, the active macro is clocked on 800 per
-  mille of cycles (about 2.55 mW) and the shadow macro on 200 per mille
-  (about 0.74 mW). Both figures come from the search's short orbits
-  (Uist-TMC reference model, Read-rate search).
-
-Every table write clocks the shadow macro of its position, and only writes
-to a position clear its records. The 0.3 mW shadow-set limit therefore bounds
-the table writes to one bank position at 56 per mille of cycles (0.13 mW of
-leakage plus 0.056 x 3.03 mW). The input with a table write every fifth cycle
-writes on 200 per mille of cycles, far beyond that bound, and breaks both the
-2.5 mW active-set limit and the 0.3 mW shadow-set limit. It is a listed miss:
-800 per mille on the active macro, from the model's search, with the power
-worked out from the energy per cycle above rather than measured. The input
-with a ``SWAP`` every fifth cycle passes 760 per mille for the position but
-not for either macro, and stays within the power limits.
-
-Within the 56 per mille bound, the worst input that the search found is
-``L7x3,L0x6`` at ``THERM_SCALE`` 40219 and ``TRAP_SCALE`` 1289 with a
-``TBL_Q`` to position 00 every 18 samples, placed before the third ``L0`` of
-every second period. Its active macro is clocked on 579 per mille of cycles
-(about 1.88 mW) and its shadow macro on 53 (about 0.29 mW), so both stay
-within their limits. With the writes held to the planned 50 per mille, the
-worst found is 574 per mille on the active macro and 43 on the shadow macro,
-from the same pattern with writes 1 and 44 samples apart in turn. These
-figures come from the runs
-``python3 model/search_read_rate.py --jobs 2 --max-write-permille 56`` and
-``--max-write-permille 50`` (Uist-TMC reference model, Read-rate search).
-They are search results, not a bound. Note that
-579 per mille is above the 556 of the power workload, which has no table
-writes, and the power check does not run this input, so its power is worked
-out from the energy per cycle and not measured.
+* ``SWAP`` needs no index travel, because the set is part of each record.
+  The orbit ``L0,L2,L0,L3`` at ``THERM_SCALE`` 4359 and ``TRAP_SCALE`` 831
+  visits four entries of position 00 in turn and reads nothing once the
+  records fill. With a ``SWAP`` after every fourth sample and both sets at
+  these scales it reads on every sample: 800 per mille for the position, 400
+  per mille and about 1.34 mW for each of its two macros (Uist-TMC reference
+  model, Read-rate search).
+* A table write clears only the records of the set that it writes, which is
+  the shadow set unless a ``SWAP`` comes between, so writes alone no longer
+  make the active set read again. With a ``TBL_Q`` to position 00 after
+  every fourth sample of the same orbit, the active macro is clocked only
+  while the records fill: 0 per mille of the 1,000-cycle window of the
+  ``frequent_writes`` case, against 800 per mille (about 2.55 mW) under
+  release 1.0's rule, in which a write cleared both sets' records. The
+  shadow macro is clocked on 200 per mille by the writes themselves (about
+  0.74 mW). These figures come from ``python3 model/gen_cases.py`` (Uist-TMC
+  reference model, Case files).
+
+Every table write clocks the shadow macro of its position, the macro of
+the set that it writes. A write alone goes to the set that the samples do
+not use, so the 0.3 mW shadow-set limit bounds such writes to one bank
+position at 56 per mille of cycles (0.13 mW of leakage plus 0.056 x 3.03
+mW). The input with a table write every fifth cycle writes on 200 per mille
+of cycles, far beyond that bound, and breaks the 0.3 mW shadow-set limit by
+its writes alone. It stays a listed miss for the shadow macro, with the
+power worked out from the energy per cycle above rather than measured. Its
+active macro takes little more than its leakage, far within the 2.5 mW
+limit. The input with a ``SWAP`` every fifth cycle passes 760 per mille for
+the position but not for either macro, and stays within the power limits.
+
+Both lines follow the clock. The 1.2288 GHz grade of the block runs the
+same design at 813.8 ps, where a macro clocked in every cycle draws
+2 x 1.345 pJ x 1.2288 GHz = 3.305 mW. The 2.5 mW limit then allows
+(2.5 - 0.13) / 3.305 = 0.7169 of the cycles, 717 per mille to the nearest.
+At exactly 717 per mille a macro draws 2.5003 mW, so the 2.5 mW limit is
+held beside the line and decides at the edge. The 0.3 mW limit allows
+writes to one position on 51 per mille of cycles. At 889 ps the power alone
+would allow 783 per mille, and the line stays at the 760 of release 1.1.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Clock
+     - Macro clocked in every cycle
+     - Active-set line
+     - Writes to one position
+   * - 889 ps (release 1.1)
+     - 3.026 mW
+     - 760 per mille
+     - 56 per mille
+   * - 813.8 ps (1.2288 GHz grade)
+     - 3.305 mW
+     - 717 per mille
+     - 51 per mille
+
+A ``SWAP`` before the write and another after it make the written set the
+one that the samples use. The write then empties that set's records and
+clocks its macro, which only the 2.5 mW active-set limit holds, not the
+shadow-set bound. The model's search looks for the input that clocks the
+active macro most often with its table writes to one position within a cap
+(Uist-TMC reference model, Read-rate search):
+
+.. list-table::
+   :header-rows: 1
+
+   * - Writes within
+     - Worst active macro
+     - At 889 ps
+     - At 813.8 ps
+     - Input
+   * - 51 per mille
+     - 571 per mille
+     - about 1.86 mW
+     - about 2.02 mW
+     - ``L7x3,L0x6`` at ``THERM_SCALE`` 40219 and ``TRAP_SCALE`` 1289, with
+       ``SWAP``, ``TBL_Q`` to position 00 and ``SWAP`` every 18 samples
+       (writes on 48 per mille)
+   * - 56 per mille
+     - 571 per mille
+     - about 1.86 mW
+     - about 2.02 mW
+     - the same
+   * - 100 per mille
+     - 583 per mille
+     - about 1.89 mW
+     - about 2.06 mW
+     - the same every 9 samples
+   * - 200 and 250 per mille
+     - 714 per mille
+     - about 2.29 mW
+     - about 2.49 mW
+     - ``L0,L2,L0,L3`` at ``THERM_SCALE`` 4359 and ``TRAP_SCALE`` 831, with
+       ``SWAP``, ``TBL_Q`` to position 00 and ``SWAP`` every 4 samples
+
+These figures come from the runs
+``python3 model/search_read_rate.py --jobs 4 --max-write-permille N`` with N
+of 51, 56, 100, 200 and 250. The short orbits of
+``python3 model/search_read_rate.py --jobs 4 --short`` also give 714 per
+mille with a ``SWAP``, a ``TBL_Q`` and a ``SWAP`` after every period of
+four samples. Writes alone to the shadow set force no read of the active
+set. With a ``TBL_Q`` every 25 samples and no ``SWAP``, ``L7x3,L0x6``
+clocks its active macro on 534 per mille, less than the 556 of the same
+pattern without writes.
+
+All of these are within the 760 per mille of the active-set limit, and 714
+is above the planned 700. At the grade, 571 and 583 per mille are within
+717, and 714 is within it by less than 0.4% of the power (2.491 mW, measured
+by the macro clock count on the routed netlist in run record "SRAM power at
+the 1.2288 GHz grade"). They are search results, not a bound. The search
+starts the records invalid, and for its worst inputs no content of the four
+records at the window's start gives more. Note that 571, 583 and 714 per
+mille are above the 556 of the power workload, which has no table writes,
+and the power check does not run these inputs, so apart from the one count
+above their power is worked out from the energy per cycle and not measured.
+The planned 50 per mille cap was not searched with this rule.
+
+The search puts one ``TBL_Q`` between two ``SWAP`` packets. Two ``TBL_Q``
+packets between them after every fourth sample of the ``L0,L2,L0,L3`` orbit
+clock the active macro on 750 per mille with writes on 250 per mille, and
+this group in turn with the single-write group on 733 per mille with writes
+on 200 per mille. Both are within 760 at 889 ps and over the grade's 717 per mille and
+2.5 mW (2.61 and 2.55 mW), so 714 is not the worst at those write rates. Both write
+far more often than the grade's 51 per mille. The figures are equal in the
+model and in the macro clock count on the RTL and on the grade's routed
+netlist (run record "SRAM power at the 1.2288 GHz grade"). At the grade,
+table writes between ``SWAP`` packets are therefore counted against the
+51 per mille write-rate limit too, and within it the search's worst is
+571 per mille (about 2.02 mW).
 
 Scan
 ----
diff --git a/doc/verification.rst b/doc/verification.rst
index dc5efbf..fd6b8d8 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -45,11 +45,11 @@ Stimulus, ``tests/cases/NAME.stim``:
   from the level on the port, it first drives ``in_valid`` 0 for 2 cycles with
   the new level, so that the ``tx_on`` port register holds it at the transfer.
 * Reset ops are placed only where no packet was sent in the 24 beats before,
-  so which in-flight beats are lost changes no later output. The one
-  exception is the ``inflight`` case, where exactly one packet is sent after
-  those 24 beats and the reset op states its stage. The model then applies
-  the packet only if it has reached the stage from which its write is done
-  (Uist-TMC interface, Requests that meet).
+  so which in-flight beats are lost changes no later output. The exceptions
+  are the ``inflight`` case and the resets of the ``write_rule`` case, where
+  exactly one packet is sent after those 24 beats and the reset op states its
+  stage. The model then applies the packet only if it has reached the stage
+  from which its write is done (Uist-TMC interface, Requests that meet).
 * The bench finds the stage of the latest packet from the ports: it counts
   the advancing cycles since the packet entered the input port register.
 
@@ -129,3 +129,14 @@ At most 12 runs, under 40 s together in Verilator. Each prints
      - ``periodic``
      - periodic power patterns that alternate bank entries, including one
        that cycles four entries of one position through all four records
+   * - ``+test=frequent_writes``
+     - ``frequent_writes``
+     - a table write to one position after every fourth sample of an orbit
+       that the records hold (review SR-4), with a steady window of 1,000
+       cycles between marks
+   * - ``+test=write_rule``
+     - ``write_rule``
+     - table writes that meet records of both sets at every position (swap,
+       write, swap, a write under the written set's ``rec0``, writes under
+       traffic, resets with a ``TBL_Q`` cut at each stage). A write that
+       cleared too few records shows a stale word.
