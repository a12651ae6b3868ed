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
   * - ``views-check``
     - Hand-off views (``scripts/check_views.py``, run by ``make
       views-check``, which ``make signoff`` runs after ``make own``). The LEF has the DEF's pins with
       the same direction, edge, layer and rectangle, and obstructions that
       cover the die on M1 to M7 and on no other metal or cut layer (the
       implant layers are listed, not judged). Each Liberty model has
       ``core_clk`` as its one clock pin, setup and hold arcs on every other
       input and a clock-to-output arc on every output. In the SS model, at
       ideal edges and 5 fF, every input's setup plus its budget and every
       output's clock-to-output plus its budget fit in the period. The
       budgets count from the mean clock arrival at the registers, so the
       model's latest clock-tree path is added to the inputs and its
       earliest taken off the outputs. ``scan_en`` is held by case analysis
       in mode func and has no arc, so it is not judged.
     - LEF and Liberty of the views build, the last stage's DEF, the kit's
       technology LEF, the specification's limits (period and budgets) and
       the func SDC (case analysis).
     - The DEF's pins exactly; 889 ps.
     - ``make views-self-test``: a copy with ``in_data[0]`` one M4 track
       off, an M8 obstruction, no setup arc on ``in_valid`` and
       ``scan_out[8]`` 500 ps later at SS. All four are caught.
   * - ``own-macro-clocks-*``
     - Macro clock rates (``scripts/own/macro_clocks.py``, with
       ``macro_clocks_tb.sv``). A bench run of a design description, on a
       routed netlist with the kit's cell models or on the RTL, with a monitor
       that prints every rising edge at the ``clk`` pin of the eight
       ``u_lut`` macros. Edges are counted from ``window_start_ns`` up to
       ``window_end_ns``, and each macro's rate and power (2 x 1.345 pJ a
       clocked cycle plus 0.13 mW) are printed. The bench run itself must
       pass.
     - The netlist or RTL, the design description's bench and cases, the
       project's SRAM and clock-gate models.
     - Each active-set macro at most 2.5 mW and a per-mille line that
       follows the design description's period: 760 at 889 ps, 717 at
       813.8 ps ((2.5 - 0.13) mW over a macro clocked in every cycle, to the
       nearest per mille, never above 760). Each shadow-set macro at most
       0.3 mW. The shadow macros of ``frequent_writes`` and the active
       macros of the grade's ``swap_write_mix`` case are reported only,
       since their rates come from write rates outside the usage limits.
       With ``--model-figures`` every macro's count must equal the model's.
     - ``make own-macro-clocks-self-test``: release 1.0's netlist on the
       ``frequent_writes`` run, ``u_ram_b00`` at 800 per mille and 2.551 mW.
       ``make own-macro-clocks-1229-self-test``: the ``swap_two_writes``
       case passes at 889 ps and fails at 813.8 ps (750 per mille,
       2.609 mW). Also a run without a window, a failed bench run, a missing
       netlist, an unread edge line, a model figure changed and a missing
       case.
   * - ``own-hold-reserve``
     - Sign-off's worst hold slack at FF, in every mode, at least the
       reserve that the integration notes keep for flat timing of eight
       copies.
     - ``report.json`` of the sign-off run (``hold_slack_<mode>_FF_ns``).
     - At least 6 ps.
     - A copy of the report with hold at FF in func at 5.5 ps.
   * - ``grade-margin``
     - Setup at SS in the grade's margin reading (the layout tool's
       crosstalk term alone) of the final database, from the swap stage's
       log (``scripts/own/margin_reading.py``).
     - ``build/uist_tmc_1229/swap/swap.log``.
     - No setup miss (at least 0 ps).
     - ``make grade-margin-self-test``: the reading of the same log before
       the swap, -24.9 ps.
   * - ``grade-liberty-self-test``
     - The grade's swap stage stops on an instance with a signal pin and no
       Liberty cell at some corner (``flow/grade_swap.tcl``). This is a
       check inside the stage, so its self-test runs the stage.
     - The routed database that the stage starts from.
     - Every such instance has a cell at SS, FF and TT.
     - A copy of release 1.1's database with ``u_power.s3_p[30]`` on its
       twin of the kit's SRAM-row flavour (``scripts/damage_liberty.tcl``).
   * - ``eco1-clear-mutants``
     - Mutants of ECO 1's clear condition (``scripts/own/clear_mutants.py``):
       13 edits of ``tmc_lut.sv`` in the patched copy (set compare inverted,
       clear stuck at 0 or 1, per record, wrong record's set bit, wrong
       position), each run through the bench runs ``frequent_writes``,
       ``write_rule``, ``swap`` and ``config`` and the macro clock count on
       the RTL.
     - The patched copy.
     - Every mutant fails a run or the count; the copy without a mutant
       passes all.
     - A selection of the ``config`` run alone: 11 of 13 survive.

