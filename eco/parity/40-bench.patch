diff --git a/design.json b/design.json
index 3edb580..910a9f2 100644
--- a/design.json
+++ b/design.json
@@ -27,22 +27,22 @@
       "+test=workload",
       "+test=stalls +seed=1",
       "+test=stalls +seed=2",
-      "+test=swap,tdd",
-      "+test=config,edges",
-      "+test=reset,inflight",
+      "+test=swap,tdd,config,edges",
+      "+test=reset,inflight,write_rule",
       "+test=periodic",
       "+test=frequent_writes",
-      "+test=write_rule",
       "+test=slot,slot_reset,slot_traffic",
       "+test=slot,slot_reset,slot_traffic +stalls +seed=3",
-      "+test=slot,slot_reset,slot_traffic +stalls +seed=4"
+      "+test=parity,parity_swap,parity_reset",
+      "+test=parity,parity_swap,parity_reset +stalls +seed=5",
+      "+test=parity,parity_swap,parity_reset +stalls +seed=6"
     ]
   },
   "spec": "build/uist_tmc_eco1/source/doc/specification.rst",
   "model": "build/uist_tmc_eco1/source/model/tmc_model.py",
-  "macros": ["fakeram7_256x32"],
+  "macros": ["fakeram7_256x34"],
   "platform": "asap7",
