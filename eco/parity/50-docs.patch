diff --git a/doc/interface.rst b/doc/interface.rst
index 1e37735..14ffbc0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -35,6 +35,45 @@ Output stream
   cycles after it entered the input port register. Packets and gaps give no
   output.
 
+Table error
+-----------
+
+``table_error`` tells the SoC that a sample has used a table word that
+failed its parity check (Uist-TMC specification, Table parity). It is a
+register output on the north edge, and its budget is in the
+specification's Ports table.
+
+* A flagged sample sets ``table_error`` at the tenth advancing edge after
+  it entered the input port register, the edge that moves it from S9 to
+  S10. The flag therefore rises 6 advancing cycles before that sample
+  reaches ``out_data``.
+* A flagged sample leaves with unity gain. Its output is ``sat16(y)``, the
+  polynomial's output alone (Uist-TMC specification, Arithmetic), which is
+  ``in_data`` when ``POLY_EN`` is 0.
+* ``table_error`` stays 1 until a ``TBL_ERR_CLR`` packet (0x23, data
+  ignored) moves from S9 to S10, or until a reset. The block does not say
+  which word failed.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 55 45
+
+   * - Event
+     - ``table_error`` after it
+   * - A flagged sample moves from S9 to S10
+     - 1
+   * - A ``TBL_ERR_CLR`` moves from S9 to S10
+     - 0
+   * - Internal reset
+     - 0
+   * - Any other beat, a stall
+     - unchanged
+   * - ``scan_en`` at 1
+     - the scan chain's data
+
+The firmware's repair after an error is in the Uist-TMC integration notes
+(Parity derivative).
+
 Requests that meet
 ------------------
 
@@ -91,10 +130,54 @@ register, table word or bank.
    * - Bubbles, input gaps, packets or a stall between the last sample of a
        receive gap and the first sample of the slot
      - No effect on where the sets flip.
+   * - ``TBL_ERR_CLR`` and flagged samples
+     - They act in stream order, each as it moves from S9 to S10. Flagged
+       samples ahead of the packet set ``table_error`` before the clear, and
+       those behind it set it again. With a flagged sample directly behind
+       the packet, ``table_error`` is 0 for one advancing cycle.
+   * - ``TBL_ERR_CLR`` while ``table_error`` is 0
+     - Nothing changes.
+   * - ``SWAP`` with a flagged word in the active set
+     - Samples ahead of the ``SWAP`` that use the word are flagged. Samples
+       behind it use the other set and are flagged only where they use a
+       bad word of that set. The bad word is now in the shadow set and
+       flags nothing until a later swap makes its set active again.
+       ``table_error`` keeps its value.
+   * - ``SWAP_SLOT`` armed with a flagged word in the active set
+     - Samples ahead of the one that opens the slot use the old set and are
+       flagged where they use the word. From the opening sample on, the
+       samples use the new set, as after a ``SWAP``.
+   * - A bit flips in a word of the shadow set
+     - No sample is flagged until a ``SWAP``, or the opening sample of an
+       armed ``SWAP_SLOT``, makes that set active. From then on every
+       sample that uses the word is flagged.
+   * - A word read before a ``SWAP`` and pushed into the held words by a
+       miss of the same set after a ``SWAP`` back (review PD-1)
+     - The held word keeps the word and its parity bits as that set's macro
+       showed them. A sample that later takes it from the held words is
+       flagged exactly when that word is bad, whatever the other set's
+       macro holds.
+   * - A bit flips in a stored word while a copy of it is on ``rd_out`` or
+       in a held word
+     - Samples that take the copy use the value that was read and are not
+       flagged for the flip. The flip shows from the next read of the entry.
+   * - Table write to the entry of a flagged word
+     - A ``TBL_Q`` alone writes the shadow set, so a flagged word of the
+       active set stays and keeps flagging. ``SWAP``, ``TBL_Q``, ``SWAP``
+       with no sample between writes the set that the samples use (the
+       next row), and so does the repair in the integration notes.
+   * - ``SWAP``, ``TBL_Q`` to the entry of a flagged word, ``SWAP``, with no
+       sample between
+     - The write stores the word with fresh parity bits and clears the
+       written set's records at that position, so the next sample that uses
+       the entry reads the new word from the macro and is not flagged.
+       Samples ahead of the first ``SWAP`` still read the old word and are
+       flagged.
    * - ``TBL_PTR`` write, then ``TBL_Q``
      - The word goes to the new pointer.
    * - ``TBL_Q`` twice without ``TBL_I`` between
