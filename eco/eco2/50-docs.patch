diff --git a/doc/interface.rst b/doc/interface.rst
index 59d8c80..1e37735 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -62,6 +62,35 @@ register, table word or bank.
        other set
      - The samples are unaffected and read nothing again, because the write
        clears only the records of the written set at that position.
+   * - ``SWAP_SLOT`` in a receive gap or inside a slot
+     - The sets flip at the first sample of the next slot, a sample with
+       ``tx_on`` 1 behind one with 0. Inside a slot, the rest of the slot
+       and the receive gap keep the old set.
+   * - ``SWAP_SLOT`` behind a sample with ``tx_on`` 0 and directly ahead of
+       one with ``tx_on`` 1
+     - The sets flip at that sample, since it opens the slot.
+   * - ``SWAP`` while a ``SWAP_SLOT`` is armed
+     - The sets flip at the ``SWAP``, and the slot swap is disarmed. The
+       next slot keeps the set.
+   * - ``SWAP`` directly behind the sample that opens the slot
+     - The sets flip at that sample and flip back at the ``SWAP``, so the
+       beats behind the ``SWAP`` carry the old set again.
+   * - A second ``SWAP_SLOT`` while one is armed
+     - Nothing changes. The sets flip once, at the next slot.
+   * - Reset while a ``SWAP_SLOT`` is armed or in flight
+     - The slot swap is disarmed. Set A is active after the reset, and no
+       slot flips the sets until another ``SWAP_SLOT``.
+   * - The first sample after a reset, with ``tx_on`` 1
+     - It opens no slot, because there is no sample before it. A
+       ``SWAP_SLOT`` sent right after the reset flips at the first sample of
+       the next slot.
+   * - Model-set write while a ``SWAP_SLOT`` is armed
+     - The write goes to the set that is shadow when the packet enters S0,
+       as every write does: the new set if it enters before the sample that
+       opens the slot, the old one if it enters after it.
+   * - Bubbles, input gaps, packets or a stall between the last sample of a
+       receive gap and the first sample of the slot
+     - No effect on where the sets flip.
    * - ``TBL_PTR`` write, then ``TBL_Q``
      - The word goes to the new pointer.
    * - ``TBL_Q`` twice without ``TBL_I`` between
@@ -104,6 +133,31 @@ register, table word or bank.
        0 in those cycles, the pipeline holds, and the packet must already be
        at S8 in cycle ``j``.
 
+Slot swap
+---------
+
+The firmware cannot see when the flip takes place, because that depends on
+where the first sample of the next slot stands in the stream. A model-set
+write sent after ``SWAP_SLOT`` therefore lands in the new set if it enters
+the input port register before that sample, and in the old set if it enters
+after it (review E2-1). To avoid this, the firmware must keep one of these
+two rules:
+
+* After ``SWAP_SLOT``, it sends no model-set write and no ``SWAP`` until the
+  flip has surely taken place: one TDD frame plus the delay from the packet
+  inserter to S0. The frame covers a ``SWAP_SLOT`` that arrives just after a
+  slot has opened, and the delay covers the beats still on their way to the
+  block.
+* It sends ``SWAP_SLOT`` only inside a receive gap, at least that delay
+  before ``tx_on`` rises. The flip then takes place at the first sample of
+  that slot.
+
+For example, with ``SWAP_SLOT`` sent in a receive gap and a ``C1_RE``
+directly behind it, the new ``C1_RE`` is in use from the first sample of the
+slot on. A ``C1_IM`` that follows that sample directly goes to the set that
+has just become shadow, and shows only after the next swap. The bench holds
+both cases.
+
 Reset values
 ------------
 
diff --git a/doc/model.rst b/doc/model.rst
index 4262a7b..51bdf7b 100644
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -41,6 +41,10 @@ Model
   sample between, the write goes to the set that the samples use, whose
   records at that position are then empty, so the next sample reads the new
   word.
+* ``SWAP_SLOT`` sets ``slot_armed``, and ``SWAP`` clears it. A sample with
+  ``tx_on`` 1 whose sample before had 0 (``last_tx_on``) opens a transmit
+  slot, and with ``slot_armed`` set the sets flip before that sample takes
+  its set. Only samples update ``last_tx_on``, which a reset sets to 1.
 * A packet that the internal reset meets in flight is applied with
   ``cut(data, stage)``, where ``stage`` is where the packet is in the first
   cycle of internal reset. ``commit_stage(data)`` gives the first stage at
