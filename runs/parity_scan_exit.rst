Parity derivative: scan exit (release 1.7.1)
============================================

On release 1.7 of ``uist_tmc_parity`` the two reset registers ``u_ctrl.rst_a`` and ``u_ctrl.rst`` were scan flops
on chain 0, like every other flop but the spares. At the end of a shift they held chain data, and ``core_rst_n``
reached ``rst`` only at the second edge after ``scan_en`` fell. The SRAM gate enables (``adv && !rst &&
!scan_en``) and write enables (``!scan_en && write_position && set``) depend only on flops that the chains load,
so a shift that left a ``TBL_Q`` packet at S7, with the table pointer and the I half loaded, wrote that word with
good parity at the first edge after ``scan_en`` fell, and a second packet at S6 at the next edge. ``core_rst_n``
low throughout made no difference, and no sample was flagged afterwards.

Release 1.7.1 takes the two registers off the chains, so they follow ``core_rst_n`` while the chains shift. With
``core_rst_n`` low in the last two shift cycles, ``rst`` is 1 at the first edge with ``scan_en`` at 0, the SRAM
clock gates stay closed, and that edge clears every register with a reset value. The change is an ECO on release
1.7's routed database, since the recovery stage's layout is the one that was signed off for power.

The scan-exit stage
-------------------

``flow/parity_scan_exit.tcl`` is the level's new last stage and reads the recovery stage's database. For each of
the two flops it finds the chain's next scan input on the flop's output net (the only branch that reaches just SI
pins, scan-only buffers or a ``scan_out`` port), moves it to the flop's own scan input net, and rebuilds the flop
as the plain ``DFFHQN`` of the same drive at the same origin. The plain flops are narrower, so the rows stay
legal. The touched nets are rerouted incrementally, as in the recovery stage.

::

    u_ctrl.rst$_DFF_P_: u_ingress.skid_x\[23\]$_DFFE_PP_/SI moved from _0729_ to u_ingress._038_
    u_ctrl.rst$_DFF_P_: SDFHx2_ASAP7_75t_L to DFFHQNx2_ASAP7_75t_L at (3.78, 44.82) um
    u_ctrl.rst_a$_DFF_P_: u_ingress.skid_x\[26\]$_DFFE_PP_/SI moved from _0740_ to u_ingress._034_
    u_ctrl.rst_a$_DFF_P_: SDFHx1_ASAP7_75t_L to DFFHQNx1_ASAP7_75t_L at (2.268, 49.68) um
    SCAN_EXIT flops 2 rerouted_nets 10: clknet_leaf_29_core_clk, u_ctrl._01_, _0729_, clknet_leaf_30_core_clk, ...
    SCAN_EXIT drc_markers 0 wiring_faults 0

