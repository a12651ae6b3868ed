Uist-TMC integration notes
==========================

These notes are for the SoC team that places ``uist_tmc`` eight times. The
port list, register map and timing budgets are in the Uist-TMC specification;
what the neighbours see at the ports is in the Uist-TMC interface.

Views
-----

``make signoff`` builds every view from the repository. They land in
``build/uist_tmc/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``final/uist_tmc.gds``
     - cells kept as instances; the SRAMs are black boxes, since the
       platform ships no layout for ``fakeram7_256x32``
   * - Abstract
     - ``views/uist_tmc.lef``
     - supply pins on M7; M8 and M9 free
   * - Timing models
     - ``views/uist_tmc_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - each corner written in a session of its own, from an SDC without
       ``set_driving_cell``, so no port driver is counted twice
   * - Scan netlist
     - ``views/uist_tmc.v``
     - 24 chains, ``scan_in[i]`` to ``scan_out[i]``
   * - Parasitics, constraints
     - ``views/uist_tmc_*.spef``, ``views/uist_tmc.sdc``
     - the SDC names an inner clock pin as its reference pin, so it serves
       flat timing with the netlist only

Placement in the SoC
--------------------

* Die 152.064 x 95.040 um. The west edge faces the CFR, the east edge the
  upconverter; their bit orders are MSB first from north to south.
* ``tx_on``, ``core_rst_n`` and ``scan_en`` enter on the west part of the
  north edge, the scan ports on its east part, ``core_clk`` at the middle of
  the south edge.
* The block's M7 straps are its supply pins. The SoC's M8 straps are assumed
  every 20 um for each rail; the block's own static drop at those feed points
  is 0.64% on the signoff workload, so 2.36% of the 3% budget is left to the
  SoC grid above it.
* Clock latency to the registers is 179.6 ps at SS and 109.0 ps at FF (mean
  arrival). Port budgets count from that mean arrival.

Clock, reset and scan
---------------------

* ``core_clk`` is the only clock. ``core_rst_n`` is synchronous and must be
  low for at least 3 cycles. ``in_ready`` can rise 3 cycles after the first
  cycle in which ``core_rst_n`` is high again.
* The sample path freezes on ``out_ready`` through clock gates; ``out_ready``
  must meet its 356 ps input budget.
* In shift mode (``scan_en = 1``, 100 MHz) every chain inverts at each flop,
  because the scan flops have only a QN output. The SRAMs are neither clocked
  nor written while ``scan_en`` is 1. After a shift, functional use starts
  with a reset.

Latency and the observation path
--------------------------------

A sample reaches ``out_data`` 16 advancing cycles after it entered the input
port register, in every configuration. An observation path that compares the
output with the input aligns on that figure. Each configuration packet costs
one cycle of throughput and gives no output.
