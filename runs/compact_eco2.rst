ECO 2: metal-only change on the compact derivative
==================================================

ECO 2 adds ``SWAP_SLOT`` to the compact derivative (release 1.4, commit ``a84965a``) in metal only. The
derivative's cells, their places and the fill count as already on the mask set, so the new logic has to stand on
its spare cells, and M6, M7, V5 and V6 are held so that only the masks from M1 to M5 change. The patched RTL
(``eco/eco2/``) decides the opening sample in S0 from registered fields (review E2-2) and adds two registers,
the armed flag and the ``tx_on`` level of the last sample, written with a hold term on ``pipe_en`` so that they
can stand on spare flops of the ungated tree. There were two mappings. The first passed sign-off, but its timing
model missed the ``out_ready`` budget at ideal clock edges. The second changed the gate form of the two hold
multiplexers and met every limit and own check. All runs were at 8 threads. The figures below are the second
mapping's (layout of commit ``8db292b``, ``make eco2-signoff SIGNOFF_ARGS=--record``) unless a line names the
first.

Mapping
-------

``scripts/eco2_edits.py`` writes the new logic as 28 gates on the spare masters, picks the fewest clusters
nearest S0 that hold them (``spare_c07``, ``spare_c00``, ``spare_c14`` and ``spare_c08``, 7.6 to 25.7 um from
S0's registers) and places each gate on a slot so that the wire, weighted by how weak the driving spare is, comes
out shortest. Every input is a net of release 1.4's routed netlist or a spare's output: the QN nets of
``s0_sample``, ``s0_pkt``, ``s0_tx_on``, ``s0_x[31:24]`` and ``active_set``, the inverters already on some of
them, ``s1_set``'s D net (``s0_set`` through a hold buffer), ``pipe_en`` at S0's clock gate (``net3201``) and
``!rst`` (``net2111``, the nearest reset net whose wire keeps off M6 and M7). Two loads of ``active_set``'s QN
(its inverter and the next-state AO33) move to ``active_set ^ flip``, and ``s1_set``'s D moves to
``s0_set ^ flip``. Nothing else of the release is rewired, and no gate of release 1.4 is left without a load.

.. list-table:: Spares used, by cluster (``make eco2-spares``)
   :header-rows: 1

   * - Cluster
     - Used
     - Function
   * - ``spare_c00``
     - 2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI22xp5, SDFHx1
     - ``!pipe_en``, decode of ``s0_pkt``, bits 29 to 24, the last ``tx_on``'s hold multiplexer and register
   * - ``spare_c07``
     - 2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI22xp5, XOR2xp5, SDFHx1
     - the flip term, ``s0_sample``, bits 31 and 30, the armed flag's hold multiplexer and register,
       ``active_set ^ flip``
   * - ``spare_c08``
     - 2 INVx2, NAND2xp5, 2 NOR2xp33, AOI22xp5, XOR2xp5
     - the armed flag's next state, the last ``tx_on``'s next state and reset term, ``s0_set ^ flip``
   * - ``spare_c14``
     - INVx2, 2 NAND2xp5, 2 NOR2xp33, AOI22xp5
     - the rest of the decode, ``SWAP`` and ``SWAP_SLOT`` in S0, the armed flag's keep term

By master: 7 INVx2, 7 NAND2xp5, 8 NOR2xp33, 4 AOI22xp5, 2 XOR2xp5 and 2 SDFHx1, 30 of the 240 spares. No BUFx4f
was needed, since the longest new net is 25 um. The used spares lost their tie connections and the other 210 keep
theirs. The proof of the routed netlist against the patched RTL's synthesis passed before sign-off, with the
registers free, so the two spare flops needed no new names.

Scan
----

Each spare flop joins the chain whose neighbouring flops lie nearest, among chain nets with no wire on a held
layer, since the cut net is routed anew. ``spare_c07_flop`` (the armed flag) went into chain 2 between
``u_state.s4_pre_attack[19]`` and ``u_state.s4_pf[12]``, 3.2 um from both, and ``spare_c00_flop`` (the last
``tx_on``) into chain 3 between ``u_power.s1_i[13]`` and ``u_power.s1_i[15]``, 8.7 um from both. Their SE pins
take those neighbours' ``scan_en`` nets. Chains 2 and 3 now hold 175 flops, the other 22 keep 173 or 174, and the
flush passes with both chains one inversion longer.

Routing
-------

The router moves neighbouring wires and clock trunks when it reroutes, so ``flow/eco2_route.tcl`` reads the
derivative's DEF, turns every net that the ECO leaves alone into special wiring (38,745 nets), makes the
connections and routes only the 54 changed nets. The 30 new nets and the 8 nets that lose a pin (four tie nets,
``active_set``'s QN, ``s1_set``'s old D net and the two cut chain nets) are routed anew and kept to M2 to M5. The
16 nets that only gain a pin keep their wire and get a branch. One of them, ``pipe_en``, has wire on M6 that
stays as it was; its branch is left free of the layer range, because the range would have the router lay that
wire again below M6. ``scripts/eco2_splice.py`` then puts the changed nets' entries into the derivative's DEF and
keeps every other line as it was.

.. list-table:: Changes against the derivative
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - sign-off ``frozen``
   * - Nets rerouted
     - 54 (30 new, 16 with a branch, 8 routed anew)
     - sign-off ``frozen``; the stage's ``route.log``
   * - Base layers, clock tree, ports, pins, pin order, outline
     - 0 changes
     - sign-off ``frozen``
   * - Layers with wire or vias removed or added
     - M1, V1, M2, V2, M3, V3, M4, V4, M5
     - the stage's ``splice.log``
   * - M6, M7, V5, V6
     - 0 changes (wire on M6 20,729.6 um and M7 10,300.9 um, as before)
     - sign-off ``frozen`` and ``routing``
   * - Router markers
     - 0 in the routing session, 0 on the spliced layout, 0 in sign-off
     - ``route.log``, ``eco2.log``, sign-off ``routing``
   * - Wire length
     - 173,264 um against 172,656 um (+609 um)
     - sign-off ``routing``

Timing, power and IR
--------------------

The stage's own reading (its extraction, without the flow's aim) is shown where sign-off reports no such path.
On release 1.4's layout it reads setup at SS 4.3 ps under sign-off and hold at FF 0.2 ps under.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ECO 2
   * - Setup at SS, func and shift (sign-off)
     - +39.7 ps, +5.60 ns
     - +39.7 ps, +5.60 ns (the same path, ``u_lut.s9_w00[16]`` to ``u_interp.s10_pp0_lo[0][18]``)
   * - Hold at FF, func and shift (sign-off)
     - +11.9 ps
     - +11.9 ps (the same path, ``s14_sample`` to ``s15_sample`` SI)
   * - Worst setup through the new logic at SS (stage)
     - none
     - +196.5 ps, ``out_ready`` through ``pipe_en``, ``spare_c00_inv0`` and ``spare_c07_aoi0`` to
       ``spare_c07_flop`` D
   * - Worst hold through the new logic at FF (stage)
     - none
     - +14.6 ps, ``spare_c07_flop`` to ``u_state.s4_pf[12]`` SI (the new scan link)
   * - ``in_data[21]`` to ``u_ingress.active_set``, setup at SS (stage), TT and FF (sign-off)
     - +89.6, +207.9, +271.4 ps
     - +90.4, +208.2, +271.8 ps
   * - ``out_ready`` setup in the SS timing model (``make eco2-views-check``)
     - 221.9 ps
     - 221.9 ps
   * - Power at TT on the workload (sign-off)
     - 19.156 mW
     - 19.160 mW (goal at most 19.35 mW)
   * - IR drop, worst rail (sign-off)
     - 0.85% (5.92 mV)
     - 0.85% (5.92 mV)
   * - Skew, mean latency at SS, clock-pin slew at TT (sign-off)
     - 18.8, 201.4, 39.5 ps
     - 18.8, 201.6, 39.5 ps