@@ -65,7 +69,7 @@ Running
    * - Command
      - Result
    * - ``make model-test``
-     - the 77 unit tests of ``model/test_tmc_model.py``
+     - the 88 unit tests of ``model/test_tmc_model.py``
    * - ``python3 model/gen_cases.py``
      - rewrites ``tests/cases``, one summary line per case
    * - ``make cases-check``
@@ -157,9 +161,25 @@ model/gen_cases.py``:
      - 1,610
      - 57
      - 298
-
-* All cases together: 43,006 beats and idle cycles, before the two-cycle
-  gaps that the bench adds at ``tx_on`` changes.
+   * - ``slot``
+     - 901
+     - 140
+     - 5
+     - 39
+   * - ``slot_reset``
+     - 373
+     - 33
+     - 0
+     - 0
+   * - ``slot_traffic``
+     - 1,602
+     - 436
+     - 28
+     - 106
+
+* All cases together: 46,524 beats and idle cycles, before the two-cycle
+  gaps that the bench adds at ``tx_on`` changes. The last three cases are
+  ECO 2's (Uist-TMC verification plan, ECO 2).
 * ``workload``: the pattern ``L7x3,L0x6`` of the search below at its scales
   (``THERM_SCALE`` 40219, ``TRAP_SCALE`` 1031), with ``FAST_SHIFT`` 6,
   ``SLOW_SHIFT`` 26, ``ATTACK_SHIFT`` 1, ``RELEASE_SHIFT`` 8 and ``LUT_EN``
diff --git a/doc/specification.rst b/doc/specification.rst
index c2d10e3..0fef34e 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -152,10 +152,10 @@ Reset
   sample-path gates are open while ``rst = 1``, and 3 cycles cover the
   two-register reset pipeline with one cycle of margin.
 * After reset: every valid bit is 0, the filter states and the n-1 tap
-  are 0, set A is active, every configuration register
-  holds its reset value and every read-on-change record is invalid. The SRAM
-  contents are kept. ``out_data`` equals ``in_data`` ``L`` advancing cycles
-  later, since the LUT and the polynomial are disabled.
+  are 0, set A is active, no ``SWAP_SLOT`` is armed, every configuration
+  register holds its reset value and every read-on-change record is invalid.
+  The SRAM contents are kept. ``out_data`` equals ``in_data`` ``L``
+  advancing cycles later, since the LUT and the polynomial are disabled.
 * The SRAM clock gates stay closed while ``rst = 1``.
 
 Configuration packets
@@ -190,6 +190,13 @@ value, beats after it the new value. The registers are write-only.
      - 0
      - single
      - LUT off gives gain 1.0; polynomial off gives ``y = x``
+   * - 0x03
+     - ``SWAP_SLOT``
+     - none
+     - not armed
+     - single
+     - arms a swap of the model sets at the next sample that opens a
+       transmit slot (Slot swap below); data ignored
    * - 0x04
      - ``FAST_SHIFT``
      - 5
@@ -287,6 +294,57 @@ value, beats after it the new value. The registers are write-only.
 * Each register is read at one stage and written there by the packet. Where
   a later stage needs the value, it rides with the beat.
 
