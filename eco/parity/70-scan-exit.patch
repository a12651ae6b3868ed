diff --git a/doc/specification.rst b/doc/specification.rst
index 5869794..ab403cc 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -851,15 +851,35 @@ table writes between ``SWAP`` packets are therefore counted against the
 Scan
 ----
 
-* Every flip-flop becomes ``SDFHx*`` (QN only, so each chain inverts at every
-  stage). 24 chains of at most 400 flip-flops, balanced within a few, are
-  stitched by location after the first global placement. Chains start and end
-  near the north edge.
+* Every flip-flop except the two reset registers ``rst_a`` and ``rst``
+  becomes ``SDFHx*`` (QN only, so each chain inverts at every stage). 24
+  chains of at most 400 flip-flops, balanced within a few, are stitched by
+  location after the first global placement. Chains start and end near the
+  north edge.
+* ``rst_a`` and ``rst`` are plain flip-flops off the chains, so they follow
+  ``core_rst_n`` while the chains shift. The chains neither load nor observe
+  them: in a capture cycle ``rst`` is ``!core_rst_n`` of two edges before,
+  so a test program sets it through ``core_rst_n`` in the last two load
+  cycles.
 * Sample-path clock gates take ``scan_en`` on their test pin. The SRAM gates
   do not.
-* A shift overwrites every register, the read-on-change records and held
-  words too, while the tables stay untouched. Functional use after a shift
-  starts with a reset.
+* A shift overwrites every other register, the read-on-change records and
+  held words too, while the tables stay untouched. The chains can leave a
+  table write pending at S6 and S7, so functional use after a shift starts
+  with a reset entered as follows: ``core_rst_n`` is low in at least the last
+  two shift cycles and stays low for the reset's minimum length after
+  ``scan_en`` falls. ``rst`` is then 1 at the first edge with ``scan_en`` at
+  0, and the SRAM clock gates stay closed until every register holds its
+  reset value. With ``core_rst_n`` low in only the last shift cycle, the
+  pending write can reach a table.
+* ``in_ready``, ``out_valid``, ``out_data`` and ``table_error`` show the
+  chains' data while ``scan_en`` is 1 and up to the first edge with
+  ``scan_en`` at 0. From that edge the reset holds ``in_ready``,
+  ``out_valid`` and ``table_error`` at 0. The source keeps ``in_valid`` low
+  and the sink ignores ``out_valid`` until then.
+* The capture cycles of a scan test are functional cycles run from the
+  chains' data without a reset, so they can write table words. After a scan
+  test the firmware loads both sets in full before it sets ``LUT_EN``.
 * ``table_error`` is on a chain, so the port follows the chain's data while
   ``scan_en`` is 1, and after a shift it means nothing until that reset has
   cleared it. The SoC masks it from the start of a shift until then.
