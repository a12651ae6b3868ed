SR-3: three held words per bank position
=========================================

After SR-2 the read-rate search still found one pattern that clocks a bank
on every sample: ``L7,L0,L0`` at small scales. With one held word, a row line
between one trapping state and the other two and a column line between
another pair make one position cycle through three entries, and both of its
records miss every time. This is review finding SR-3 (Uist-TMC design
review). The fix gives every position three held words, and the runs below
weigh its read rate against its cost in cells and timing.

Runs
----

* Before: the RTL of ``8f0b06c`` to ``258625d``, one held word. The search
  and the bench of ``9ab3dfc`` give its read rates. A routed layout was made
  at ``258625d`` (its picture is in that commit), but its figures were not
  kept.
* After: commit ``894cc63``, three held words in the model and in
  ``tmc_lut``. The search, the bench, the mutants and synthesis were run on
  its checkout before it was committed, and their logs are kept. A routed
  layout was made at ``d3bc762`` (picture only, figures not kept).
* Reruns: both layouts were built again to the finish stage with the
  placement defaults (density 0.60, seed 3) on 2 threads. No commit before
  ``73efcf3`` holds a synthesis script or constraints, so the one-held-word
  rerun (``rerun-lut1-route``) took those of ``73efcf3`` onto the RTL and
  flow of ``258625d``. The three-held-word rerun (``rerun-lut3-route``) is
  commit ``73efcf3`` as it stands, whose RTL and layout flow equal those of
  ``894cc63`` and ``d3bc762``.

Report lines
------------

Search on the three-held-word model (185 s on 3 processes)::

    worst per position:
      00:  556    0    0    0  THERM_SCALE 40219 TRAP_SCALE  1289  periodic pattern L7x3,L0x6  (within 700)
      01:    0  556    0    0  THERM_SCALE 40219 TRAP_SCALE  1031  periodic pattern L7x3,L0x6  (within 700)
    worst total of the four positions:
       269  308  269  385  THERM_SCALE 57241 TRAP_SCALE  7718  burst pattern L7x6,L0x20
    worst rate 556 per mille: within 700 (power limit 760, planned 700)

Bench, workload case on the regenerated cases::

    FIGURE read_rate_permille_00 0
    FIGURE read_rate_permille_01 559
    FIGURE read_rate_permille_10 0
    FIGURE read_rate_permille_11 0
    BENCH PASS

Placement report of the three-held-word rerun, which failed setup::

    worst_setup_slack_ps -2.7
    total_negative_slack_ps -6.6
    worst_setup_slack_ps register_to_register -2.7 from u_lane.s7_x[18]$_DFF_P_/QN to u_lane.s8_hx_lo[0][23]$_DFF_P_/D

Cause
-----

Two records per position (the word on ``rd_out`` and one held word) hold
two entries. Any orbit of three entries at one position misses on every
sample, and with the current comparison such orbits still exist when a row
line and a column line cut the three states of ``L7,L0,L0`` differently.

Fix
---

Three held words and four records per position, replaced first in, first
out (Uist-TMC specification, Memories). Every orbit within three
neighbouring rows and three neighbouring columns then fits, and the search
found nothing above 556 per mille. The worst pattern, ``L7x3,L0x6``, became
the power workload.

The cost is 1,127 synthesized cells (+4.0%) and 344 registers. The failing
placement of the rerun is not a cost of the fix alone. The clock-tree stage's
repair brought it to +14.0 ps, the routed layout met setup, and the first
full pass, on the new outline, placed the same netlist at +18.6 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - One held word
     - Three held words
   * - worst searched read rate, per mille
     - 1000 (``L7,L0,L0``)
     - 556 (``L7x3,L0x6``)
   * - workload case read rates 00, 01, 10, 11
     - 988, 0, 0, 0
     - 0, 559, 0, 0
   * - periodic case read rates 00, 01, 10, 11
     - 750, 0, 0, 0
     - 0, 0, 0, 0
   * - synthesized cells / registers
     - 28,354 / 3,826 (rerun)
     - 29,481 / 4,170
   * - synthesis estimate before repair: worst / total slack (ps)
     - -63.2 / -8,338.4 (rerun)
     - -69.2 / -7,038.8
   * - outline (die, um)
     - 149.958 x 92.880 (rerun)
     - 150.606 x 95.040 (rerun)
   * - setup slack after placement, SS (ps)
     - +40.1 (rerun)
     - -2.7, TNS -6.6 (rerun)
   * - setup slack after the clock tree, SS (ps)
     - +13.8 (rerun)
     - +14.0 (rerun)
   * - setup slack after routing, SS (ps)
     - +8.2 (rerun)
     - +5.8 (rerun)
   * - worst hold slack after routing (ps)
     - +7.8, FF (rerun)
     - +7.7, FF (rerun)
   * - global-route overflow / router DRC markers
     - 0 / 0 (rerun)
     - 0 / 0 (rerun)
   * - placed cells without fillers (rerun)
     - 37,477
     - 38,114
   * - design area after routing (um2, utilisation)
     - 8,112 (62.9%, rerun)
     - 8,254 (62.2%, rerun)

Slack after each layout stage is the stage log's own figure, read as
sign-off reads it. The synthesis estimate uses ideal clocks and wires by
fan-out. The synthesis of three held words also timed the paths through
``tmc_lut`` before repair: +117.4 ps into it, +282.5 ps to the SRAM gate
enables, and -25.4 ps from it into ``u_interp``, which the layout's repairs
closed.
The first full pass measured 1.80 mW on the active macro ``u_lut.u_ram_b01``
against the 2.5 mW limit.

Not checked
-----------

* The layouts of ``258625d`` and ``d3bc762`` kept no figures. The reruns
  stand in for them, and the one-held-word rerun's netlist comes from a
  synthesis script that did not exist at ``258625d``.
* No sign-off run, timing at other seeds or power run was made on either
  rerun.
* The search is not a proof that no legal input reads more often (Uist-TMC
  reference model, Read-rate search).