+Slot swap
+~~~~~~~~~
+
+``SWAP`` flips the sets at the packet. ``SWAP_SLOT`` only arms a swap, and
+the sets flip at the first sample that opens a transmit slot: a sample whose
+``tx_on`` level is 1 when the sample before it had 0. That sample and every
+later beat carry the new set, and the sample before it carries the old one.
+``SWAP`` itself is unchanged, and the latency stays 16.
+
+Only samples count here. Bubbles, input gaps, packets and stalls between the
+last sample of a receive gap and the first sample of the slot neither open
+nor close the slot, so they cannot move the flip to another sample. A run
+with random stalls and gaps therefore gives the same outputs as the same
+stream without them, bit for bit, and no sample mixes the two sets. What
+happens when ``SWAP_SLOT`` meets a ``SWAP``, a second ``SWAP_SLOT``, a reset
+or a model-set write, and the rule that the firmware must keep, are in the
+Uist-TMC interface (Requests that meet, and Slot swap).
+
+``tmc_ingress`` holds two more registers on the free clock. Both load only
+in cycles with ``pipe_en = 1``, so a stall holds them together with S0.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 12 68
+
+   * - Register
+     - Reset
+     - Meaning
+   * - ``slot_armed``
+     - 0
+     - a ``SWAP_SLOT`` is pending. Set by ``SWAP_SLOT`` as it leaves S0,
+       cleared by the flip and by ``SWAP``.
+   * - ``last_tx_on``
+     - 1
+     - ``tx_on`` of the last sample that left S0. Packets and bubbles leave
+       it as it is.
+
+The opening sample is found while it sits in S0, from registered fields
+only::
+
+    s0_flip    = slot_armed & !last_tx_on & s0_sample & s0_tx_on
+    s1_set     = s0_set ^ s0_flip              the opening sample, into S1
+    s0_set     = active_set ^ s0_flip          the beat behind it, into S0
+    active_set = active_set ^ s0_flip ^ swap_enter
+
+The opening sample still carries the old set in S0, but nothing reads
+``s0_set`` there. Every unit takes its set bit at S3 or later, so the
+sample uses the new set wherever a set is read (review E2-2). Because
+``last_tx_on`` resets to 1, the first sample after a reset opens no slot,
+whatever its ``tx_on``.
+
 Arithmetic
 ----------
 
@@ -391,7 +449,7 @@ beat's value while it is at Sk.
    * - S0
      - ``tmc_ingress``
      - input port register, skid, ``in_ready``, ``tx_on`` port register, set
-       bit, packet check
+       bit, packet check, slot swap
    * - S1 to S2
      - ``tmc_power``
      - ``I*I`` and ``Q*Q`` split in halves, then ``P``
@@ -701,8 +759,10 @@ Clocking
   slack at SS, and the worst gate enable (``u_lane.u_gate_s8``) has 156 ps
   (``make stall-report``), so these enables are not the tightest endpoints.
   The block's worst setup slack is 68.9 ps elsewhere.
-* The ``tx_on``, ``in_ready`` and skid registers and the reset pipeline run
-  on the free clock.
+* The ``tx_on``, ``in_ready`` and skid registers, the slot swap's
+  ``slot_armed`` and ``last_tx_on`` and the reset pipeline run on the free
+  clock. The slot swap's registers hold by their ``pipe_en`` enable, so that
+  they can stand on spare flops of the ungated tree.
 
 Floorplan
 ---------
diff --git a/doc/verification.rst b/doc/verification.rst
index 00de12a..5c82ea4 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -375,6 +375,169 @@ the scan chains, of the chain trace and of the flush by name (Uist-TMC own
 checks, Compact derivative). The flush on the derivative's netlist passes on
 its 24 chains of 173 or 174 flops.
 