-     - Both words take the same staged real half; the pointer steps twice.
+     - Both words take the same staged real half and its parity bit; the
+       pointer steps twice.
    * - ``TBL_Q`` with the pointer at 1023
      - The word goes to entry 255 of bank 11 and the pointer becomes 0.
    * - A packet whose ``in_data[23:16]`` is not zero, of any address
@@ -132,6 +215,28 @@ register, table word or bank.
        ``j`` is written. If the output holds a sample with ``out_ready`` at
        0 in those cycles, the pipeline holds, and the packet must already be
        at S8 in cycle ``j``.
+   * - Reset with ``table_error`` at 1
+     - ``table_error`` is 0 from the third cycle after ``core_rst_n`` was
+       first sampled low, as ``out_valid`` is. The tables keep their words
+       and parity bits, so once ``LUT_EN`` is set again a sample that reads
+       a bad word is flagged again.
+   * - Reset with a flagged sample or a ``TBL_ERR_CLR`` in flight
+     - ``table_error`` is 0 after the reset either way. A beat that moves
+       from S9 to S10 in an advancing cycle before the internal reset rises
+       still acts, and the reset then clears the flag.
+   * - An access in the first cycle after a reset
+     - ``LUT_EN`` is 0, so a sample there reads no table, is not flagged
+       and leaves ``table_error`` at 0, and a ``TBL_ERR_CLR`` there changes
+       nothing. After a ``CTRL`` packet sets ``LUT_EN``, every position
+       misses its invalid records and reads its macro, and a sample that
+       reads a bad word is flagged.
+   * - A stall while a flagged sample or a ``TBL_ERR_CLR`` is at S9
+     - ``table_error`` holds, and changes at the advancing edge that moves
+       the beat to S10.
+   * - ``table_error`` while ``scan_en`` is 1
+     - Its register is on a scan chain, so the port toggles with the
+       shifted data, and after the shift it means nothing until a reset.
+       The SoC masks it from the start of a shift until that reset.
 
 Slot swap
 ---------
@@ -162,7 +267,8 @@ Reset values
 ------------
 
 Every register's reset value is in the register map. After reset the block
-passes ``in_data`` to ``out_data`` unchanged. The tables keep their contents
-through a reset, but the block reads every bank again before it uses a word.
+passes ``in_data`` to ``out_data`` unchanged, and ``table_error`` is 0. The
+tables keep their contents and parity bits through a reset, but the block
+reads every bank again before it uses a word.
 Once ``LUT_EN`` is set again, samples find the table as the rows above for
 a reset with a packet in flight leave it.
diff --git a/doc/model.rst b/doc/model.rst
index 51bdf7b..436ca47 100644
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -45,6 +45,27 @@ Model
   ``tx_on`` 1 whose sample before had 0 (``last_tx_on``) opens a transmit
   slot, and with ``slot_armed`` set the sets flip before that sample takes
   its set. Only samples update ``last_tx_on``, which a reset sets to 1.
+* Table words are 34 bits, ``{p_i, p_q, I, Q}`` (Uist-TMC specification,
+  Table parity). A ``TBL_Q`` stores the parity of the staged ``TBL_I`` and
+  of its own data with the word, so every written word passes its check.
+  The held words and the ``rd_out`` of every macro keep whole words,
+  parity bits included.
+* A sample with ``LUT_EN`` set checks both halves of the four words that
+  its positions give it, whether they come from ``rd_out`` or from a held
+  word. If any word fails, the sample takes ``G = (0x4000, 0)`` and sets
+  ``table_error``. Its reads and records step as for any other sample, so
+  the check changes no read rate. ``TBL_ERR_CLR`` and ``reset()`` clear
+  ``table_error``, and since the model takes beats in stream order, every
+  set and clear lands in the order in which the block makes it.
+* A fault is a flip of one bit (0 to 33) of one stored word,
+  ``flip(set, position, entry, bit)``, at a point in stream order between
+  two beats. The bench flips the same bit of its SRAM model at the same
+  point in the stream, so the expected data stay bit-exact. The flip
+  changes only the stored word. A copy of it that is already on ``rd_out``
+  or in a held word keeps the value that was read, as in the block, so
+  after a flip a record's word can differ from the table. The check of
+  record words above therefore accepts any content that the word has had
+  since its last write.
 * A packet that the internal reset meets in flight is applied with
   ``cut(data, stage)``, where ``stage`` is where the packet is in the first
   cycle of internal reset. ``commit_stage(data)`` gives the first stage at