-  "flow": {"config": "flow/common.tcl", "sdc": ["constraints/uist_tmc_func.sdc"]},
+  "flow": {"config": "flow/common.tcl", "sdc": ["constraints/uist_tmc_parity_func.sdc"]},
   "goal": {"figure": null, "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
diff --git a/doc/verification.rst b/doc/verification.rst
index 5c82ea4..02abd8a 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -21,8 +21,9 @@ Stimulus, ``tests/cases/NAME.stim``:
      - Fields
      - Bench action
    * - 0, beat
-     - ``[33]`` tx_on, ``[32]`` tag, ``[31:0]`` data
-     - present one beat on ``in_valid``/``in_tag``/``in_data``
+     - ``[34]`` table_error, ``[33]`` tx_on, ``[32]`` tag, ``[31:0]`` data
+     - present one beat on ``in_valid``/``in_tag``/``in_data``; once the
+       beat has left S9, ``table_error`` must equal ``[34]``
    * - 1, reset
      - ``[7:0]`` cycles (3 or more), ``[8]`` stall, ``[24]`` stage check,
        ``[23:16]`` stage
@@ -37,6 +38,11 @@ Stimulus, ``tests/cases/NAME.stim``:
      - ``[0]`` 1 for start, 0 for end
      - print ``FIGURE window_start_ns T`` or ``FIGURE window_end_ns T`` with
        the simulation time in ns of the next transfer (the power window)
+   * - 7, flip
+     - ``[10]`` set (1 for B), ``[9:8]`` position, ``[7:0]`` entry,
+       ``[21:16]`` bit (0 to 33)
+     - wait until every earlier beat has left S9, then invert that stored bit
+       of the named table macro (parity derivative)
    * - 15, end
      - none
      - no more input; wait for the outputs and finish
@@ -538,6 +544,218 @@ stalled runs catch it, with both seeds. The gate-level runs were made on the
 synthesized netlist of the patched RTL, which has no scan chains. They must
 run again on the ECO's routed netlist.
 
+Parity derivative
+-----------------
+
+The parity derivative (``uist_tmc_parity``, release 1.6) is release 1.5's
+function with a parity bit on each half of every table word, on eight
+256x34 macros (Uist-TMC specification, Table parity). Make builds its sources
+as a copy of release 1.5's copy with the patches of ``eco/parity/`` on top:
+the RTL, the model and its unit tests, the cases, the bench with the macro's
+model, and these documents. The bench opens its cases in the derivative's
+copy.
+
+With no fault, every word passes its check, so every case of release 1.5
+comes out of the new generator unchanged and gives release 1.5's outputs bit
+for bit. Their beats carry ``table_error`` 0, and the bench now checks that
+level in every cycle of every run, so a false flag fails any released case.
+
+Bit flips
+~~~~~~~~~
+
+A fault is a flip of one stored bit. The bench's model of the macro,
+``tb/fakeram7_256x34.sv``, keeps a flip mask beside the stored words. A read
+returns the word with the mask applied, and a write stores its word under
+the mask, so a rewrite repairs the word as in the block. The flip op fills
+in the fields of the package ``fakeram7_256x34_flip`` (macro name, entry and
+bit) and steps its request counter. The macro whose instance name ends in
+the requested name (``u_ram_a00`` to ``u_ram_b11``) inverts the bit and steps
+the done counter. That name is the same in the RTL and in a flat netlist,
+where the instance is ``\u_lut.u_ram_a00``, so the same bench runs on both
+without reaching inside the design. A flip that no macro or more than one
+macro takes fails the run in the next cycle.
+
+The bench holds the source at a flip op until every beat ahead of it has
+left S9, so each of them has read its words before the flip and no later
+beat has. The model applies the flip between the same two beats. Its
+``rd_out`` and held words keep what they read before, as the macro's output
+register and the held words do, and its record check accepts any content
+that a word has had since its last write. The generator flips only a word
+that no record holds, so every later read takes the new content.
+
+Each beat's stimulus word carries the level of ``table_error`` once the beat
+has left S9. The bench follows every beat through the stages from the ports
+(the advancing cycles since it entered S0) and compares ``table_error`` with
+the level of the latest beat at S10 or beyond in every cycle from the fourth
+on, and once more at the end of each case. A reset sets the expected level
+to 0. A flag or a clear one stage early or late therefore fails even where
+the final level is right.
+
+Cases
+~~~~~
+
+In the parity cases the generator also foretells each sample's flag from the
+stored words that the sample reads (a word fails its check if either half
+with its parity bit is odd), and stops with an error if the model flags
+another sample. Steady samples (the ``write_rule`` case's) put a sample of
+either set at a chosen grid cell, so the cases know which entry each
+position reads.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 82
+
+   * - Case
+     - Stimulus
+   * - ``parity``
+     - A single flip in an active word at each position in turn: bit 3 (Q
+       half), bit 27 (I half), bit 32 (``p_q``) and bit 33 (``p_i``). The
+       samples at the word's cell are flagged at the first read and again
+       from ``held2`` after visits elsewhere and to set B's good word at the
+       same entry, and the repaired word then passes. A flip in a shadow word
+       changes nothing until a ``SWAP``. Two flips in one half pass
+       unflagged with a wrong gain (the generator checks that the output
+       differs from the good word's), and one flip in each half is flagged.
+       ``TBL_ERR_CLR`` ahead of, between and directly behind flagged samples,
+       with data and with a reserved field (a no-op). Then 600 steps of
+       traffic with flips of words that the next sample reads, clears,
+       swaps and repairs.
+   * - ``parity_swap``
+     - Review PD-1 twice. First, set A's entry E1 at position 00 is bad:
+       sample s1 reads it and is flagged; ``SWAP``, set A's scales and
+       ``SWAP``, then ``TBL_ERR_CLR``; s2 misses at position 00, so ``held1``
+       takes E1 from ``u_ram_a00`` while set B's macro shows a good word; s3
+       hits ``held1`` and is flagged. Second, with the flip in set B's word
+       at the same entry, read by a sample of set B first: set A's samples s1
+       to s3 are not flagged. Then the firmware's repair: the shadow set
+       loaded in full (1,024 words, the coefficients and the scales), a
+       ``SWAP``, a clear and the new shadow set loaded in full. Last, review
+       PD-2: set B active, ``SWAP_SLOT`` armed in a receive gap, a flip in a
+       word of set B that the gap's samples read (13 of them are flagged),
+       the slot opening on set A with no flag and ``table_error`` still 1,
+       and the repair after 120 samples.
+   * - ``parity_reset``
+     - The bad word at entry 0, which every sample reads at the reset scales.
+       Resets with ``table_error`` at 1, with a ``CTRL``, a ``TBL_ERR_CLR``
+       or a sample in the first cycle after the reset, and one with the sink
+       stalled. The bad word flags again once ``LUT_EN`` is set, and ends
+       repaired.
+
+The three cases run in one run, unstalled and with two stall seeds, so the
+derivative's design file keeps 12 runs: it joins ``write_rule`` to
+``reset,inflight`` and ``swap,tdd`` to ``config,edges``, and runs the slot
+cases stalled with one seed. ``parity-bench`` also runs every run of release
+1.5's design file that the new file does not hold as it stands (``swap,tdd``,
+``config,edges``, ``reset,inflight``, ``write_rule`` and the slot cases with
+seed 4).
+
+.. list-table::
+   :header-rows: 1
+   :widths: 26 50 24
+
+   * - Target
+     - What it runs
+     - Result
+   * - ``parity-model-test``
+     - The model's unit tests in the derivative's copy, 14 of them for the
+       parity function.
+     - 102 pass
+   * - ``parity-cases-check``
+     - Regenerates every case from the copy's generator. The copy's cases
+       must equal the output, release 1.5's cases must equal release 1.5's
+       copy, and no other case may appear.
+     - 28 files equal, 3 new cases
+   * - ``parity-bench``
+     - Every run of the derivative's design file, then each released run
+       that the file does not hold as it stands, on the copy's file list.
+     - 17 of 17 pass
+   * - ``parity-function``
+     - Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and
+       ``mutants`` checks of the derivative's configuration, which pass as
+       SIGNOFF PARTIAL.
+     - 5 of 5 checks pass, 100% of lines and branches, mutants 30 of 30
+       and 20 of 20
+   * - ``parity-mutants``
+     - 22 own mutants of the parity lines (below), each on every run of the
+       design file.
+     - 22 of 22 caught
+   * - ``parity-mutants-self-test``
+     - The same with one entry that changes nothing, which must survive and
+       fail the check.
+     - pass
+   * - ``parity-gate-cases``
+     - A check that the netlist holds the eight macros under the names that
+       the flips take, and the three runs of the new cases on a netlist
+       (``NETLIST=``), with cell models written from the kit's Liberty,
+       ``scan_en`` and ``scan_in`` at 0.
+     - pass on the synthesized and on the routed netlist, 3 of 3 runs
+       each
+   * - ``parity-gate-cases-self-test``
+     - The same on broken copies of the netlist: the D pin of
+       ``u_lut.s9_perr`` tied low, the D pin of ``table_error`` tied low
+       (every run must fail), and ``u_lut.u_ram_a00`` renamed (the macro
+       check and every run must fail).
+     - 3 of 3 caught on each netlist
+
+.. list-table:: Own mutants (``parity-mutants``)
+   :header-rows: 1
+   :widths: 44 56
+
+   * - Mutant
+     - Runs that catch it
+   * - ``s9_perr`` dropped from ``s9_unity``
+     - the three parity runs
+   * - the check on every beat, not only on samples that read
+     - the three parity runs
+   * - ``s8_read`` kept through reset
+     - the three parity runs
+   * - only position 00's flag reaches ``s9_perr``
+     - the three parity runs
+   * - the I half checked alone
+     - the three parity runs
+   * - the Q half checked alone
+     - the three parity runs
+   * - the parity bits swapped in the check
+     - all 12 runs
+   * - the check on the beat's own macro, before the held-word select
+     - the three parity runs
+   * - the parity bits swapped in the write
+     - all 12 runs
+   * - the write's parity bits tied to 0
+     - all 12 runs
+   * - the parity of ``TBL_I`` not loaded
+     - all 12 runs
+   * - the parity of ``TBL_I`` reset to 1
+     - ``reset,inflight,write_rule`` (the ``reset`` case's ``TBL_Q`` writes
+       with ``TBL_I`` at its reset value)
+   * - ``s7_data_par`` tied to 0
+     - all 12 runs
+   * - held words without their parity bits
+     - all 12 runs
+   * - held words with the parity bits of the other set's macro (review
+       PD-1)
+     - 11 runs, all but ``workload``
+   * - ``table_error`` not kept, following ``s9_perr``
+     - the three parity runs
+   * - ``TBL_ERR_CLR`` ignored
+     - the three parity runs
+   * - ``table_error`` kept through reset
+     - all 12 runs (unknown after the first reset)
+   * - ``TBL_ERR_CLR`` decoded at 0x22
+     - the three parity runs
+   * - ``TBL_ERR_CLR`` decoded on samples too
+     - the three parity runs
+   * - the clear a stage early
+     - the three parity runs
+   * - the flag a stage late
+     - the three parity runs
+
+The own mutants cover the parity logic, where sign-off's draw of 30 and 20
+over the whole design lands in few places. The gate-level runs were made on
+the synthesized netlist of the patched RTL, which has no scan chains, and on
+a routed netlist of the derivative's first layout (``scan_en`` at 0). They
+must run again on the routed netlist of every later layout.
+
 Bench runs
 ----------
 
@@ -560,22 +778,24 @@ At most 12 runs, under 40 s together in Verilator. Each prints
    * - ``+test=stalls +seed=2``
      - ``traffic``
      - the same with another draw, from reset with packets in the stream
-   * - ``+test=swap,tdd``
-     - ``swap``, ``tdd``
+   * - ``+test=swap,tdd,config,edges``
+     - ``swap``, ``tdd``, ``config``, ``edges``
      - swap under traffic; swap, write, swap with no sample between. Then
-       ``tx_on`` toggling; states decay while it is low
-   * - ``+test=config,edges``
-     - ``config``, ``edges``
-     - every register under back-to-back traffic, a sample right behind each
-       packet; pointer wrap; table word rewrite; reserved and unknown
-       addresses. Then saturation, both indices past the grid, extreme
-       shifts, alternating attack and release
-   * - ``+test=reset,inflight``
-     - ``reset``, ``inflight``
+       ``tx_on`` toggling; states decay while it is low. Then every register
+       under back-to-back traffic, a sample right behind each packet;
+       pointer wrap; table word rewrite; reserved and unknown addresses.
+       Then saturation, both indices past the grid, extreme shifts,
+       alternating attack and release
+   * - ``+test=reset,inflight,write_rule``
+     - ``reset``, ``inflight``, ``write_rule``
      - reset mid-stream with ``in_valid`` held 1, and during a stall. Then
        reset with one register or table write in flight, at each stage from
        S0 to the first stage at which the write is done; the samples right
-       after each reset show whether the write stands
+       after each reset show whether the write stands. Then table writes
+       that meet records of both sets at every position (swap, write, swap,
+       a write under the written set's ``rec0``, writes under traffic,
+       resets with a ``TBL_Q`` cut at each stage). A write that cleared too
+       few records shows a stale word.
    * - ``+test=periodic``
      - ``periodic``
      - periodic power patterns that alternate bank entries, including one
@@ -585,12 +805,6 @@ At most 12 runs, under 40 s together in Verilator. Each prints
      - a table write to one position after every fourth sample of an orbit
        that the records hold (review SR-4), with a steady window of 1,000
        cycles between marks
-   * - ``+test=write_rule``
-     - ``write_rule``
-     - table writes that meet records of both sets at every position (swap,
-       write, swap, a write under the written set's ``rec0``, writes under
-       traffic, resets with a ``TBL_Q`` cut at each stage). A write that
-       cleared too few records shows a stale word.
    * - ``+test=slot,slot_reset,slot_traffic``
      - ``slot``, ``slot_reset``, ``slot_traffic``
      - ``SWAP_SLOT`` and every request that meets it, resets, and slot swaps
@@ -599,6 +813,15 @@ At most 12 runs, under 40 s together in Verilator. Each prints
      - the same
      - the same under random stalls and input gaps; output equals the
        unstalled run's
-   * - ``+test=slot,slot_reset,slot_traffic +stalls +seed=4``
+   * - ``+test=parity,parity_swap,parity_reset``
+     - ``parity``, ``parity_swap``, ``parity_reset``
+     - bit flips in active and shadow words, flagged samples, held words
+       after swaps, ``TBL_ERR_CLR``, repairs and resets (Parity derivative
+       above)
+   * - ``+test=parity,parity_swap,parity_reset +stalls +seed=5``
+     - the same
+     - the same under random stalls and input gaps; output and
+       ``table_error`` equal the unstalled run's
+   * - ``+test=parity,parity_swap,parity_reset +stalls +seed=6``
      - the same
      - the same with another draw
diff --git a/tb/fakeram7_256x32.sv b/tb/fakeram7_256x32.sv
deleted file mode 100644
index 6032ada..0000000
--- a/tb/fakeram7_256x32.sv
+++ /dev/null
@@ -1,25 +0,0 @@
-// Behavioural model of the kit's fakeram7_256x32 single-port SRAM macro.
-module fakeram7_256x32 (
-    output logic [31:0] rd_out,
-    input  logic [7:0]  addr_in,
-    input  logic        we_in,
-    input  logic [31:0] wd_in,
-    input  logic        clk,
-    input  logic        ce_in
-);
-
-    logic [31:0] memory [256];
-
-    // A write shows the old word on rd_out.
-    always_ff @(posedge clk) begin
-        if (ce_in) begin
-            rd_out <= memory[addr_in];
-            if (we_in) begin
-                memory[addr_in] <= wd_in;
-            end
-        end else begin
-            rd_out <= 'x;
-        end
-    end
-
-endmodule
diff --git a/tb/fakeram7_256x34.sv b/tb/fakeram7_256x34.sv
new file mode 100644
index 0000000..e408252
--- /dev/null
+++ b/tb/fakeram7_256x34.sv
@@ -0,0 +1,69 @@
+// Behavioural model of the kit's fakeram7_256x34 single-port SRAM macro, with a
+// stored-bit flip that the bench requests through the package below.
+
+package fakeram7_256x34_flip;
+  // The bench sets the fields and then steps request. The macro whose instance
+  // name ends in target (u_ram_a00 to u_ram_b11, in the RTL and in a flat
+  // netlist alike) inverts the bit and steps done.
+  string target = "";
+  int entry = 0;
+  int bit_index = 0;
+  int request = 0;
+  int done = 0;
+endpackage
+
+module fakeram7_256x34 (
+    output logic [33:0] rd_out,
+    input  logic [7:0]  addr_in,
+    input  logic        we_in,
+    input  logic [33:0] wd_in,
+    input  logic        clk,
+    input  logic        ce_in
+);
+
+    // A flip is kept as a mask over the stored word, so that only the flip
+    // process writes the mask and only the clock writes the array. A write
+    // stores its word under the mask, which then reads back unchanged.
+    logic [33:0] memory [256];
+    logic [33:0] flipped [256];
+
+    initial begin
+        for (int i = 0; i < 256; i++) flipped[i] = '0;
+    end
+
+    // A write shows the old word on rd_out.
+    always @(posedge clk) begin
+        if (ce_in) begin
+            rd_out <= memory[addr_in] ^ flipped[addr_in];
+            if (we_in) begin
+                memory[addr_in] <= wd_in ^ flipped[addr_in];
+            end
+        end else begin
+            rd_out <= 'x;
+        end
+    end
+
+    // Bit flip
+    // The instance name is taken outside any block, so that it ends in the
+    // macro's own name. A flat netlist's escaped name may end in a space.
+    string path;
+    int last;
+
+    initial begin
+        path = $sformatf("%m");
+        last = path.len() - 1;
+        while (last >= 0 && path[last] == " ") last--;
+        path = path.substr(0, last);
+    end
+
+    always @(fakeram7_256x34_flip::request) begin
+        if (fakeram7_256x34_flip::target.len() > 0 && path.len() >= fakeram7_256x34_flip::target.len() &&
+            path.substr(path.len() - fakeram7_256x34_flip::target.len(), path.len() - 1) ==
+                fakeram7_256x34_flip::target) begin
+            flipped[fakeram7_256x34_flip::entry][fakeram7_256x34_flip::bit_index] =
+                !flipped[fakeram7_256x34_flip::entry][fakeram7_256x34_flip::bit_index];
+            fakeram7_256x34_flip::done++;
+        end
+    end
+
+endmodule
diff --git a/tb/uist_tmc_tb.f b/tb/uist_tmc_tb.f
index 2f000d3..1ac48aa 100644
--- a/tb/uist_tmc_tb.f
+++ b/tb/uist_tmc_tb.f
@@ -12,5 +12,5 @@ rtl/tmc_gain.sv
 rtl/tmc_egress.sv
 rtl/uist_tmc.sv
 tb/models/ICGx2_ASAP7_75t_L.sv
-tb/fakeram7_256x32.sv
+tb/fakeram7_256x34.sv
 tb/uist_tmc_tb.sv
diff --git a/tb/uist_tmc_tb.sv b/tb/uist_tmc_tb.sv
index 07874e9..d00a46b 100644
--- a/tb/uist_tmc_tb.sv
+++ b/tb/uist_tmc_tb.sv
@@ -5,7 +5,9 @@
 // expected list, and measures latency and throughput from the ports alone.
 // A run may name several cases, each played from its own reset after the one
 // before has drained. All random draws come from the one process that the
-// +seed plusarg seeds.
+// +seed plusarg seeds. table_error is checked in every cycle against the level
+// that the stimulus gives each beat, and a flip op inverts a stored table bit
+// once every beat ahead of it has left S9.
 module uist_tmc_tb;
 
   localparam int CASE_WORDS = 1 << 20;
@@ -19,6 +21,8 @@ module uist_tmc_tb;
   localparam int STALL_PERCENT = 30;
   localparam int SINK_WAIT_PERCENT = 5;
   localparam int FIRST_CHECKED_CYCLE = 3;
+  // A beat sets or clears table_error as it leaves S9.
+  localparam int ERROR_STAGE = 10;
 
   localparam logic [3:0] OP_BEAT = 4'd0;
   localparam logic [3:0] OP_SAMPLE = 4'd0;
@@ -26,6 +30,7 @@ module uist_tmc_tb;
   localparam logic [3:0] OP_IDLE = 4'd2;
   localparam logic [3:0] OP_FIGURE = 4'd3;
   localparam logic [3:0] OP_MARK = 4'd4;
+  localparam logic [3:0] OP_FLIP = 4'd7;
   localparam logic [3:0] OP_END = 4'd15;
 
   typedef struct {
@@ -33,12 +38,18 @@ module uist_tmc_tb;
     int edge_index;
   } flight_t;
 
+  typedef struct {
+    int edge_index;
+    bit error;
+  } error_flight_t;
+
   // DUT ports
   logic core_clk = 1'b1;
   logic core_rst_n = 1'b0;
   logic scan_en = 1'b0;
   logic [23:0] scan_in = 24'd0;
   wire [23:0] scan_out;
+  wire table_error;
   logic tx_on = 1'b0;
   logic in_valid = 1'b0;
   logic in_tag = 1'b0;
@@ -55,6 +66,7 @@ module uist_tmc_tb;
     .scan_in(scan_in),
     .scan_out(scan_out),
     .tx_on(tx_on),
+    .table_error(table_error),
     .in_ready(in_ready),
     .in_valid(in_valid),
     .in_tag(in_tag),
@@ -129,6 +141,14 @@ module uist_tmc_tb;
   bit draining = 1'b0;
   int case_first_cycle = 0;
 
+  // table_error tracking and bit flips
+  error_flight_t error_flight [$];
+  bit skid_error = 1'b0;
+  bit error_expected = 1'b0;
+  int flips_done = 0;
+  bit flip_check = 1'b0;
+  string flip_name = "";
+
   // throughput log, one entry per cycle
   bit clean_log [$];
   bit output_log [$];
@@ -228,8 +248,8 @@ module uist_tmc_tb;
     model_figure = '{default: 0};
     model_figure_seen = '{default: 1'b0};
 