+ECO 2
+-----
+
+ECO 2 (``uist_tmc_compact_eco2``) adds ``SWAP_SLOT`` to the compact
+derivative (Uist-TMC specification, Configuration packets, Slot swap). Make
+builds its sources as a copy of release 1.3's copy with the patches of
+``eco/eco2/`` on top: the RTL, the model and its unit tests, the cases, the
+bench and these documents. The bench opens its cases in the ECO's copy.
+
+The model takes ``SWAP_SLOT`` as the specification gives it, and 11 new unit
+tests cover each outcome of the interface's table. Every case of release 1.3
+comes out of the new generator unchanged. ``traffic`` and ``config`` send
+0x03 as an unknown address, but their ``tx_on`` never falls, so no slot
+opens in them. Three cases are new:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 82
+
+   * - Case
+     - Stimulus
+   * - ``slot``
+     - Sets A and B apart in every coefficient half, scale and table word,
+       then ``SWAP_SLOT`` armed in a receive gap, inside a slot and at the
+       slot's edge (sent with ``tx_on`` 1 and with 0), ``SWAP`` while armed,
+       ``SWAP_SLOT`` twice, ``SWAP`` and ``CTRL`` with no slot swap, input
+       gaps and packets with ``tx_on`` 1 between the last receive sample and
+       the opening sample, ``SWAP`` directly behind the opening sample, and
+       the two cases of review E2-1: ``C1_RE`` directly behind ``SWAP_SLOT``
+       and ``C1_IM`` directly behind the opening sample.
+   * - ``slot_reset``
+     - ``SWAP_SLOT`` as the first beat after the bench's reset, a reset
+       while armed with a ``C1_RE`` in the first cycle after it, a reset with
+       the sink stalled and ``SWAP_SLOT`` as the first beat after it, and a
+       first sample with ``tx_on`` 0. Set B is written after each reset, so a
+       wrong flip shows.
+   * - ``slot_traffic``
+     - 20 TDD frames of 40 to 80 samples in the slot and 15 to 35 in the
+       receive gap, with ``SWAP_SLOT``, ``SWAP``, shadow coefficient, scale
+       and table writes and input gaps among the samples. The sets flip 13
+       times.
+
+The generator replays each section of ``slot`` and ``slot_reset`` from its
+start with wrong slot swaps and stops with an error unless each of them
+changes an output of the section. They are: no flip, the flip behind a
+sample with ``tx_on`` 1, the opening sample or the beat behind it on the old
+set, the flip that leaves ``SWAP_SLOT`` armed, ``SWAP`` that leaves it armed
+or arms it, a second ``SWAP_SLOT`` that disarms, ``SWAP_SLOT`` decoded at
+0x02, packets that set the level of the sample before or open the slot, and
+a reset that keeps the slot swap armed or sets the level before it to 0. In
+``slot_traffic`` every flip must change the output of the opening sample,
+and sets A and B must differ in every coefficient half and scale at each
+flip.
+
+A run may name several cases, ``+test=slot,slot_reset,slot_traffic``. Each
+case starts from a reset of 4 cycles after the one before has drained and
+has given every expected sample. ``+stalls`` with ``+seed=N`` puts any list
+of cases under the random input gaps and sink stalls of the ``stalls`` runs,
+and ``+test=stalls`` still means ``traffic``. A stalled run is checked
+against the same expected data as the unstalled run, so it passes only if
+its outputs equal the unstalled run's bit for bit. To stay within 12 runs,
+ECO 2's design file pairs six of the released runs (``swap`` with ``tdd``,
+``config`` with ``edges``, ``reset`` with ``inflight``) and adds the new
+cases once unstalled and twice stalled (Bench runs below). The pairs leave
+out no case, and the runs that print figures stay alone.
+
+Sign-off's bench may not reach inside the design, so review E2-2, that
+nothing reads ``s0_set`` before S1 (Uist-TMC specification, Configuration
+packets, Slot swap), is checked on the netlist instead. In the RTL the S1
+register is its only reader. ``eco2-gate-cases`` traces the output of the
+``u_ingress.s0_set`` flop through combinational cells and fails if it
+reaches any register pin but the D pin of ``s1_set``. Scan wiring (``SI``
+pins and ``scan_out``) is left out.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 26 50 24
+
+   * - Target
+     - What it runs
+     - Result
+   * - ``eco2-model-test``
+     - The model's unit tests in the ECO's copy.
+     - 88 pass
+   * - ``eco2-cases-check``
+     - Regenerates every case from the copy's generator. The copy's cases
+       must equal the output, release 1.3's cases must equal release 1.3's
+       copy, and no other case may appear.
+     - 22 files equal, 3 new cases
+   * - ``eco2-bench``
+     - Every run of the ECO's design file, then each released run that the
+       file does not hold as it stands, on the copy's file list.
+     - 18 of 18 pass
+   * - ``eco2-function``
+     - Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and
+       ``mutants`` checks of ECO 2's configuration, which pass as SIGNOFF
+       PARTIAL.
+     - 5 of 5 checks pass, 100% of lines and branches, mutants 30 of 30
+       and 20 of 20
+   * - ``eco2-mutants``
+     - 15 own mutants of the new lines (below), each on every run of the
+       design file.
+     - 15 of 15 caught
+   * - ``eco2-mutants-self-test``
+     - The same with one entry that changes nothing, which must survive and
+       fail the check.
+     - pass
+   * - ``eco2-gate-cases``
+     - The ``s0_set`` reader check and the three runs of the new cases on a
+       netlist (``NETLIST=``), with cell models written from the kit's
+       Liberty, ``scan_en`` and ``scan_in`` at 0.
+     - pass on the synthesized netlist, 3 of 3 runs
+   * - ``eco2-gate-cases-self-test``
+     - The same on broken copies of the netlist: ``s1_set``'s D pin tied
+       low, the D pins of the slot swap's two flops tied low (every run must
+       fail), and ``s1_tx_on``'s D pin on the output of ``s0_set`` (the
+       reader check must fail). The two flops are found in the fan-in of
+       ``s1_set``'s D pin, since the ECO builds them from spare flops.
+     - 3 of 3 caught
+
+.. list-table:: Own mutants (``eco2-mutants``)
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Mutant
+     - Runs that catch it
+   * - ``s0_flip`` tied to 0
+     - the three slot runs
+   * - ``!last_tx_on`` taken as ``last_tx_on`` in ``s0_flip``
+     - the slot runs, ``stalls`` with both seeds, ``config,edges``
+   * - ``s0_sample`` dropped from ``s0_flip``
+     - the three slot runs
+   * - ``last_tx_on`` reset to 0
+     - the three slot runs
+   * - ``pipe_en`` dropped from the slot swap's registers
+     - the two stalled slot runs
+   * - ``SWAP`` no longer disarms
+     - the three slot runs
+   * - the flip no longer disarms
+     - the three slot runs
+   * - ``SWAP`` arms instead of disarming
+     - the three slot runs, ``swap,tdd``
+   * - ``slot_armed`` kept through reset
+     - the three slot runs
+   * - ``SWAP_SLOT`` decoded at 0x02
+     - the three slot runs, ``swap,tdd``
+   * - ``last_tx_on`` loaded by packets too
+     - the three slot runs
+   * - ``active_set`` without the flip
+     - the three slot runs
+   * - ``active_set`` flipped once when the flip and a ``SWAP`` meet
+     - the three slot runs
+   * - ``s0_set`` without the flip
+     - the three slot runs
+   * - ``s1_set`` without the flip
+     - the three slot runs
+
+Note that a stall is needed to see the mutant without ``pipe_en``: it
+clears the slot swap while the opening sample is held in S0, so only the
+stalled runs catch it, with both seeds. The gate-level runs were made on the
+synthesized netlist of the patched RTL, which has no scan chains. They must
+run again on the ECO's routed netlist.
+
 Bench runs
 ----------
 