@@ -69,7 +90,7 @@ Running
    * - Command
      - Result
    * - ``make model-test``
-     - the 88 unit tests of ``model/test_tmc_model.py``
+     - the 102 unit tests of ``model/test_tmc_model.py``
    * - ``python3 model/gen_cases.py``
      - rewrites ``tests/cases``, one summary line per case
    * - ``make cases-check``
@@ -176,10 +197,28 @@ model/gen_cases.py``:
      - 436
      - 28
      - 106
-
-* All cases together: 46,524 beats and idle cycles, before the two-cycle
-  gaps that the bench adds at ``tx_on`` changes. The last three cases are
-  ECO 2's (Uist-TMC verification plan, ECO 2).
+   * - ``parity``
+     - 1,056
+     - 665
+     - 0
+     - 177
+   * - ``parity_swap``
+     - 720
+     - 8,416
+     - 0
+     - 32
+   * - ``parity_reset``
+     - 150
+     - 26
+     - 0
+     - 4
+
+* All cases together: 57,557 beats and idle cycles, before the two-cycle
+  gaps that the bench adds at ``tx_on`` changes. ``slot``, ``slot_reset``
+  and ``slot_traffic`` are ECO 2's (Uist-TMC verification plan, ECO 2),
+  and the three parity cases are the parity derivative's (Uist-TMC
+  verification plan, Parity derivative). The parity cases flip 24, 4 and 1
+  stored bits and flag 263, 18 and 74 samples.
 * ``workload``: the pattern ``L7x3,L0x6`` of the search below at its scales
   (``THERM_SCALE`` 40219, ``TRAP_SCALE`` 1031), with ``FAST_SHIFT`` 6,
   ``SLOW_SHIFT`` 26, ``ATTACK_SHIFT`` 1, ``RELEASE_SHIFT`` 8 and ``LUT_EN``
diff --git a/doc/rtl_units.rst b/doc/rtl_units.rst
index 2960cfd..b29f2f8 100644
--- a/doc/rtl_units.rst
+++ b/doc/rtl_units.rst
@@ -3,7 +3,8 @@ Uist-TMC RTL units
 
 The RTL is one module per file in ``rtl/``. The top ``uist_tmc`` carries the
 beat's control fields (kind, set bit, ``tx_on``, packet address and data)
-from stage to stage and connects the units below. A port named ``sK_name``
+from stage to stage, connects the units below and holds the
+``table_error`` port register (Table error below). A port named ``sK_name``
 is a register that holds the beat's value while the beat is at stage Sk: an
 input ``sK_`` comes from the unit before, an output ``sK_`` is a register of
 the unit itself. Every unit clocks its own registers through its own
@@ -39,10 +40,11 @@ is synchronous, and the test pin is on ``scan_en`` as for every other gate.
      - ``CTRL`` and the four shift registers (1 gate, 21)
      - ``pipe_en & (rst | s3_pkt)``
    * - ``tmc_lut``
-     - ``TBL_PTR`` and ``TBL_I`` (1 gate, 26)
+     - ``TBL_PTR``, ``TBL_I`` and the parity bit of ``TBL_I`` (1 gate, 27)
      - ``pipe_en & (rst | s7_pkt)``
    * - ``tmc_lut``
-     - records and held words of bank position ``p`` (4 gates, 132 each)
+     - records and 34-bit held words of bank position ``p`` (4 gates, 138
+       each)
      - ``pipe_en & miss[p]``
 
 The skid buffer and the set bit stay on their own clocks, since their loads
@@ -97,18 +99,62 @@ In: ``s5_sample``, ``s5_pkt``, ``s5_set``, ``s5_addr[7:0]``,
 -----------
 
 In: ``adv``, ``s7_read`` (sample with LUT_EN = 1), ``s7_pkt``, ``s7_set``,