Plan check
----------

``make plan-check`` holds the floorplan, the placed design and the flow's
layer settings to the frozen outline of the specification's Floorplan
section and to its Scan section. CI runs it after placement. It is plain
Python (``scripts/check_plan.py``) on DEF and LEF text and needs no layout
tool. It reads ``floorplan/1_floorplan.def``, ``floorplan/2_pdn.def``,
``place/uist_tmc.def`` and the stitch list ``place/reports/scan_chains.txt``
under ``BUILD_DIR``, the Tcl scripts in ``flow/``, and the kit's cell, SRAM
and technology LEFs. A routed DEF can be added with ``PLAN_ROUTED_DEF`` for
the metal and supply checks. Each check prints one PASS or FAIL line with
its figure and the file it read, and the script exits 1 on any failure or on
any input that it cannot read. It builds nothing, so a missing DEF is a FAIL.

``make plan-self-test`` (``scripts/damage_plan.py``) writes one damaged copy
per class into ``PLAN_SCRATCH`` and passes only if the named check, which
passes on the real input, then fails.

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 30

   * - Class
     - Holds
     - Reads
     - Seen to fail on
   * - outline
     - Die 151.200 x 94.500 um (1.6:1, west and east short), core (2.160,
       2.160) to (149.040, 92.340) um, 334 rows of 0.270 um and 2,720 sites
       of 0.054 um.
     - Floorplan and placed DEF.
     - A die of 152.064 x 95.040 um.
   * - utilisation
     - Standard cells of the netlist plus the eight macros, by their LEF
       sizes, over the core area from the rows. 53% within 0.5 points. Taps
       and endcaps (``SOURCE DIST``) are not counted, as in the floorplan
       log.
     - Floorplan DEF.
     - Every fourth netlist cell removed: 45.16%.
   * - macros
     - ``u_ram_a00``, ``b00``, ``a01``, ``b01``, ``a10``, ``b10``, ``a11``,
       ``b11`` from west to east. ``a`` is FN (MY) and ``b`` is N (R0),
       FIXED or FIRM, inside the core. One row whose top is less than one M4
       pitch (0.048 um) below the core's north edge. An 8.056 um channel
       between the two macros of each pair. Origin y on the 0.048 um M4
       track grid and origin x on the 0.432 um placement grid.
     - Floorplan and placed DEF.
     - ``u_ram_a00`` flipped to N.
   * - halos
     - No row and no placed standard cell within 4.028 um (x) or 2.160 um
       (y) of an SRAM. The four soft placement blockages, 5.400 um deep,
       under the channel mouths.
     - Floorplan and placed DEF. The blockages in the floorplan DEF only.
     - A row two rows below ``u_ram_a00``.
   * - pins
     - Edges and orders of the specification's Ports table, by
       ``scripts/check_pins.py``.
     - Floorplan and placed DEF.
     - ``in_data[5]`` and ``in_data[6]`` swapped.
   * - scan
     - 24 chains from ``scan_in[i]`` through ``SI`` and ``QN`` of SDFH
       flops, buffers and inverters to ``scan_out[i]``, at most 400 flops
       each. Every SDFH flop on exactly one chain. An even number of
       inverters between two flops. The traced order equals the stitch list.
     - Placed DEF (``NETS``), stitch list.
     - The ``SI`` pins of the second and third flop of chain 0 exchanged:
       one flop on no chain.
   * - settings
     - Every ``set_routing_layers -signal`` is M2-M7 and every ``-clock``
       lies within M2 to M7. Every bottom routing layer is M2 and every top
       routing layer M7. The flow sets each of the four at least once.
     - ``flow/*.tcl``.
     - A copy of ``place.tcl`` with ``-signal M2-M8``.
   * - metal
     - No pin shape, wire or via on M8, M9 or Pad.
     - Every DEF read.
     - The ``in_valid`` pin moved to M8.
   * - supply
     - Every ``VDD`` and ``VSS`` pin shape on M7, at least one per net.
     - Power-grid and placed DEF.
     - One ``VDD`` pin shape moved to M6.

The checks that the self-test does not damage were each seen to fail once
on a copy made by hand: the die turned by 90 degrees (aspect), the first row
removed (core, rows), ``u_ram_a00`` renamed (order), an SRAM set to PLACED
(status) or moved 10 um north (inside core), an SRAM moved down by one row
(north row, y grid, cells in the halos), ``u_ram_b01`` moved east by
0.432 um (pairs), one mouth blockage removed, a chain buffer turned into an
inverter (inversion), the chain limit lowered to 150 (chains), the
``route_args`` of ``flow/common.tcl`` without layers (settings present), a
routed M7 wire and an M6-M7 via moved up to M8 and M7-M8 (metal), the
``VSS`` pin removed (supply), and a missing DEF, stitch list or LEF folder.

Buffers, inverters and scan flops are recognised by their names (``BUF*``
and ``INV*`` with pins ``A`` and ``Y``, ``SDFH*`` with ``SI`` and ``QN``),
because the cell LEFs carry no pin directions. A chain through any other
cell is reported broken. The settings check reads literal layer names in
``flow/*.tcl`` only. A layer set through a variable is a FAIL, and Tcl
outside ``flow/`` is not read.

The first trial of the frozen outline kept the first pass's 7.776 um
channel. There only ``u_ram_a00`` was on the 0.432 um grid, and the M5
straps of six macros' grids sat 8 to 40 nm off the M5 tracks, which the
check failed. The floorplan now widens the channel to 8.056 um and sets the
pairs 0.280 um apart, so every origin is on the grid (the specification's
Floorplan section). On that floorplan every check passes and all nine
damages of ``make plan-self-test`` are caught.

Power groups report
-------------------

``scripts/own/power_groups.py`` is a report, not a check: it has no limit
and no PASS or FAIL. It groups the per-instance power of a sign-off run
(``power/instances.tsv``) by cell role, with the routed netlist of the same
layout for the connections. ``make power-groups-1.1`` writes release 1.1's
report to ``build/reports/power_groups_1.1.txt`` (and the figures to
``power_groups_1.1.json``). ``make lp-power-groups`` writes release 1.1
beside the low-power revision, group by group with the deltas, to
``build/reports/power_groups_lp.txt``; ``LP_POWER_RUN`` and
``LP_POWER_NETLIST`` name the revision's run folder and netlist. The script
itself takes ``--run DIR --netlist V [--label NAME]``, or two such sets with
``--compare``.

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - Group
     - Holds
   * - Roles
     - Every row of the table in exactly one role: flops, clock gates,
       clock-tree buffers, SRAM macros, hold buffers, repair buffers, port
       buffers, combinational logic, fillers and taps. The roles are also
       added up into the sign-off report's clock, sequential, combinational
       and macro groups and shown beside ``report.json``.
   * - Flops
     - By master, and by the nearest clock gate upstream of the ``CLK`` pin:
       register gates (top 15 by power), stage gates (``g_stage[*]``) and
       flops on the ``core_clk`` tree without a gate.
   * - Buffers
     - Every buffer and inverter outside the clock tree by naming prefix and
       the role it went to. Repair buffers are ``rebuffer*``, ``split*``,
       ``load_slew*`` and any other buffer or inverter without a
       hierarchical, top-level (``_N_``), ``remap*``, ``eco*``, ``hold*``,
       ``input*`` or ``output*`` name.
   * - Hold buffers
     - Chains followed from each hold buffer not driven by another one,
       through further hold buffers, to the end pins: ``SI``, ``D`` or ``SE``
       of a flop, an SRAM input, a clock gate's ``ENA`` or ``SE``, other
       logic, an output port. Other buffers and inverters at the end are
       looked through. A chain whose ends fall in more than one class is
       mixed.
   * - Clock tree
     - Buffers and inverters reached from the ``core_clk`` port through
       buffers and clock gates (whatever their names), by master, by level
       (1 is driven by the port net, and a gate is a level), and by what they
       drive: leaf buffers drive flop clock pins.
   * - Clock gates
     - SRAM gates (``GCLK`` reaches a macro ``clk`` through buffers), stage
       gates, register gates.
   * - SRAMs, units
     - Each macro with its leakage; combinational logic by the first
       hierarchy component, with ``top`` for ``_N_`` cells and names without
       hierarchy (``remap*``, ``eco*``) in their own rows.

Every section ends in a sum, and the total must equal the table's sums
within 1e-9 W. The script exits 1 on a missing or unfinished table, a line
that it cannot read, an instance of the netlist missing from the table or on
another master, a table row missing from the netlist that is not a filler or
tap of no power, a pin of unknown direction, a clocked cell of no known kind,
or a sum that differs. The netlist is read with ``scripts/own/netlist.py``;
pin directions come from the kit's pin names (``Y``, ``QN``, ``GCLK``,
``CON``, ``SN``, ``rd_out`` are outputs). A run takes about 5 s on release
1.1.

Low-power revision
------------------

The revision keeps release 1.1's function, pins and SRAM enables, so three
short checks hold it to release 1.1 where sign-off does not compare the two.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Target
     - Check
     - Self-test
   * - ``lp-copy-check``
     - ``scripts/own/lp_copy_check.py`` compares the revision copy's
       ``tb/``, ``model/``, ``tests/`` and ``design.json`` with release
       1.1's patched copy byte for byte, so that the released bench and
       cases run unchanged on the revision. A changed, missing or extra
       file fails it.
     - a scratch copy with one digit of ``tests/cases/workload.exp``
       changed must fail
   * - ``lp-macro-clocks-equal``
     - ``scripts/own/macro_clocks_equal.py`` reads the macro clock counts of
       the revision's and release 1.1's routed netlists on the workload and
       the frequent-write input and fails unless every macro's per-mille
       count and power are equal. Each log carries the hash of its netlist,
       so a log of an older netlist fails too.
     - copies with another hash, one figure changed by one unit, or one
       figure dropped must fail
   * - ``lp-lef-compare``
     - ``scripts/compare_lef.py`` compares the revision's LEF with release
       1.1's: size, every pin's direction, use, layers and shapes, and
       every obstruction. A line it cannot read fails it.
     - copies with a pin moved or dropped, the size changed or an unknown
       line must fail

The other own checks run on the revision's layout as they run on the
releases (``make lp-own``).

Compact derivative
------------------

The derivative is release 1.3's netlist in a new floorplan with spare
cells. Three things change in the own checks. One check is added for the
spare cells. The plan check holds the derivative's floorplan to an outline
table of its own. The chain and flush checks leave the spares out.
``make compact-own`` runs the checks of ``make own`` on the derivative's
routed layout, with its sign-off run for the reports. It then runs the
macro clock counts on the workload and the frequent-write input, their
equality to release 1.3's, and the spare-cell check, each with its
self-test.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Target
     - Check
     - Self-test
   * - ``compact-spares``
     - ``scripts/own/spare_cells.py`` reads the final DEF and netlist with
       ``--clusters 20``. Every cluster ``spare_c00`` to ``spare_c19`` must
       be whole: its 12 cells of the plan, each of its master. Every input
       of the gates and of the flop, ``D``, ``SI`` and ``SE`` included,
       must be on the cluster's tie net ``spare_cNN_lo``, and that net may
       reach nothing else. Every output must be open. The flop's ``CLK``
       must be on a net driven by a ``clkbuf*`` cell of the tree
       (``--before-tree`` also accepts ``core_clk``, for a DEF before the
       tree). Every spare must be FIXED, and the DEF and netlist must hold
       the same spares with the same connections. The check prints the
       count by master and each cluster's west end and status (240 cells,
       20 clusters whole). A level without spares is checked with
       ``--clusters 0``, where any ``spare_*`` cell fails it.
     - the undamaged DEF must pass, and five damaged copies, each damaged at
       ``spare_c10``, must each fail with their own error: ``nor1``
       removed, ``nand0 A`` moved to the tie net of ``spare_c11``, ``inv0
       Y`` joined to the tie net, the flop's ``CLK`` moved to the tie net,
       and ``xor0`` PLACED in place of FIXED
   * - ``compact-macro-clocks-equal``
     - ``scripts/own/macro_clocks_equal.py`` on the macro clock counts of
       release 1.3's and the derivative's routed netlists, on the workload
       and the frequent-write input, as ``lp-macro-clocks-equal`` does
       for release 1.3 against release 1.1.
     - as ``lp-macro-clocks-equal``

Plan check of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_plan.py`` holds each level to its own outline table
(``--outline``, ``PLAN_OUTLINE`` in make). The ``block`` table is release
1.0's frozen outline, which releases 1.0 to 1.3 keep. The ``compact`` table
is the derivative's (Uist-TMC specification, Floorplan, Compact derivative).
``make compact-plan-check`` runs the check on the derivative's folder, with
the routed DEF for the metal and supply checks.
``make compact-plan-check-placed`` runs it for CI after placement, and
``make compact-plan-self-test`` runs the self-test. Figures that a table
sets to none are not checked for that level.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Class
     - Block
     - Compact
   * - outline
     - Die 151.200 x 94.500 um, core (2.160, 2.160) to (149.040,
       92.340) um, 334 rows, 2,720 sites
     - Die 143.856 x 89.910 um (1.6:1, west and east short), core (2.160,
       2.160) to (141.696, 87.750) um, 317 rows, 2,584 sites
   * - utilisation or density
     - Utilisation of the floorplan DEF: 53% within 0.5 points
     - Free-row density of the scan-swapped DEF
       (``floorplan/3_scan_swap.def``, given with ``--swapped``): every
       standard cell, taps, endcaps and spares included, over the rows'
       area, as ``flow/scan_swap.tcl`` prints it. 59.28% within 0.5
       points. The utilisation is not checked.
   * - macros
     - 8.056 um channels
     - 5.464 um channels, and the gap between neighbouring pairs at
       0.280 um
   * - halos
     - 4.028 um (x) and 2.160 um (y), mouth blockages 5.400 um deep
     - 2.732 um (x) and 2.160 um (y), mouth blockages 5.400 um deep
   * - spares
     - none (no spare cluster)
     - 240 ``spare_*`` cells (20 clusters of 12), each FIXED or FIRM and
       whole on a row, none overlapping the SRAM row with its halos up to
       the core's north edge. Checked in the floorplan and placed DEFs.
   * - pins
     - Edges and orders; ``core_clk`` within ``check_pins.py``'s 5% of
       the width from the middle of the south edge
     - Edges and orders; ``core_clk`` within one M5 pitch (0.048 um) of
       the middle of the south edge
   * - scan
     - As in the Plan check section
     - As for the block. Spare flops are left out by name: 4,170 of 4,170 SDFH flops
       on a chain, 20 spare flops left out.

The settings, metal and supply checks are the same for both levels. On the
derivative's layout every check passes, and the routed DEF has 13 VDD and
13 VSS pin shapes, all on M7. The self-test (``scripts/damage_plan.py
--outline compact``) makes the damages of its level's table: the block's
nine, less ``utilisation``, plus four of its own. All 12 are caught:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Class
     - Damage
     - Seen to fail on
   * - density
     - Every fourth netlist cell removed from ``3_scan_swap.def``
     - 44.69% against 59.28%
   * - pair-gap
     - ``u_ram_a11`` and ``u_ram_b11`` moved 0.432 um east
     - pair gaps 0.280, 0.280 and 0.712 um
   * - spares
     - ``spare_c00_inv0`` moved onto ``u_ram_a00``
     - ``spare_c00_inv0`` on no row (the halos check catches it too)
   * - clock-pin
     - ``core_clk`` moved two M5 pitches (0.096 um) east
     - ``core_clk`` at x = 72.012 um, over 0.048 um from the middle
       (71.928 um)

Spares in the chain and flush checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare cluster's flop is an ``SDFHx1`` with its ``SI`` and ``SE`` tied
low, and it stays off the scan chains. Every step that makes or checks
chains therefore leaves ``spare_*`` out by name and prints how many it left
out. ``flow/scan_swap.tcl`` left out 240 spare cells, and
``flow/scan_stitch.tcl`` and ``flow/scan_reorder.tcl`` each left out 20
spare flops. ``own-chains`` and ``own-flush`` print the spare flops they
leave out. Neither counts a spare flop as a scan flop or as a storage cell
that is not SDFH. A chain that reaches a spare flop is reported broken. The
plan check's scan class does the same on the placed DEF. On the
derivative's routed netlist, ``own-flush`` passes 256 bits through each of
the 24 chains of 173 or 174 flops.

ECO 2
-----

ECO 2 rewires 30 spare cells of the derivative into new logic, in metal
only. ``make eco2-own`` runs the checks of ``make own`` on its routed layout
with its sign-off run for the reports, and the four-state reset run on the
patched RTL. It then runs the macro clock counts, their equality to the
derivative's, and the spare check in the form below, each with its
self-test. ``make eco2-mutants`` and ``make eco2-gate-cases`` test the new
logic itself.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Target
     - Check
     - Self-test
   * - ``eco2-spares``
     - ``scripts/own/spare_cells.py --level-uses-spares`` counts every spare
       by master (240 cells in 20 clusters) and fails if one is missing or
       has another master. A spare is used if an input is off its tie net
       or its output is connected. An unused spare is checked as
       ``compact-spares`` does. A used one must have no input left on a tie
       net and its output connected. With ``--reference-def`` every spare
       must be FIXED where it was in the derivative's DEF. The check lists
       each used spare by name, master, output net and function, and counts
       used and unused by master.
     - six damaged copies of the DEF and netlist must each fail: a used
       spare removed, a used spare's input put back on its tie net, an
       unused spare's input moved off it, a flop's clock moved off the tree,
       a spare PLACED in place of FIXED, and a spare moved
   * - ``eco2-macro-clocks-equal``
     - the macro clock counts of the derivative's and ECO 2's routed
       netlists on the workload and the frequent-write input must be equal
     - as ``lp-macro-clocks-equal``
   * - ``eco2-mutants``
     - ``scripts/own/slot_mutants.py`` makes 15 mutants of the new lines of
       ``tmc_ingress.sv`` and ``uist_tmc.sv`` in ECO 2's copy, such as the
       flip term tied to 0, ``last_tx_on`` reset to 0, the hold term on
       ``pipe_en`` dropped, ``SWAP_SLOT`` decoded at 0x02 and ``s1_set``
       without the flip. Each must fail a run of ECO 2's bench.
     - a mutant that changes nothing must survive and fail the check
   * - ``eco2-gate-cases``
     - ``tests/eco2/gate_cases.py`` runs the cases ``slot``,
       ``slot_reset`` and ``slot_traffic`` on a netlist with the kit's cell
       models, unstalled and stalled, and traces the ``s0_set`` register's
       output through logic: only ``s1_set``'s ``D`` may read it, besides
       the scan chain.
     - three damaged netlists must each fail, among them one with
       ``s1_set``'s ``D`` moved off the flip

Used spares in the chain and flush checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop whose ``SI`` is driven by anything but a tie cell is in use.
``own-chains`` and ``own-flush`` trace it as a scan flop and print its name,
and they still leave the unused ones out. On ECO 2's routed netlist they
trace ``spare_c07_flop`` in chain 2 and ``spare_c00_flop`` in chain 3, each
of which then holds 175 flops, and leave 18 unused spare flops out. An
unused spare flop that drives anything fails the check.

Parity derivative
-----------------

The parity derivative is a new layout on eight ``fakeram7_256x34`` macros
with one new output, ``table_error``. ``make parity-own`` runs the checks of
``make own`` and their self-tests on its routed layout with its sign-off run,
the patched copy's RTL and its 256x34 model. The make variables
``OWN_SRAM_MASTER`` (default ``fakeram7_256x32``) and
``OWN_CONTROL_OUTPUTS`` (default empty) carry what differs, so the released
levels run as before. It then runs the macro clock counts, their equality
to the compact derivative's, the spare count of the derivative's 20
clusters and the scan exit, each with its self-test.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Target
     - Check
     - Self-test
   * - ``own-xreset`` with ``table_error``
     - every output named in ``OWN_CONTROL_OUTPUTS`` must be known and 0 in
       every checked cycle after reset, as the bench's control outputs are.
       An output of the top that is neither checked by the testbench, a
       scan output nor named this way fails the run, so a new port cannot
       go unchecked.
     - ``own-self-test-xreset-control``: a copy of the RTL without ``rst``
       in ``table_error``'s clear must fail (unknown from 4.450 ns)
   * - ``own-shift-quiet`` on 34-bit words
     - the words of the macros are compared over all 34 bits before and
       after the shift, and the preload check compares the 32 data bits
     - as before, with ``--sram-master``
   * - ``own-chains`` and ``own-flush`` with ``OWN_OFF_CHAIN``
     - the two reset registers ``u_ctrl.rst_a`` and ``u_ctrl.rst`` are named
       as plain flops off the chains. Each named register must have exactly
       one plain flop in the netlist, and any other plain flop still fails
       the check.
     - as before, with the same names
   * - ``own-srampower``
     - as for the block
     - the damaged copy now changes the active set's ``00`` macro
       (``--active-set``), so the self-test damages a macro that the check
       reads on every level
   * - ``parity-macro-clocks-equal``
     - the macro clock counts of release 1.4's and the derivative's routed
       netlists on the workload and the frequent-write input must be equal,
       with no fault injected
     - as ``lp-macro-clocks-equal``
   * - ``parity-spares``
     - ``compact-spares`` on the derivative's layout: 240 spare cells in 20
       clusters, none in use
     - as ``compact-spares-self-test``
   * - ``parity-mutants``
     - ``scripts/own/parity_mutants.py`` makes 23 mutants of the lines that
       the parity patch adds to ``tmc_lut.sv`` and ``uist_tmc.sv``, such as
       one half's check dropped, the check run on every beat, the held words
       stored without their parity bits, a word taken from ``held3`` left
       out of the check and the clear decoded at 0x22. Each must fail a run
       of the derivative's bench.
     - a mutant that changes nothing must survive and fail the check
   * - ``parity-recover-self-test``
     - the power recovery stage (``flow/parity_recover.tcl``) counts the
       clock-tree cells, clock gates, port buffers and spares before and
       after its pass and its closing round, and fails on any cell that is
       gone, new, resized or moved
     - the stage with a buffer removal on an empty list and without its
       dont_touch hold must fail on the count (221 cells changed on release
       1.7's database)
   * - ``parity-scan-exit``
     - ``scripts/own/scan_exit.py`` traces the chains of the final netlist
       and writes shift patterns that leave a ``TBL_Q`` packet at S7 and
       another at S6, with the table pointer and the I half loaded, once
       for each set, once with ``rst_a`` at 1, and once with every chain
       bit random. After each shift ``core_rst_n`` is low in the last two
       shift cycles, ``scan_en`` falls and the reset runs 3 cycles, as the
       specification's Scan section asks. Every word of the eight macros
       must then equal its preload, no macro may be clocked from the start
       of the shift to the end of the reset, and 200 samples through the
       LUT must give the outputs of the same samples before the shift, with
       ``table_error`` at 0.
     - must fail on the recovery stage's netlist, whose reset registers are
       on the chains (release 1.7's layout), and on the final netlist with
       ``core_rst_n`` low in only the last shift cycle
   * - ``parity-gate-cases``
     - ``tests/parity/gate_cases.py`` checks the names of the eight macros
       and runs the five parity cases (``parity``, ``parity_swap``,
       ``parity_reset``, ``parity_held`` and ``parity_swaps``) on a netlist with the kit's cell models, with every bit flip of the
       cases injected into the netlist's macros
     - three damaged netlists must each fail: the ``s9_perr`` and the
       ``table_error`` register's ``D`` pins moved, and a macro renamed

The plan check holds the derivative to its own outline table (256x34
macros, 5.758 um channels, 0.142 um pair gaps) and compares every pin with
release 1.4's DEF: each of release 1.4's pins must lie where it lay there,
on the same layer, and ``table_error`` must be the only new one, on the
north edge between the SRAM row and the scan ports. Its self-test adds a
damage for this level, ``scan_en`` moved two M5 pitches east, which must
fail the held-pin check.

Assumptions
-----------

* Feed points: the SoC's M8 straps run horizontally, one per rail every
  20 um, ``VDD`` at 20k um and ``VSS`` at 20k + 10 um above the die's lower
  edge. Each crossing with an M7 pin shape gives a point at the shape's
  centre line.
* The preload of ``own-shift-quiet`` uses configuration packets only. The
  specification gives the SRAM model no backdoor, so none is used there.
  ``parity-scan-exit`` writes every word of both sets into the model's word
  array before each pattern, with even parity on each half, because
  packets would take 6,144 cycles for each preload. The reference traffic
  run, whose ``table_error`` must stay 0, shows that the design reads the
  preload as good words.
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

The figures of these checks on release 1.0's layout are in the run record
"Closure on the frozen outline", on ECO 1's layout in the run record "ECO 1",
on the 1.2288 GHz grade's in the run records "1.2288 GHz grade, first
attempt" and "SRAM power at the 1.2288 GHz grade", and on the low-power
revision's in the run record "Low-power revision: power recovery runs", on
the compact derivative's in the run record "Compact derivative: floorplan
and layout runs", on ECO 2's in the run record "ECO 2: metal-only change
on the compact derivative", and on the parity derivative's in the run record
"Parity derivative: floorplan and layout runs", for release 1.7 "Parity
derivative: power recovery" and for release 1.7.1 "Parity derivative: scan
exit". ``make signoff`` runs
``make own`` on all seven layouts, then the macro clock counts and their self-tests on ECO 1's, the
grade's, the revision's, the derivative's, ECO 2's and the parity
derivative's, the grade's Liberty self-test, the revision's three checks
above, the spare-cell checks of the derivative, ECO 2 and the parity
derivative with their self-tests, the parity derivative's own checks and
scan exit with their self-tests, and the gate-level cases of ECO 2 and the parity
derivative. ``make test`` runs ``eco2-mutants`` and ``parity-mutants``.