@@ -397,27 +560,20 @@ At most 12 runs, under 40 s together in Verilator. Each prints
    * - ``+test=stalls +seed=2``
      - ``traffic``
      - the same with another draw, from reset with packets in the stream
-   * - ``+test=swap``
-     - ``swap``
-     - swap under traffic; swap, write, swap with no sample between
-   * - ``+test=tdd``
-     - ``tdd``
-     - ``tx_on`` toggling; states decay while it is low
-   * - ``+test=config``
-     - ``config``
+   * - ``+test=swap,tdd``
+     - ``swap``, ``tdd``
+     - swap under traffic; swap, write, swap with no sample between. Then
+       ``tx_on`` toggling; states decay while it is low
+   * - ``+test=config,edges``
+     - ``config``, ``edges``
      - every register under back-to-back traffic, a sample right behind each
        packet; pointer wrap; table word rewrite; reserved and unknown
-       addresses
-   * - ``+test=edges``
-     - ``edges``
-     - saturation, both indices past the grid, extreme shifts, alternating
-       attack and release
-   * - ``+test=reset``
-     - ``reset``
-     - reset mid-stream with ``in_valid`` held 1, and during a stall
-   * - ``+test=inflight``
-     - ``inflight``
-     - reset with one register or table write in flight, at each stage from
+       addresses. Then saturation, both indices past the grid, extreme
+       shifts, alternating attack and release
+   * - ``+test=reset,inflight``
+     - ``reset``, ``inflight``
+     - reset mid-stream with ``in_valid`` held 1, and during a stall. Then
+       reset with one register or table write in flight, at each stage from
        S0 to the first stage at which the write is done; the samples right
        after each reset show whether the write stands
    * - ``+test=periodic``
@@ -435,3 +591,14 @@ At most 12 runs, under 40 s together in Verilator. Each prints
        write, swap, a write under the written set's ``rec0``, writes under
        traffic, resets with a ``TBL_Q`` cut at each stage). A write that
        cleared too few records shows a stale word.
+   * - ``+test=slot,slot_reset,slot_traffic``
+     - ``slot``, ``slot_reset``, ``slot_traffic``
+     - ``SWAP_SLOT`` and every request that meets it, resets, and slot swaps
+       under TDD traffic (ECO 2 above)
+   * - ``+test=slot,slot_reset,slot_traffic +stalls +seed=3``
+     - the same
+     - the same under random stalls and input gaps; output equals the
+       unstalled run's
+   * - ``+test=slot,slot_reset,slot_traffic +stalls +seed=4``
+     - the same
+     - the same with another draw
