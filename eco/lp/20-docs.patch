diff --git a/doc/rtl_units.rst b/doc/rtl_units.rst
index fa226ba..2960cfd 100644
--- a/doc/rtl_units.rst
+++ b/doc/rtl_units.rst
@@ -13,6 +13,41 @@ the unit itself. Every unit clocks its own registers through its own
 Common ports of every unit: ``clk`` (``core_clk``), ``rst``, ``pipe_en``,
 ``scan_en``.
 
+Registers that change only on a packet or a table miss have clock gates of
+their own in the low-power revision. Each gate's enable is the register's
+load condition under its stage clock and-ed with ``pipe_en``, so a stall
+freezes it as the stage clock would. The internal reset is or-ed into the
+enable of every gate whose registers take a reset value, because the reset
+is synchronous, and the test pin is on ``scan_en`` as for every other gate.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 38 40
+
+   * - Unit
+     - Registers (flops)
+     - Gate enable
+   * - ``tmc_lane``
+     - ``C5``, ``C3``, ``C1``, ``B1``, real and imaginary halves of sets A
+       and B, one gate each (16 gates, 256)
+     - ``pipe_en & (rst | pkt & addr == ADDR & set != k)`` at the stage
+       that reads the register
+   * - ``tmc_index``
+     - ``THERM_SCALE`` and ``TRAP_SCALE`` of sets A and B (4 gates, 64)
+     - ``pipe_en & (rst | s5_pkt & s5_addr == ADDR & set)``
+   * - ``tmc_state``
+     - ``CTRL`` and the four shift registers (1 gate, 21)
+     - ``pipe_en & (rst | s3_pkt)``
+   * - ``tmc_lut``
+     - ``TBL_PTR`` and ``TBL_I`` (1 gate, 26)
+     - ``pipe_en & (rst | s7_pkt)``
+   * - ``tmc_lut``
+     - records and held words of bank position ``p`` (4 gates, 132 each)
+     - ``pipe_en & miss[p]``
+
+The skid buffer and the set bit stay on their own clocks, since their loads
+start at ports and a registered enable would move them by a cycle.
+
 ``tmc_cgate``
 -------------
 
