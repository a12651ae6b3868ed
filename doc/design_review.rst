Uist-TMC design review
======================

The architecture plan was reviewed against the Uist-TMC partition hand-off
sheet before design work, by reading only. Each finding below held for the
plan. The table gives the failing case, its severity, the change made in the
specification and RTL, and the test or run that covers it. Results name the
run that produced them.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 24 18 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - With ``adv = out_ready`` a sink that raises ``out_ready`` only after
       ``out_valid`` never sees a beat: the pipeline holds bubbles forever.
     - fatal
     - ``adv = out_ready | !out_valid`` in ``tmc_ctrl``.
     - bench ``+test=stalls`` (sink that waits for ``out_valid``), from
       reset with packets in the stream
     - passes, signoff bench on 763d23b
   * - DR-2
     - A reset held during a stall reaches no gated register, so random valid
       bits and states survive it.
     - major
     - Sample-path gate enable ``pipe_en = adv | rst``.
     - bench ``+test=reset`` (reset with the stall bit); gate simulation from
       random starts
     - passes, bench and gatesim from four starts on 763d23b
   * - DR-3
     - A registered ``in_ready`` stays 1 during reset and beats are lost.
     - major
     - ``in_ready`` cleared by the first reset register, 1 again one cycle
       after the internal reset ends (specification, Reset).
     - bench assertion on the reset window; ``+test=reset``
     - passes, bench on 763d23b
   * - DR-4
     - A clamp at 31 + 255/256 gives row 32, which wraps to row 0.
     - major
     - Clamp at 7935 (30 + 255/256) in RTL and model.
     - bench ``+test=edges`` with distinct words in rows and columns 0
       and 31
     - passes, bench on 763d23b
   * - DR-5
     - Read-on-change returns a stale word after swap, write, swap at the
       entry in use, or after a reset.
     - major
     - Records ``{valid, set, entry}``; reset and a write to either macro of
       a position clear them.
     - bench ``+test=swap`` and ``+test=reset``
     - passes, bench on 763d23b
   * - DR-6
     - The attack/release select at S3 reads a flag that S4 writes, so gaps
       change the trapping state.
     - major
     - Both pre-shifts at S3, select at S4. The select now uses the current
       sample's comparison (SR-2), so no flag carries over between samples.
     - bench ``+test=edges`` (gaps before chosen samples) and ``+test=stalls``
     - passes, bench on 763d23b
   * - DR-7
     - A shift read at S3 and again at S4 changes between the two when a
       packet lies between two samples.
     - major
     - Each register is read at one stage; the shifts ride with the beat to
       S4.
     - bench ``+test=config`` (a sample right behind each shift write)
     - passes, bench on 763d23b
   * - DR-8
     - Index add, multiply, clamp, entry and compare do not fit in two
       stages.
     - major
     - Three stages, S5 to S7, with the SRAM read at the S7/S8 edge.
     - placed slack on paths into ``u_lut`` SRAM pins and gate enables
     - placed slack into the SRAM pins +78.3 ps and gate enables +145.8 ps (make place); routed setup +70.6 ps at SS (signoff on 763d23b)
   * - DR-9
     - At short filter shifts every bank changes entry nearly every sample,
       over 2.5 mW.
     - major
     - Shift ranges with physical time constants and clamps; power workload
       at the minimum shifts; read rates printed.
     - bench ``+test=workload`` read-rate figures; signoff power run
     - worst searched read rate 556 per mille; macros 2.73 mW in all (signoff power on 763d23b)
   * - DR-10
     - Two SRAM clusters leave a 9 to 17 um band for the lerps and lane.
     - major
     - One row of eight SRAMs against the north edge, lerps and lane below.
     - placement density and global-route overflow under the SRAM row
     - lerp region 48.2% dense, worst 10 um window 66.8%, global-route overflow 0 (make place on 763d23b)
   * - DR-11
     - The kit's SRAM model ORs writes, and scan shift would clock and write
       the tables.
     - major
     - Own SRAM model; SRAM gate test pins tied 0; enables, ``we_in`` and
       ``ce_in`` held 0 while ``scan_en`` is 1.
     - bench ``+test=config`` (rewrite with different bits); shift-mode
       netlist simulation
     - passes: bench config run; no SRAM clock edge in 2,000 shift cycles (make own-shift-quiet on 763d23b)
   * - DR-12
     - Found after RTL freeze in the verification plan. Every bench reset
       came 24 packet-free beats after the last packet, and no document said
       what a reset does to a write in flight, so a table write done by
       half or a register write that outlives the reset would pass unseen.
     - minor
     - No RTL change. The outcome is stated by stage (Uist-TMC interface,
       Requests that meet): every register at its reset value, and a
       ``TBL_Q`` written only if it has left S7 when the internal reset
       rises.
     - bench ``+test=inflight``: 132 resets with one packet in flight, each
       register write at every stage up to the first one at which it is
       done, ``TBL_Q`` at S0 to S8 stalled and S2 to S8 unstalled
     - passes: signoff lock, design, bench, coverage and mutants with the
       ``inflight`` run added (lines and branches 100%, mutants 30 of 30 and
       19 of 20). On copies of the RTL without the internal reset or
       without ``adv`` in the SRAM gate enable, the ``inflight`` run fails
       at a ``TBL_Q`` cut at S7 and the ``reset`` run passes.
   * - SR-1
     - Fast shift 6 with power alternating between P0 and 0 makes the
       thermal index alternate across a row boundary, so both odd-row banks
       change entry on every sample and are clocked at 100%, over 2.5 mW,
       while the noise workload stays below.
     - major
     - Held words with their own records per bank position, so entries that
       alternate need no read (one held word first, three after SR-3). The power workload is chosen by a
       search over noise and periodic power patterns.
     - bench ``+test=periodic``; the model's read-rate search
     - passes, bench on 763d23b; search in Uist-TMC reference model
   * - SR-2
     - Found by the read-rate search of the reference model. With the
       attack/release choice taken from the previous sample, a zero sample
       after a high one halves the trapping state, a pattern of period n gives
       n distinct trapping states, and three or more entries in turn at one
       bank position miss both records on every sample: 1000 per mille at
       every position (``L0,L7,L1,L2,L0,L2``), 3.13 mW a macro.
     - major
     - The trapping filter chooses attack or release from the current
       sample's comparison, formed in parallel with both candidate updates in
       S4. Rises are then fast and falls slow, so a periodic orbit spans
       less of the grid.
     - the model's read-rate search; bench ``+test=workload`` and
       ``+test=periodic``
     - 1000 per mille at every position fell to 1000 at one position (model search); SR-3 closed the rest
   * - SR-3
     - Found by the read-rate search after SR-2. With one held word, ``L7,L0,L0``
       at small scales puts a row line between one state and the other two
       and a column line between another pair, so one position cycles
       through three entries and misses both records on every sample: 1000
       per mille.
     - major
     - Three held words (four records) per position with FIFO replacement:
       every orbit within three neighbouring rows and columns fits.
     - the model's read-rate search; bench ``+test=workload`` and
       ``+test=periodic``
     - worst 556 per mille (model search); 1.80 mW worst macro (signoff power on 763d23b)
   * - SR-4
     - Found after RTL freeze, while looking for a bound on the read rate,
       and confirmed by the model's search. The set bit is part of each
       record and a table write clears the records of its position.
       ``L0,L2,L0,L3`` visits four entries of position 00 in turn and reads
       nothing on its own, but with a ``SWAP`` after every period it reads
       on every sample (800 per mille for the position, 400 for each
       macro), and with a table write to the position after every period
       the active macro is clocked on 800 per mille of cycles (about
       2.55 mW) and the shadow macro on 200 (about 0.74 mW).
     - major
     - Release 1.0: none, the RTL was frozen. Release 1.1: ECO 1, a write
       clears only the records of the set it writes, so the active set keeps
       its records. The shadow macro is still clocked on every write, which
       no design change removes: the write rate to one position is a usage
       limit (Uist-TMC integration notes). No bound on the read rate is
       derived (Uist-TMC specification, Read rate).
     - the model's read-rate search; in release 1.1 also the bench run
       ``+test=frequent_writes`` and the macro clock count on the routed
       netlist (``make own-macro-clocks-eco1-frequent-writes``)
     - release 1.0: 800 per mille active (2.55 mW) and 200 shadow, measured
       on its routed netlist; release 1.1: 0 active and 200 shadow
       (0.735 mW, over the 0.3 mW limit as a usage limit), measured on the
       ECO's routed netlist (run record ECO 1). With writes within 56 per
       mille the new search finds at most 571 active.
   * - ECO-1
     - Review of ECO 1. Nothing measured the ECO's target on the design: the
       bench's read-rate figures come from the model's expected data, and
       sign-off's power run sees one workload. A patch that still cleared
       both sets' records would have passed every planned check.
     - major
     - The SR-4 input became the bench run ``frequent_writes``, and an own
       script counts the clock edges at each table macro in a gate-level
       simulation of a routed netlist and holds the active set to
       760 per mille and 2.5 mW. It is seen to fail on release 1.0's
       netlist, and it also kills the clear-rule mutant that restores
       release 1.0's rule.
     - ``make own-macro-clocks-eco1-frequent-writes``,
       ``own-macro-clocks-eco1-workload``, ``own-macro-clocks-self-test``,
       ``eco1-clear-mutants``
     - ECO netlist: 0 per mille active, 200 shadow on ``frequent_writes``;
       542 active (1.769 mW) on the workload. Release 1.0's netlist: 800
       (2.551 mW), check fails as it must (run record ECO 1, layout of
       cdec793)
   * - ECO-2
     - Review of ECO 1. The power workload cleared set B's records at
       position 01 with writes to set A, which the new rule turns into no-ops,
       so its window would start from a record state that no search ranked.
     - major
     - The ECO's copy of the workload reaches its window by ``SWAP``, a
       ``TBL_Q`` rewriting the stored word of set B, ``SWAP``, with no sample
       between; its expected data come from the patched model. The search,
       run again with the new rule, ranks all records invalid as the worst
       start.
     - bench ``+test=workload`` of the ECO's copy; sign-off's power run and
       ``make own-srampower`` on the ECO's layout; the search
       (``--max-write-permille 56``)
     - window 554 per mille at position 01 (model), 542 for ``u_ram_b01``
       measured, 1.777 mW in sign-off's power run, against the search's
       worst of 571 at the same write cap (run record ECO 1)
   * - GR-1
     - Review of the 1.2288 GHz grade. The flow reads Liberty only for the
       flavours in its netlist, plus RVT, and release 1.1 has no SLVT cell.
       A swap stage built on it would time swapped cells without arcs, so
       their paths would drop out and look closed.
     - major
     - The grade's stage reads LVT, RVT and SLVT at SS, FF and TT whatever
       its netlist holds, and stops on an instance with a signal pin but no
       Liberty cell. Views, reports and proofs of the grade read all three.
     - ``make grade`` (the stage's log lists the files per corner);
       ``make grade-liberty-self-test``; ``make grade-equiv``
       (``EQUIV_FLAVOURS``)
     - the self-test's damaged database, one flop on a flavour that the
       stage does not read, stops the stage; swapped ``_SL`` cells' arcs in
       the final worst path (run record "1.2288 GHz grade, first attempt")
   * - GR-2
     - Review of the grade. A second attempt, a new layout of the 1.1
       netlist, could not offer SLVT to repair, and nothing would hold the
       SLVT cap while repair spends it.
     - major
     - Not needed: the first attempt met every target, so no new layout was
       made. The swap stage counts the SLVT share after each round and stops
       at 23%. 1.0's and 1.1's stages and stamps are unchanged.
     - ``SWAP round`` lines of the stage's log; ``make own-slvt``
     - 0.54% SLVT (204 of 37,768 cells) after 7 rounds; the second attempt
       was not run
   * - GR-3
     - Review of the grade. With the block's locked limits, the grade's
       clock and port budgets fail ``sdc`` and the 889 ps clock binds first;
       keeping the sheet's fixed 400 ps leaves ``in_tag`` to
       ``u_ingress.active_set`` short.
     - major
     - The grade's limits are a locked file of their own,
       ``signoff/uist_tmc_1229.limits.toml``, which the grade's
       configuration includes, and its func SDC gives the sheet's shares of
       813.8 ps.
     - ``signoff run signoff/uist_tmc_1229.toml --only lock,design`` (CI);
       the same with the block's limits in a scratch clone
     - passes; with the block's limits the lock check fails ("locked limits
       files of this name are not included"); ``sdc`` passes on the grade's
       layout, ``in_tag`` path +3.4 ps in the margin reading after the swap
   * - GR-4
     - Review of the grade. The plan sized the swap to the tool's full aim
       (-70 ps), which includes its share on late data and stacked-input
       term, and could have fired the second attempt on a reading that is
       not the target.
     - major
     - One named margin reading, the crosstalk term alone, as a hook in the
       tool layer. The swap aims at it, and the second attempt would fire
       only on sign-off's targets or on that reading.
     - ``make grade`` (three readings before and after);
       ``make margin-report``
     - on 1.1 at 813.8 ps: flow -73.8, eco -9.7, margin -24.9, sign-off
       -6.3 ps at SS; after the swap: -66.4, +17.4, +2.1 and +21.2 ps
   * - GR-5
     - Review of the grade. At 1.2288 GHz a fully clocked macro draws
       3.306 mW, so the active line is 717 per mille, not 760, and the
       search's worst ``SWAP``, write, ``SWAP`` schedule (714 per mille)
       draws 2.49 mW; its writes were capped at 56 per mille where the
       grade's limit is 51.
     - major
     - The macro clock check takes its line from the design file's period
       (717 per mille and 2.5 mW at 813.8 ps). The 714 schedule is a
       gate-level case, and the search ran again at 51 per mille. The
       specification and the integration notes give both grades' lines.
     - ``make own-macro-clocks-1229-workload``, ``-frequent-writes``,
       ``-swap-write-swap``, ``-self-test``; the search with
       ``--max-write-permille 51``
     - 714 per mille, 2.491 mW (passes by 0.4%); workload 542, 1.920 mW;
       search at 51 per mille 571 (2.02 mW). Groups with two writes reach
       733 and 750 per mille (2.55 and 2.61 mW), over the line, at write
       rates far above 51 per mille: listed as a usage limit (run record
       "SRAM power at the 1.2288 GHz grade")
   * - LP-1
     - Review of the low-power revision. The coefficients, records and table
       pointer sit on stage clocks that ``pipe_en`` opens. A new gate with
       the write strobe or the miss alone as its enable steps ``tbl_ptr`` at
       every stalled edge of a held ``TBL_Q`` (the word lands at 0x43, not
       0x40), and shifts a record that misses during a stall while its macro
       is not clocked.
     - fatal
     - Every new gate takes the register's whole load condition from
       release 1.1's RTL and-ed with ``pipe_en``, with the internal reset
       or-ed in where the registers reset, and ``scan_en`` on the test pin.
     - ``make lp-stall-cases`` (``TBL_PTR``, ``TBL_I``, ``TBL_Q`` and a
       miss held at S7 for one to three cycles, resets during table
       writes, ``SWAP`` behind a stall) on release 1.1's RTL, the
       revision's RTL and routed netlist; ``lp-stall-cases-self-test``;
       ``make lp-bench``; ``make lp-rtl-equiv``
     - 12 of 12 runs pass; a records' gate without ``pipe_en`` fails
       ``miss_stall`` at cycle 717, a table gate without ``pipe_en`` fails
       ``table_stall``; the RTL proof against release 1.1 EQUIVALENT in
       705 s on an unloaded machine, INCONCLUSIVE at 1,965 s on a loaded one
   * - LP-2
     - Review of the low-power revision. The skid's load, the set bit's
       swap toggle and the pipe enable start at ports. Registered, they move
       a load by one cycle: the skid takes the next beat, a swap starts one
       sample late, a stall does not freeze in its first cycle.
     - major
     - No strobe from a port is registered. The skid and the set bit keep
       their clocks, and every new enable is timed like the stage gates.
     - ``make lp-reports`` (stall-enable report with all 76 gates); the
       released bench's ``stalls``, ``swap`` and skid runs on the revision
       (``make lp-bench``, ``lp-function``)
     - new gates +137.8 ps and more at SS; worst gate the SRAM gate
       ``u_gate_ram_b00`` at +105.3 ps; every bench run passes
   * - LP-3
     - Review of the low-power revision. The plan's first attempt added up
       to 1.7 mW of the 2.16 mW needed, counted the chain reorder against
       all 3,033 hold buffers where only 1,297 end at scan-in pins, and
       took position 01's gated registers as idle.
     - major
     - Figures corrected; the first attempt adds leaf-level clustering of
       register copies, leaf buffers sized to load and flops taken back to
       the single drive; later attempts add other measures, each measured.
     - run record "Low-power revision: power recovery runs"; ``make
       lp-power-groups``
     - first run 20.230 mW (missed: repair buffers +0.956 mW); repairs to
       the margin reading, leaf-order chains and power-priced placement
       bring the final layout to 18.842 mW. Flops back to the single drive
       cost 0.26 to 0.38 mW in every form and are not used.
   * - LP-4
     - Review of the low-power revision. The locked power run left its
       corner open, so a project file could measure at SS, and 19.4 mW
       admits 9.8%. The revision's patches could also change the bench copy
       that prints the window.
     - major
     - The locked limits set corner TT and at most 19.35 mW, and the
       revision's configuration sets no ``[power]`` value. The patches touch
       RTL and documents only, and an own check holds the copy's bench,
       model and cases to release 1.1's.
     - ``signoff run signoff/uist_tmc_lp.toml`` (``power``, ``goals``);
       ``make lp-copy-check``, ``lp-copy-check-self-test``
     - 18.842 mW at TT on the workload's window (1990.5 to 4657.5 ns);
       42 files equal, and the check fails on one changed case digit
   * - CD-1
     - Review of the compact derivative. Rows stop at the SRAM halos, so
       the row with its halos takes no cells. At the first slot size
       (12,472 um2) release 1.3's routed cells would fill 74.7% of the free
       rows against 59.3% in release 1.3.
     - fatal
     - The slot is at most 13,000 um2, budgeted by the density of the free
       rows, with the pin channels counted at 60% of their vertical tracks
       (5.464 um). A placement and global route at the planned die is the
       go or no-go step.
     - ``make compact-place`` (placement report with its global route);
       ``make compact-plan-check``; run record "Compact derivative:
       floorplan and layout runs"
     - 59.28% of the free rows after the scan swap, 63.4% after placement,
       65.5% after routing; no overflow; channel mouths at most 15.7% of
       their tracks: go, and the first floorplan met every limit
   * - CD-2
     - Review of the compact derivative. 53% starting utilisation of
       release 1.3's netlist needs a die near 14,460 um2, and the plan check
       holds the block's outline and fails on any other.
     - major
     - The slot is the derivative's own outline target, as the grade's
       clock was the grade's. The block's outline target (53% starting
       utilisation of the frozen netlist) stands for releases 1.0 to 1.3
       and is unchanged there. The plan check holds each level to its own
       outline table.
     - ``make plan-check`` and ``lp-plan-check`` (block's table);
       ``make compact-plan-check``, ``compact-plan-self-test`` (the
       derivative's table)
     - releases 1.0 and 1.3 pass as before; the derivative passes 51
       checks (die 143.856 x 89.910 um, 12,934 um2), and the self-test
       catches 12 of 12 damages
   * - CD-3
     - Review of the compact derivative. The scan reorder's dead-buffer
       sweep removes every unloaded buffer and inverter outside the clock
       tree, so the spares' 60 inverters and buffers would vanish.
     - major
     - The sweep, the stitch and the scan swap skip ``spare_*`` by name,
       and a count of spare cells by master fails when any is missing.
     - ``make compact-spares``, ``compact-spares-self-test``
     - 20 of 20 clusters whole (240 cells) on the routed layout; the check
       fails on each of five damaged copies (a spare removed, an input off
       its tie, an output connected, the flop's clock off the tree, a spare
       not fixed)
   * - CD-4
     - Review of the compact derivative. A spare flop with its clock tied
       low fails sign-off's ``constrained`` check, and the chain scripts
       take every scan flop.
     - major
     - The spare flop's clock pin joins ``core_clk`` at the floorplan, so
       the tree hangs it on a leaf; D, SI and SE are tied low. The stitch,
       reorder, chain check and flush leave ``spare_*`` out by name and
       print how many.
     - ``signoff run signoff/uist_tmc_compact.toml`` (``constrained``,
       ``clocks``); ``make compact-own`` (chains, flush)
     - SIGNOFF PASS; 20 spare flops on leaves of the ungated tree and left
       out of 24 whole chains, and the flush passes
   * - CD-5
     - Review of the compact derivative. The block's feed points lie partly
       off a die near 144 x 90 um.
     - minor
     - Feed points derived again from the derivative's M7 supply pins at
       the 20 um M8 pitch, in a file of its own.
     - ``make compact-power-sources``; sign-off's ``ir`` on the derivative
     - 52 points a rail; drop 0.75% on VDD and 0.85% on VSS
   * - E2-1
     - Review of ECO 2. After ``SWAP_SLOT`` the firmware cannot tell which
       set its next writes reach: a write that enters before the opening
       sample lands in the new set, one behind it in the old set, so a slot
       can run on parts of two models, and a fallback ``SWAP`` after an
       unseen flip flips back.
     - major
     - The interface and the integration notes give the rule and its
       bound: after ``SWAP_SLOT``, no model-set write and no ``SWAP`` until
       one TDD frame plus the delay from the packet inserter to S0 has
       passed, or ``SWAP_SLOT`` only inside a receive gap at least that
       delay before ``tx_on`` rises.
     - bench cases of the edges in ``make eco2-bench`` and sign-off's
       ``bench`` on ECO 2's copy: ``C1_RE`` directly behind ``SWAP_SLOT``,
       ``C1_IM`` directly behind the opening sample, each also stalled
     - both edges pass in the ``slot`` case, unstalled and under two stall
       seeds (sign-off ``bench`` 15 of 15 items, ``gatesim`` 24 of 24 on
       the synthesized and routed netlists, ``make eco2-gate-cases``); the
       case generator fails unless each wrong flip rule changes an output
   * - E2-2
     - Review of ECO 2. Deciding the opening sample as it enters S0 puts a
       spare XOR on ``in_data[21]`` to ``u_ingress.active_set``, the
       derivative's worst functional path at TT and FF, and spares cannot
       be upsized.
     - minor
     - The opening sample is decided while it sits in S0, from registered
       fields. ``s1_set`` takes ``s0_set ^ flip``, ``s0_set`` takes
       ``active_set ^ flip``, and ``active_set ^ flip`` feeds the set bit's
       next-state logic. No input-port path gains a gate.
     - sign-off's ``slack`` on ECO 2's layout; the ECO stage's reports of
       the worst path through the new logic and from ``in_data`` to the set
       bit (``make eco2-layout``)
     - setup +39.7 ps at SS, as the derivative; worst path through the new
       logic +196.5 ps at SS (``out_ready`` through ``pipe_en`` to the armed
       flag); ``in_data[21]`` to ``active_set`` +208.2 ps at TT and
       +271.8 ps at FF in sign-off (release 1.4: +207.9 and +271.4 ps), and
       +90.4 ps at SS in the stage's reading (+89.6 ps)
   * - PD-1
     - Review of the parity derivative. A word pushed into the held words
       after a ``SWAP`` would take the error bit of the beat's set, which
       read the other set's macro: a bad held word would pass unflagged,
       and a good one could be flagged.
     - major
     - The held words carry their two parity bits (34 bits), and each
       position's check runs in S8 on the word that it gives the beat,
       after the set and held-word selects.
     - the ``parity_swap`` case in ``make parity-bench`` and sign-off's
       ``bench`` on the derivative's copy: a sample flagged on A's entry,
       ``SWAP``, ``SWAP``, ``TBL_ERR_CLR``, an A sample that pushes the bad
       word into the held words and one that hits it; again with the flip
       in B's word; each also stalled (seeds 5 and 6); the mutants
       ``check_before_held_select`` and ``held_parity_from_other_macro``
       (``make parity-mutants``)
     - both sequences pass unstalled and stalled (sign-off ``bench`` 15 of
       15 items on ``d619ee2``); both mutants are killed (22 of 22); the
       routed netlist passes the case with its 29 bit flips
       (``make parity-gate-cases``, 3 of 3)
   * - PD-2
     - Review of the parity derivative. A repair started while a
       ``SWAP_SLOT`` is armed lands on both sides of the flip: the new set
       goes live with parts of two models, and the repair's ``SWAP`` can
       make the bad set active again.
     - major
     - The integration notes put the repair under ECO 2's rule: while a
       ``SWAP_SLOT`` may be pending it waits out the rule's bound, then
       reloads the model that is active after the flip. The flagged samples
       get unity gain meanwhile.
     - the ``parity_swap`` case: an error while ``SWAP_SLOT`` is armed,
       through the flip, with the flagged samples and ``table_error``
       checked every cycle against the model, unstalled and stalled
     - passes in sign-off's ``bench`` and on the routed netlist, as PD-1
   * - PD-3
     - Review of the parity derivative (minor, the plan's figure). The
       starting density of the free rows, from release 1.4's pre-layout
       estimate, would be about 65%, not 61%.
     - minor
     - The go placement is judged against 65% at the start as the upper
       end, and the run record gives the density at the start and routed.
     - the go placement and the final layout (``make parity-place``,
       ``parity-layout``, ``parity-plan-check``)
     - 61.97% at the start on the first floorplan (go); 61.08% at the
       start and 67.4% routed on the final one, whose rows stop 4 rows
       below the SRAM row (run record "Parity derivative: floorplan and
       layout runs")
   * - PC-1
     - Review of the parity derivative's power closure. Power recovery at
       the tree stage is undone by the repairs that follow, which size
       flops up again, as in release 1.3's ``lp-f`` and ``lp-i``.
     - major
     - One recovery pass after the last repair, as the level's own stage
       after the ECO stage, with hold repair and an incremental reroute of
       the touched nets; tree cells, clock gates, port buffers and spares
       held and counted before and after, the stage failing on a change.
       The pass was measured first on a scratch copy of release 1.6's
       routed database.
     - ``flow/parity_recover.tcl`` in ``make parity-layout``, sign-off's
       ``power`` and ``slack`` on the scratch copy and on the final layout,
       ``make parity-recover-self-test`` (a buffer removal on an empty list)
     - 19.275 mW against 19.425 mW, 2,010 cells sized down, flops -0.093 mW
       and repair buffers -0.049 mW; the self-test's damaged stage fails on
       221 changed held cells (run record "Parity derivative: power
       recovery")
   * - PC-2
     - Review of the parity derivative's power closure (medium). The
       -138.6 ps path's ends sit on two gated subtrees and can never share
       a leaf, so the tree's skew bound covers only part of the gap.
     - medium
     - The path is read at the tree stage beside release 1.4 before any
       change to the tree or the placement.
     - ``make parity-tree-reading``
     - launch and capture clocks 33.5 ps apart (release 1.4: 41.1 ps); the
       start register is an SDFHx1 on a 13.5 x 30.3 um net (release 1.4:
       SDFHx4 on 1.0 x 0.6 um), so load and drive, not skew; measures 2 and
       3 not tried, since the recovery closed the goal
   * - PC-3
     - Review of the parity derivative's power closure (medium). Keeping
       out buffers that the margin reading needs breaks it, and a hold
       repair aimed at 6 ps in the flow's reading can land below it in
       sign-off's.
     - medium
     - The pass gives slack down to 0 in the margin reading, a closing
       round mends the ends that the reroute leaves under 0, and hold is
       repaired at the flow's 6 ps only where an end misses.
     - the stage's last reading; sign-off's ``slack``;
       ``make own-hold-reserve`` on the derivative
     - margin reading +0.8 ps at SS, hold +6.0 ps at FF in the stage
       reading and +10.8 ps in sign-off (reserve 6 ps)
   * - PC-4
     - Review of the parity derivative's power closure (medium). Setup
       moves past the record check's 2% of the period.
     - medium
     - The final layout's sign-off runs with ``--record`` and the renewed
       rows are committed before the release commit.
     - ``make parity-signoff SIGNOFF_ARGS=--record``, then the release run
       from a clean clone
     - setup +42.0 ps against the recorded +50.3 ps; rows renewed
   * - PC-5
     - Review of the parity derivative's power closure (medium). New bench
       cases for release 1.6's gaps would take the design file past the 12
       runs that sign-off's ``design`` check takes.
     - medium
     - The cases ``parity_held`` and ``parity_swaps`` join the three parity
       runs (unstalled and stall seeds 5 and 6) in a new patch behind the
       locked ones; the synthesized netlist is compared with release 1.6's.
     - ``signoff run --only lock,design,bench`` and ``make parity-function``
       on the derivative, ``make parity-synth`` with a byte comparison,
       ``make parity-mutants``, ``make parity-gate-cases`` on the routed
       netlist
     - 12 runs, lock, design and bench pass, coverage 100%; the netlist is
       byte for byte release 1.6's, so the floorplan and placement stand;
       the mutant ``check_skips_held3`` survives every released run and is
       killed by ``parity_held``; 23 of 23 own mutants; 3 of 3 runs with 57
       flips on the routed netlist
   * - SX-1
     - Review of the scan exit (release 1.7.1). ``in_ready`` and
       ``out_valid`` are chain flops, so with the exit sequence they show
       the chains' data up to the first edge with ``scan_en`` at 0, while
       ``rst`` is already 1. A source with ``in_valid`` at 1 then transfers
       a beat that the reset drops, and a sink with ``out_ready`` at 1 takes
       one beat of chain data.
     - medium
     - The specification's Scan section and the integration notes say that
       the ports show the chains' data up to that edge, and that the source
       keeps ``in_valid`` low and the sink ignores ``out_valid`` until it
       has passed.
     - pattern ``ports_set`` of ``make parity-scan-exit`` (``in_ready`` and
       ``out_valid`` shifted in as 1): ``in_ready``, ``out_valid`` and
       ``table_error`` must be 0 in every reset cycle after that edge
     - 0 cycles on the final netlist; 2 cycles on release 1.7's
   * - SX-2
     - Review of the scan exit. Every level built from the parity
       derivative's patched copy takes its Scan text, but a level laid out
       without the scan-exit stage keeps the reset registers on the chains,
       as the plan's 1.2288 GHz grade of the parity derivative would.
     - medium
     - None in this release, which builds no such level. The release notes
       list it: a level built from the parity copy ends with the scan-exit
       stage and its check.
     - release notes of release 1.7.1
     - open
   * - SX-3
     - Review of the scan exit (minor). With ``core_rst_n`` held through
       load and capture, ``rst`` is the same in every capture cycle, so a
       test program leaves either the reset side of the synchronous resets
       or the reset registers' data logic untested. The first text claimed
       the two flops were tested through ``core_rst_n`` with no figure.
     - minor
     - The specification says that the chains neither load nor observe the
       two flops, and that a test program sets ``rst`` through
       ``core_rst_n`` in the last two load cycles. No fault coverage is
       measured, and the release notes list it.
     - ``make own-chains`` with the two registers named off the chains
     - 24 chains of 174 to 176 flops, 4,201 scan flops
   * - SX-4
     - Review of the scan exit (minor). The check's failing run on release
       1.7's netlist came from an earlier testbench, and the pattern with
       ``rst_a`` shifted in as 1 repeats the first pattern where ``rst_a``
       is off the chains.
     - minor
     - The self-test runs in ``make parity-own`` on the testbench as
       committed, and the pattern's comment says that it matters only where
       ``rst_a`` is on a chain.
     - ``make parity-scan-exit-self-test``
     - fails on release 1.7's netlist (2 words written by the first
       pattern) and on the one-cycle exit