The stage readings before and after the change (the margin reading at SS, the flow's hold at FF) did not move, so
no closing round ran.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage reading
     - Recovery stage (release 1.7)
     - Scan-exit stage
   * - func SS setup / hold
     - +0.8 / +24.3 ps
     - +0.8 / +23.8 ps
   * - func FF setup / hold
     - +217.9 / +6.0 ps
     - +218.0 / +6.0 ps
   * - func TT hold
     - +13.9 ps
     - +12.8 ps
   * - shift SS / FF hold
     - +24.4 / +6.0 ps
     - +23.8 / +6.0 ps
   * - clock latency at SS, spread, clock-pin slew
     - 153.3 to 211.0 ps, 57.7 ps, 60.1 ps
     - the same

Sign-off
--------

``make parity-signoff-run SIGNOFF_ARGS=--record`` on the new layout gave SIGNOFF PASS (29 checks passed;
``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` not applicable, the last because the run wrote the
rows). The rows of ``uist_tmc_parity`` in ``runs/signoff.csv`` changed in three figures only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Release 1.7
     - Release 1.7.1
   * - Power at TT on the workload
     - 19.2746 mW
     - 19.2745 mW
   * - Setup at SS / hold at SS, TT, FF
     - +42.0 / +32.3, +18.9, +10.8 ps
     - the same
   * - Shift setup at SS / hold at FF
     - +5.57 ns / +10.8 ps
     - the same
   * - Clock skew, latency at SS, clock-pin slew at TT
     - 14.0, 188.8, 41.7 ps
     - the same
   * - Cell area
     - 5,076.41 um2
     - 5,076.26 um2
   * - Timed endpoints
     - 17,418
     - 17,414
   * - Wire, IR drop
     - 174,630 um, 0.88%
     - the same

The hold slack at the ``core_rst_n`` port register at FF is +35.6 ps (``make parity-reports``). In the renewed
Liberty views the hold requirement of ``core_rst_n`` rises by 4.3 ps at FF and 13.3 ps at SS, and its setup
requirement falls by 5.5 and 16.3 ps, because the register lost the scan multiplexer. Other pins move by a few
tenths of a ps at most, from the rerouted clock leaves.

The check
---------

``make parity-scan-exit`` (``scripts/own/scan_exit.py``) traces the chains of the final netlist and writes five
shift patterns. The first four leave a ``TBL_Q`` packet at S7 (``s7_addr`` 0x22, ``s7_data`` 0xBEEF) and another
at S6 (0xCAFE) with ``tbl_ptr`` 5 and ``tbl_i`` 0x1234. They write into set B, into set A at entry 0 (which the
traffic reads), the same with ``rst_a`` at 1, and with ``in_ready`` and ``out_valid`` at 1. The fifth sets every
chain bit at random. Before each pattern all 2,048 words are written into the SRAM model with even parity on each
half. ``core_rst_n`` is random during the shift, high in the cycle before the last two and low in those two and for
3 cycles after ``scan_en`` falls. The check then compares every word with its preload, counts SRAM clock edges from
the start of the shift to the end of the reset, requires ``in_ready``, ``out_valid`` and ``table_error`` at 0 in
every reset cycle after the first edge with ``scan_en`` at 0, and runs 200 samples through the LUT, whose outputs
must equal those of the same samples before the shift.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Netlist, exit
     - Words written
     - Outputs wrong (of 200)
     - Verdict
   * - release 1.7 (recovery stage), two low cycles
     - 2, 2, 1, 2, 0 (the five patterns)
     - 0, 200, 0, 0, 0
     - EXIT FAIL, 5 faults
   * - release 1.7.1, two low cycles
     - 0 in every pattern
     - 0
     - EXIT PASS
   * - release 1.7.1, one low cycle
     - 1, 1, 1, 1, 0
     - 0, 200, 0, 0, 0
     - EXIT FAIL, 4 faults

On release 1.7's netlist the first pattern writes entry 5 of ``u_ram_b00`` as 0x3_1234_BEEF (preload
0x1_4C19_0D0F) and entry 6 at the next edge, as the hazard was described, and the random pattern leaves a port
register at 1 in one reset cycle. The run with one low cycle shows that the two cycles of the exit sequence are
needed: ``rst`` is still 0 at the first edge, and the S7 packet's word is written. Both failing runs are the check's
self-test (``make parity-scan-exit-self-test``).

The chain and flush checks now take the two registers as named exceptions (``OWN_OFF_CHAIN``): 24 chains of 174 to
176 flops (chain 0 lost both), 4,201 scan flops, flush passing. Naming ``rst_a`` on release 1.7's netlist fails
the chain check, since no plain flop of it exists there.

Not done
--------

* No fault coverage was measured, before or after. With the two flops off the chains, ``rst`` in a capture cycle
  is ``!core_rst_n`` of two edges before, so a test program that holds ``core_rst_n`` through load and capture
  leaves either the reset side of the synchronous resets or the reset registers' data logic untested.
* The check ran on the parity derivative only. The other levels share the reset pipeline and the SRAM enable
  terms, and their release notes carry the hazard.
* Power by cell role was not renewed for two flops.