-``s7_addr[7:0]``, ``s7_data[15:0]``, ``s7_idx_t[12:0]``, ``s7_idx_c[12:0]``.
-Out: ``s9_w00``, ``s9_w01``, ``s9_w10``, ``s9_w11`` (each ``[31:0]``).
-Holds ``TBL_PTR``, ``TBL_I``, the records, the held words, the eight macros
-``u_ram_a00`` to ``u_ram_b11`` and their gates. SRAM gate enable:
-``adv & !rst & !scan_en & (read | write)``.
+``s7_addr[7:0]``, ``s7_data[15:0]``, ``s7_data_par`` (XOR of
+``s7_data``), ``s7_idx_t[12:0]``, ``s7_idx_c[12:0]``. Out: ``s9_w00``,
+``s9_w01``, ``s9_w10``, ``s9_w11`` (each ``[31:0]``, the gain without its
+parity bits), ``s9_perr``. Holds ``TBL_PTR``, ``TBL_I``, the records, the
+held words, the eight ``fakeram7_256x34`` macros ``u_ram_a00`` to
+``u_ram_b11`` and their gates. SRAM gate enable:
+``adv & !rst & !scan_en & (read | write)``, as in release 1.5.
+
+A ``TBL_Q`` writes ``{tbl_i_par, s7_data_par, tbl_i, s7_data}``, where
+``tbl_i_par`` is loaded with ``TBL_I`` from that packet's ``s7_data_par``.
+On a miss ``held1`` takes all 34 bits of the ``rd_out`` of ``rec0.set``'s
+macro, so each held word keeps the parity of its own word.
+
+The parity check sits in S8 after the set and held-word selects, on the
+34-bit word ``s8_word[p]`` that each position gives the beat::
+
+    s8_word_bad[p] = ^{s8_word[p][33], s8_word[p][31:16]}
+                   | ^{s8_word[p][32], s8_word[p][15:0]}
+    s9_perr       <= s8_read & (s8_word_bad != 0)      at gclk_s9
+
+Every sample uses all four positions, so the check needs no corner order,
+and it reads ``s8_word`` beside the corner select without loading the
+``s9_w`` registers.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 25 20 10 45
+
+   * - Register
+     - Clock
+     - Reset
+     - Meaning
+   * - ``tbl_i_par``
+     - ``gclk_tbl``
+     - 0
+     - parity of ``TBL_I``
+   * - ``held1`` to ``held3`` ``[33:32]``
+     - ``gclk_record[p]``
+     - none
+     - parity bits of each held word
+   * - ``s8_read``
+     - ``gclk_s8``
+     - 0
+     - the beat at S8 is a sample with LUT_EN = 1
+   * - ``s9_perr``
+     - ``gclk_s9``
+     - 0
+     - the beat at S9 used a word that failed its check
 
 ``tmc_interp``
 --------------
 
 In: ``s9_w00`` to ``s9_w11``, ``s9_fr[7:0]``, ``s9_fc[7:0]``,
-``s9_unity`` (LUT_EN = 0 for the beat). Out: ``s13_g_re[15:0]``,
-``s13_g_im[15:0]``.
+``s9_unity`` (LUT_EN = 0 for the beat, or ``s9_perr``). Out:
+``s13_g_re[15:0]``, ``s13_g_im[15:0]``. ``s9_unity`` is registered into
+``s10_unity`` and rides to the unity select at S12.
 
 ``tmc_lane``
 ------------
@@ -130,3 +176,33 @@ registers (not registered again inside).
 
 In: ``s15_valid``, ``s15_out[31:0]``. Out: ``out_valid``, ``out_data[31:0]``,
 the output port register (S16).