The power groups (``make eco2-power-groups``) spread the +0.005 mW over the used spares, the flops, the clock
tree and the logic that the new nets load, +0.001 mW each.

Attempts
--------

The first mapping (scripts of commit ``8547aba``) built the last ``tx_on``'s hold from ``pipe_en & s0_sample``
(NOR2xp33, inverter, AOI22xp5, inverter, then NAND2xp5 for the reset) and took ``!rst`` from the net at the set
bit (``net2114``). It passed sign-off, 30 checks, with setup +39.7 ps at SS, hold +8.7 ps at FF on its new scan
link, 19.161 mW and 0 changes on M6, M7, V5 and V6. Its SS timing model, however,
gave ``out_ready`` a setup of 384.0 ps, and with the tree's 180.5 ps and the 356 ps budget that needs 920.5 ps,
31.5 ps over the period at ideal edges (``make eco2-views-check``). The path ran from ``out_ready`` through
``pipe_en`` and six spares to the last ``tx_on``'s flop. An earlier scratch layout of that mapping, weighted by
wire length alone, had also shown its NOR2xp33 driving 7.2 fF across two clusters with a 259 ps slope.

The second mapping puts ``pipe_en`` only on each register's hold multiplexer, an AOI22xp5 that takes
``pipe_en`` and its inverse, with the reset term on the data side: ``pipe_en`` is 1 whenever ``rst`` is, so
this equals the RTL. A scratch layout of it took ``!rst`` from ``net2114`` as before, and its branch climbed to
M7 along that net's trunk, so the mapping now takes the nearest ``!rst`` net with no wire on a held layer. The
``out_ready`` setup came back to release 1.4's 221.9 ps.

Sign-off and own checks
-----------------------

``signoff run signoff/uist_tmc_compact_eco2.toml --record``: SIGNOFF PASS, 30 checks. ``equiv`` and ``rtl``
matched the two new registers on their spare flops without renaming, and ``gatesim`` ran the bench on the
synthesized and the routed netlist (24 of 24 items). ``make eco2-own``: hold reserve (+11.9 ps), SLVT share
(0.00%), chains (two at 175), flush, shift quiet, feed points and the four-state reset run of the patched RTL
pass; the macro clock counts and SRAM power equal the derivative's on the workload and the frequent-write input;
the spare count passes in its form for a level that uses spares, with its self-test. ``make eco2-equiv``
(EQUIVALENT, 8,950 compare points), ``eco2-views-check``, ``eco2-plan-check`` (the derivative's outline
table), the stall-enable and port-hold reports and ``make eco2-gate-cases`` on the routed netlist also pass.

Not checked
-----------

Two mappings were laid out, each once. The random stalls of the bench are the only runs that catch a mutant
without the ``pipe_en`` hold term. The firmware rule's bound depends on the SoC's delay from the packet inserter
to S0, which the block cannot know.