-    stim_path = {"build/uist_tmc_compact_eco2/source/tests/cases/", case_name, ".stim"};
-    exp_path = {"build/uist_tmc_compact_eco2/source/tests/cases/", case_name, ".exp"};
+    stim_path = {"build/uist_tmc_parity/source/tests/cases/", case_name, ".stim"};
+    exp_path = {"build/uist_tmc_parity/source/tests/cases/", case_name, ".exp"};
     paths = '{stim_path, exp_path};
     foreach (paths[i]) begin
       handle = $fopen(paths[i], "r");
@@ -263,6 +283,11 @@ module uist_tmc_tb;
           return;
         end
         stim_resets++;
+      end else if (op == OP_FLIP) begin
+        if (stim[index][21:16] > 6'd33) begin
+          fail($sformatf("%s word %0d: flip of bit %0d", stim_path, index, stim[index][21:16]));
+          return;
+        end
       end else if (op != OP_BEAT && op != OP_IDLE && op != OP_MARK) begin
         fail($sformatf("%s word %0d: unknown op %0d", stim_path, index, op));
         return;
@@ -391,6 +416,23 @@ module uist_tmc_tb;
           return;
         end
 
+        // Held until every beat ahead has left S9 and no sample is in flight, so
+        // that each of them has read its words before the flip and no later beat
+        // has.
+        OP_FLIP: begin
+          if (skid_full || flight.size() > 0 || error_flight.size() > 0 || flip_check) return;
+          flip_name = $sformatf("u_ram_%s%0d%0d", word[10] ? "b" : "a", word[9], word[8]);
+          fakeram7_256x34_flip::target = flip_name;
+          fakeram7_256x34_flip::entry = int'(word[7:0]);
+          fakeram7_256x34_flip::bit_index = int'(word[21:16]);
+          flips_done = fakeram7_256x34_flip::done;
+          flip_check = 1'b1;
+          fakeram7_256x34_flip::request++;
+          $display("BENCH flip of bit %0d of entry %0d of %s at cycle %0d", word[21:16], word[7:0], flip_name,
+                   cycle);
+          stim_index++;
+        end
+
         OP_BEAT: begin
           if (!presenting) begin
             // the tx_on port register must hold the new level at the transfer
@@ -525,6 +567,20 @@ module uist_tmc_tb;
       end
     end
 
+    // exactly one macro took the flip requested in the cycle before
+    if (flip_check) begin
+      if (fakeram7_256x34_flip::done - flips_done != 1)
+        fail($sformatf("%0d macros took the flip of %s, one expected", fakeram7_256x34_flip::done - flips_done,
+                       flip_name));
+      flip_check = 1'b0;
+    end
+
+    // table_error after the beats that have left S9
+    while (error_flight.size() > 0 && adv_edges - error_flight[0].edge_index >= ERROR_STAGE)
+      error_expected = error_flight.pop_front().error;
+    if (cycle >= FIRST_CHECKED_CYCLE && table_error !== error_expected)
+      fail($sformatf("table_error is %b, %b expected", table_error, error_expected));
+
     // in_ready must be 0 after a cycle with rst_a = 1 or rst = 1
     if ((!rstn_past[1] || !rstn_past[2]) && ready_now !== 1'b0)
       fail($sformatf("in_ready is %b within the reset window", ready_now));
@@ -557,6 +613,7 @@ module uist_tmc_tb;
       if (skid_full) begin
         if (skid_sample) flight.push_back('{beat: skid_beat, edge_index: adv_edges});
         if (skid_packet) packet_edge_index = adv_edges;
+        error_flight.push_back('{edge_index: adv_edges, error: skid_error});
         skid_full = 1'b0;
       end
     end
@@ -570,11 +627,13 @@ module uist_tmc_tb;
       if (adv) begin
         if (!in_tag) flight.push_back('{beat: beat_index, edge_index: adv_edges});
         else packet_edge_index = adv_edges;
+        error_flight.push_back('{edge_index: adv_edges, error: stim[stim_index][34]});
       end else begin
         skid_full = 1'b1;
         skid_sample = !in_tag;
         skid_packet = in_tag;
         skid_beat = beat_index;
+        skid_error = stim[stim_index][34];
       end
       presenting = 1'b0;
       beat_index++;
@@ -584,6 +643,8 @@ module uist_tmc_tb;
     // internal reset clears the pipeline and the skid at this edge
     if (rst_now) begin
       flight.delete();
+      error_flight.delete();
+      error_expected = 1'b0;
       skid_full = 1'b0;
       if (segment_switch_pending) begin
         segment_switch_pending = 1'b0;
@@ -674,6 +735,10 @@ module uist_tmc_tb;
       fail("a mark op with no transfer after it");
       return;
     end
+    if (table_error !== error_expected) begin
+      fail($sformatf("table_error is %b at the end of the case, %b expected", table_error, error_expected));
+      return;
+    end
     if (case_name == "workload") report_throughput();
     if (failed) return;
     for (int i = 0; i < 4; i++) begin