+
+Table error
+-----------
+
+``uist_tmc`` forms ``s9_unity = !s9_lut_en | s9_perr`` and holds the
+registers below. ``TBL_ERR_CLR`` is decoded at S7 as
+``s7_pkt & (s7_addr == 0x23)`` and carried to S9 like the other control
+fields.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 25 20 10 45
+
+   * - Register
+     - Clock
+     - Reset
+     - Meaning
+   * - ``s7_data_par``
+     - ``stage_clk[7]``
+     - none
+     - XOR of ``s6_data``, the write parity of the beat's data
+   * - ``s8_err_clr``, ``s9_err_clr``
+     - ``stage_clk[8]``, ``stage_clk[9]``
+     - 0
+     - the beat is a ``TBL_ERR_CLR``
+   * - ``table_error``
+     - ``stage_clk[10]``
+     - 0
+     - the port. Cleared by ``rst`` or ``s9_err_clr``, else set by
+       ``s9_perr``, so it changes as the beat leaves S9.
diff --git a/doc/specification.rst b/doc/specification.rst
index 0fef34e..e210a98 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -23,6 +23,10 @@ Names
 * RTL modules start with ``tmc_``. The SRAM instances are
   ``u_lut/u_ram_<set><row parity><column parity>`` (``u_ram_a00`` to
   ``u_ram_b11``).
+* The parity derivative is the level ``uist_tmc_parity``, whose top module
+  is still ``uist_tmc``. It is release 1.5's design with two parity bits on
+  every table word, stored on ``fakeram7_256x34`` macros (Table parity
+  below), and a new output ``table_error``.
 
 Ports
 -----
@@ -83,6 +87,11 @@ east on the north and south edges.
      - 1, 1
      - north, west part
      - input 444.5 ps
+   * - ``table_error``
+     - out
+     - 1
+     - north, east part, west of the scan ports
+     - output 444.5 ps
    * - ``scan_in``, ``scan_out``
      - in, out
      - 24, 24
@@ -95,6 +104,9 @@ east on the north and south edges.
   upconverter's. Both are MSB first from north to south, as listed.
 * ``scan_out`` is tied low and ``scan_in`` is unread in the RTL. The scan
   stage of the flow rewires them.
+* ``table_error`` comes straight from a register (Table parity below). The
+  hand-off sheet gives it no figure, so it takes half the period, as the
+  other north ports do in func.
 
 Flow control
 ------------
@@ -152,10 +164,12 @@ Reset
   sample-path gates are open while ``rst = 1``, and 3 cycles cover the
   two-register reset pipeline with one cycle of margin.
 * After reset: every valid bit is 0, the filter states and the n-1 tap
-  are 0, set A is active, no ``SWAP_SLOT`` is armed, every configuration
-  register holds its reset value and every read-on-change record is invalid.
-  The SRAM contents are kept. ``out_data`` equals ``in_data`` ``L``
-  advancing cycles later, since the LUT and the polynomial are disabled.
+  are 0, set A is active, no ``SWAP_SLOT`` is armed, ``table_error`` is 0,
+  every configuration register holds its reset value and every
+  read-on-change record is invalid. The SRAM contents are kept with their
+  parity bits, so a word that failed its check before the reset fails again
+  once ``LUT_EN`` is set. ``out_data`` equals ``in_data`` ``L`` advancing
+  cycles later, since the LUT and the polynomial are disabled.
 * The SRAM clock gates stay closed while ``rst = 1``.
 
 Configuration packets
@@ -275,8 +289,14 @@ value, beats after it the new value. The registers are write-only.
      - 16
      - none
      - single
-     - commits ``{TBL_I, data}`` to the shadow bank at ``TBL_PTR``, then
-       ``TBL_PTR`` increments modulo 1024
+     - commits ``{p_i, p_q, TBL_I, data}`` to the shadow bank at
+       ``TBL_PTR``, then ``TBL_PTR`` increments modulo 1024
+   * - 0x23
+     - ``TBL_ERR_CLR``
+     - none
+     - ``table_error`` 0
+     - single
+     - clears ``table_error`` (Table parity below); data ignored
 
 * Shift writes take ``data`` as an unsigned number and clamp it into the
   range (``FAST_SHIFT`` written with 100 holds 18, with 0 holds 6).
@@ -401,7 +421,8 @@ Lookup (S7 to S8):
 * The four corners of a sample are ``W00 = (r, c)``, ``W01 = (r, c + 1)``,
   ``W10 = (r + 1, c)`` and ``W11 = (r + 1, c + 1)``. They lie in the four
   different banks.
