Uist-TMC own checks
===================

These checks measure the targets of the Uist-TMC specification that the
sign-off command does not measure. Each check is one script in
``scripts/own/`` and one make target. ``make own`` runs them all, and ``make
own-self-test`` runs each one on a damaged copy of its own input and passes
only if the check then fails with its own message. Each check prints its
figures with the file or run that it read and ends in PASS or FAIL. A missing
input, an unread line, a simulator that does not finish or a sign-off report
without the expected section is a FAIL.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 18 18

   * - Target
     - Check
     - Reads
     - Limit
     - Seen to fail on
   * - ``own-slvt``
     - Cells whose name ends in ``_SL`` over all standard cells. Tap, fill
       and decap cells and the macros are not counted.
     - Final netlist.
     - At most 25%.
     - A copy with every LVT and RVT cell swapped to SLVT: 100.00%.
   * - ``own-srampower``
     - Power of each macro ``u_lut/u_ram_<set><row><column>``. The active
       set is a command-line argument (``OWN_ACTIVE_SET``, default ``a``,
       since the workload leaves set A active).
     - ``power/instances.tsv`` of the sign-off run, and the run, mode and
       corner that its ``report.json`` names for the power check.
     - Active set at most 2.5 mW each, shadow set at most 0.3 mW each.
     - A table in the sign-off format with ``u_ram_a00`` at 3 mW: 7 of 8
       within their limits.
   * - ``own-chains``
     - Trace from each ``scan_in[i]`` through SDFH ``SI`` pins, buffers and
       inverters to ``scan_out[i]``. Prints each chain's flops and inversion,
       and the spread.
     - Final netlist; the kit's Liberty for pin directions and buffer
       functions.
     - 24 whole chains of at most 400 flops; every SDFH flop on a chain; no
       other flip-flop or latch.
     - A copy with one SDFH ``SI`` pin tied low: chain 15 broken after 84
       flops, 75 SDFH flops on no chain.
   * - ``own-flush``
     - Shift at 100 MHz with ``scan_en = 1`` from an unknown state: 656 random
       bits into every chain, and 256 bits out of each compared with its input
       delayed by the chain's length and inverted as the trace gives.
     - Final netlist, cell models written from the kit's Liberty, the
       project's models of ``fakeram7_256x32`` and ``ICGx2_ASAP7_75t_L``.
     - Every compared bit of every chain.
     - A copy with one SDFH ``SE`` pin tied low: chain 15, 151 of 256 bits
       wrong.
   * - ``own-shift-quiet``
     - Reset, then one table word written to each of the eight macros by
       ``TBL_PTR``, ``TBL_I`` and ``TBL_Q`` packets (set B, ``SWAP``, set A),
       then 2,000 shift cycles with random ``scan_in`` and random values on
       every other input.
     - As ``own-flush``; the model's word array (``memory``) is read by
       hierarchical name, never written.
     - Each preloaded word in place before the shift; during the shift no
       edge on any macro ``clk`` pin, ``we_in`` and ``ce_in`` at 0; no word
       of any macro changed.
     - A copy with the test pin of ``u_ram_a00``'s clock gate on
       ``scan_en``: 2,000 ``clk`` edges in 2,000 shift cycles. A copy with
       ``we_in`` of ``u_ram_b11`` tied low: preloaded word missing.
   * - ``own-irpoints``
     - Writes the ``[power]`` sources of the sign-off configuration:
       ``sources.VDD`` and ``sources.VSS`` as TOML lines, printed and written
       to the build folder.
     - Final DEF: the M7 shapes of the ``VDD`` and ``VSS`` pins.
     - At least one feed point per rail.
     - A copy with the ``VSS`` pin shapes on M6: no M7 pin shape of ``VSS``.
   * - ``own-xreset``
     - Four-state run of the RTL from an unknown state. After ``core_rst_n``
       is low for the minimum of 3 cycles, ``in_ready`` and ``out_valid`` are
       checked in every cycle, and ``out_data`` in every cycle with
       ``out_valid = 1``, through traffic at reset values, a full set B with
       coefficients and scales, ``SWAP``, and LUT and polynomial on.
     - The RTL files of the design description, the project's models.
     - No unknown bit; at least one output sample.
     - A copy of the RTL without the reset of ``out_valid`` in
       ``tmc_egress``: ``out_valid`` unknown at 4.450 ns.

Assumptions
-----------

* Feed points: the SoC's M8 straps run horizontally, one per rail every
  20 um, ``VDD`` at 20k um and ``VSS`` at 20k + 10 um above the die's lower
  edge. Each crossing with an M7 pin shape gives a point at the shape's
  centre line.
* The preload of ``own-shift-quiet`` uses configuration packets only. The
  specification gives the SRAM model no backdoor, so none is used.
* Gate-level cell models are written at run time from the kit's typical
  Liberty into the build folder and never committed. They have no delay;
  flip-flops and latches update by non-blocking assignment, so a zero-delay
  clock tree cannot race the data.

Not written
-----------

* Core utilisation: the sign-off placement check gives ``utilisation_pct``
  (cells, taps and macros over the core), which an own script would copy.
* Clock skew and insertion delay per mode and corner: the sign-off timing
  checks give ``clock_skew_ns`` and ``clock_latency_ns`` and judge the
  arrivals in the ``clocks`` check, which an own script would copy.
* Total SRAM power: the goal ``macro_power_mw`` of the sign-off
  configuration bounds it.

Runs
----

No final netlist, final DEF or sign-off power run exists yet. The runs below
read the place stage's database (density 0.60, seed 1) on the synthesized
netlist, written out as Verilog, and the RTL of this checkout.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``own-slvt``
     - PASS, 0.00% SLVT of 32,297 standard cells.
   * - ``own-chains``
     - PASS, 24 chains of 159 or 160 flops (3,830 flops), spread 1.
   * - ``own-flush``
     - PASS, 256 bits of each of the 24 chains, seed 1.
   * - ``own-shift-quiet``
     - PASS, 8 macros, 0 ``clk`` edges in 2,000 shift cycles, seed 1.
   * - ``own-irpoints``
     - PASS, 56 ``VDD`` and 70 ``VSS`` feed points from 14 shapes per rail.
   * - ``own-xreset``
     - PASS, 2,199 cycles, 1,045 output samples, no unknown bit, seed 1.
   * - ``own-srampower``
     - Not run: no sign-off power run yet.