-* A table word is ``{re[31:16], im[15:0]}``, each Q2.14 signed.
+* A table word is ``{p_i[33], p_q[32], re[31:16], im[15:0]}``: two parity
+  bits (Table parity below) and the gain, each half Q2.14 signed.
 
 Interpolation (S9 to S12), on re and im separately::
 
@@ -410,6 +431,8 @@ Interpolation (S9 to S12), on re and im separately::
     G  = V0  + ((fr * (V1  - V0 )) >> 8)          16 bits, Q2.14
 
 * With LUT_EN = 0 for the beat, ``G = (0x4000, 0)`` and no bank is read.
+* A sample that the parity check flags also gets ``G = (0x4000, 0)``. Its
+  banks are read as for any other sample.
 
 Lane (S3 to S12). ``x`` is the sample, ``x1`` the previous sample (0 after
 reset). Complex products are ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``;
@@ -468,10 +491,10 @@ beat's value while it is at Sk.
      - entries, read-on-change compare, SRAM gate enables; table writes
    * - S8
      - ``tmc_lut``
-     - SRAM data out, set and held-word select, corner order
+     - SRAM data out, set and held-word select, parity check, corner order
    * - S9 to S10
      - ``tmc_interp``
-     - column lerps
+     - column lerps; the parity flag joins the unity select at S10
    * - S11 to S12
      - ``tmc_interp``
      - row lerp, gain ``G``
@@ -496,18 +519,28 @@ beat's value while it is at Sk.
   base, the rounding constant).
 * With ``HORNER_STAGES = 1`` the lane pads at its front: ``h`` starts at S5,
   and ``C1``, ``B1`` and ``y`` keep the stages of the two-stage build.
+* The parity check runs in S8 on the four words after the set and
+  held-word selects, beside the corner select, and its flag ``s9_perr`` is
+  registered at S9. It joins the unity select ``!LUT_EN`` at the input of
+  the S10 register, so no select is added after S12. ``table_error`` is set
+  or cleared as the beat leaves S9. The check adds no load to the S9 word
+  registers, from which release 1.4's worst setup path starts
+  (``u_lut.s9_w00[16]`` to ``u_interp.s10_pp0_lo[0][18]``).
 
 Memories
 --------
 
-* Eight ``fakeram7_256x32`` macros (8.36 x 42 um, one read/write port, all
-  pins on one long edge on M4, clock to ``rd_out`` 0.218 ns).
+* Eight ``fakeram7_256x34`` macros (8.93 x 42.0 um, one read/write port,
+  all pins on one long edge on M4, clock to ``rd_out`` 0.218 ns). Their
+  timing and power views are those of the ``fakeram7_256x32`` of earlier
+  releases, with two more ``rd_out`` and ``wd_in`` pins (79 signal pins).
 * ``ce_in`` is ``!scan_en``. Each macro's clock passes its own clock gate,
   whose test pin is tied 0, so data is held by not clocking the macro.
 * Read-on-change with three held words. Each bank position (row parity,
   column parity) keeps four records of ``{valid, set, entry}``: ``rec0`` for
   the word that the macro of ``rec0.set`` shows on ``rd_out``, and ``rec1``
-  to ``rec3`` for three held word registers ``held1`` to ``held3``. For a
+  to ``rec3`` for three held word registers ``held1`` to ``held3`` of 34
+  bits, which keep each word with its parity bits. For a
   sample with LUT_EN = 1 at S7, each position:
 
   * hit on ``rec0``: no read; S8 takes ``rd_out``;
@@ -538,8 +571,8 @@ Memories
   carried by the ``TBL_Q`` packet's slot, which reads no bank.
 * While ``scan_en`` is 1, every SRAM gate enable, ``we_in`` and ``ce_in`` are
   0, so a shift neither clocks nor writes the tables.
-* The RTL and the bench use the project's own model of ``fakeram7_256x32``
-  (``tb/fakeram7_256x32.sv``): a write replaces the word and shows the old
+* The RTL and the bench use the project's own model of ``fakeram7_256x34``
+  (``tb/fakeram7_256x34.sv``): a write replaces the word and shows the old
   word on ``rd_out``, a read shows the word, and a clock edge with
   ``ce_in = 0`` makes ``rd_out`` unknown.
 * Power: each clocked cycle costs 2 x 1.345 pJ (rising and falling clock
@@ -549,6 +582,105 @@ Memories
   of a bank position is the share of cycles in which either of its two
   macros is clocked.
 
+Table parity
+~~~~~~~~~~~~
+
+Every table word carries an even-parity bit for each of its halves, so
+that a bit that flips in a table can be caught before its gain reaches the
+power amplifier. A ``TBL_Q`` packet writes the 34-bit word below. Each
+parity bit makes its half, together with the bit itself, hold an even
+number of ones, so the all-zero word is a valid word.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 15 85
+
+   * - Bits
+     - Field
+   * - 33
+     - ``p_i``, XOR of bits 31 to 16
+   * - 32
+     - ``p_q``, XOR of bits 15 to 0
+   * - 31:16
+     - I, the real half, from ``TBL_I``
+   * - 15:0
+     - Q, the imaginary half, the ``TBL_Q`` packet's data
+
+``tmc_lut`` keeps the parity of ``TBL_I`` in a register beside it, taken
+when ``TBL_I`` is written, and the parity of the data of every beat rides
+into S7 with the data. A ``TBL_Q`` without a ``TBL_I`` before it since the
+reset stores ``TBL_I`` = 0 with ``p_i`` = 0.
+
+Every sample with ``LUT_EN`` = 1 checks both halves of each of its four
+words. A word fails when either half holds an odd number of ones with its
+parity bit. The check runs in S8 on the word that each bank position gives
+the beat, after the set and held-word selects: the ``rd_out`` of the
+beat's macro or one of the held words. Because the held words keep their
+parity bits, the check judges the very word that the sample uses, whichever
+set's macro it was read from (review PD-1), and every sample that reuses a
+bad held word is flagged as well. A sample is flagged when any of its four
+words fails, even a corner to which its fractions give no weight.
+
+A flagged sample gets unity gain, ``G = (0x4000, 0)``, as it would with
+``LUT_EN`` = 0. The power, the filters, the index and the polynomial are
+computed as for any sample, and its banks are read and its records updated
+as usual, so the macro clocks are those of release 1.5. Samples with
+``LUT_EN`` = 0, packets and bubbles are never flagged.
+
+``table_error`` is a register on the S10 stage clock. A flagged sample sets
+it and it stays set until a ``TBL_ERR_CLR`` packet or a reset clears it.
+The sample and the packet both act as they leave S9, at the tenth
+advancing edge after they were loaded into the input port register, so
+they act in stream order. ``table_error`` therefore rises 6 advancing
+cycles before the flagged sample reaches ``out_data``. For example, with
+the beats below in stream order:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Beat
+     - ``table_error`` after the beat leaves S9
+   * - sample ``s1``, flagged
+     - 1
+   * - sample ``s2``, not flagged
+     - 1
+   * - ``TBL_ERR_CLR``
+     - 0
+   * - sample ``s3``, not flagged
+     - 0
+   * - sample ``s4``, flagged
+     - 1
+
+Parity finds any odd number of flipped bits in one half and misses any
+even number. Take the word of unity gain, I = 0x4000 and Q = 0, stored
+with ``p_i`` = 1 and ``p_q`` = 0. If bit 13 of I flips, I reads 0x6000
+and the real half holds three ones with its parity bit, so the word fails.
+If bits 14 and 13 both flip, I reads 0x2000, a gain of 0.5 (6 dB low),
+and the half still holds an even number of ones, so the word passes and
+the sample uses the wrong gain unflagged. Flips in both halves are found
+when either half has an odd count. A flip of a parity bit alone flags a
+word whose gain is intact. Only the table words are covered, in the macros
+and in the held words. The records' set and entry fields, the coefficients,
+the scales and the filter states have no check.
+
+A bit that flips in a macro shows from the next read of its entry. A copy
+of the word that is already on ``rd_out`` or in a held word keeps the
+value that it was read with, until the records drop it. The bench flips
+stored bits of its macro model in this way, between two beats in stream
+order, and the reference model applies the same flip at the same place in
+the stream.
+
+Words that were never written hold whatever the SRAM powered up with. Such
+a word can pass its check by chance and give a wrong gain unflagged, so the
+firmware loads both sets in full (1,024 words each) before it sets
+``LUT_EN``. A reset clears ``table_error`` but keeps the tables with their
+parity bits, so a bad word flags again once ``LUT_EN`` is set and a sample
+reads it. Only a table write repairs the word. The outcomes where the flag
+meets a swap, a write or a reset are in the Uist-TMC interface (Requests
+that meet), and the firmware's repair sequence in the Uist-TMC integration
+notes (Parity derivative).
+
 Read rate
 ~~~~~~~~~
 
@@ -726,6 +858,9 @@ Scan
 * A shift overwrites every register, the read-on-change records and held
   words too, while the tables stay untouched. Functional use after a shift
   starts with a reset.
+* ``table_error`` is on a chain, so the port follows the chain's data while
+  ``scan_en`` is 1, and after a shift it means nothing until that reset has
+  cleared it. The SoC masks it from the start of a shift until then.
 
 Verification figures
 --------------------
@@ -933,6 +1068,54 @@ east of the point less half the cluster's length. One cluster
 contents and places are in the Uist-TMC integration notes, Compact
 derivative.
 
+Parity derivative
+~~~~~~~~~~~~~~~~~
+
+The parity derivative ``uist_tmc_parity`` (release 1.6) is a new netlist
+and a new layout in the compact derivative's slot. It keeps that
+derivative's outline (die 143.856 x 89.910 um, 12,934 um2, 1.600:1, with
+its rows, sites and core), the arrangement of its floorplan and the pin
+position of every port of release 1.4. ``table_error`` is the only new pin,
+on the north edge between the SRAM row's east halo and the scan ports.
+
+The ``fakeram7_256x34`` is 8.93 um wide, 0.57 um more than the
+``fakeram7_256x32``, and has 79 signal pins. The pin channel of a pair,
+counted at 60% of its vertical tracks as in release 1.4, needs
+2 x 79 / (0.6 x 48.6) = 5.42 um, which release 1.4's 5.464 um channel
+still covers. With that channel and the 0.280 um gap between pairs the row
+would be 4 x (2 x 8.930 + 5.464) + 3 x 0.280 = 94.136 um, 4.56 um wider
+than release 1.4's. Every SRAM origin must stay on the 0.432 um placement
+grid, however, and 8.930 + 5.464 = 14.394 um is not a whole number of grid
+steps. The floorplan's rule therefore takes the least channel above 5.42 um
+that puts the b macro on the grid, 14.688 - 8.930 = 5.758 um (34 steps),
+and a pair gap of 9.072 - 8.930 = 0.142 um (21 steps). The row is then
+4 x (2 x 8.930 + 5.758) + 3 x 0.142 = 94.898 um, 5.32 um wider than release
+1.4's, and 100.656 um with its halos of 2.879 um. The macro area is
+3,000.5 um2 (eight 8.93 x 42.0 um).
+
+The row keeps release 1.4's east end (x = 116.792 um) and grows west, so
+that the scan ports east of it and the three control inputs west of it
+keep their places. On the placement grid its origin is x = 22.032 um and
+its east end 116.930 um, with the east halo reaching 119.809 um. The
+origin y is release 1.4's 45.744 um. The west column of free rows narrows
+from 22.3 um to about 17.0 um, and the east one from 22.2 um to about
+21.9 um.
+
+With the block's south halo of 8 rows the row and its halos, 5.616 um
+wider than release 1.4's, left 7,483.4 um2 of free rows. The netlist's
+4,637.5 um2 of cells after the scan swap then filled 61.97% of them at the
+start, within the go or no-go limit of 65%, but the first layout drew 19.58 mW on the workload, 0.43 mW more than
+release 1.4. Most of it went into setup repair after the clock tree, more
+upsized flops and more buffers, on rows 3.4 points denser than release
+1.4's. The rows therefore stop 4 rows (1.08 um) below the SRAM row instead
+of 8, which gives back 108.7 um2. The free rows are 7,592.2 um2, and the
+cells fill 61.08% of them at the start. The run record of the derivative's
+layout gives the other attempts and the density after routing.
+
+The spare clusters stand on release 1.4's 7 x 5 lattice. The row and its
+halos (x = 19.153 to 119.809 um) still cover exactly the 15 points of the
+five middle columns of the three upper lines, so 20 clusters remain.
+
 Power grid
 ----------
 
