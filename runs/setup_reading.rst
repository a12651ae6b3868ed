Timing reading of the ECO stage
===============================

The release 1.0 database of ``uist_tmc`` is the layout of commit ``97902db``
(``build/uist_tmc/eco/uist_tmc.odb``, which sign-off judged as
``build/uist_tmc/eco/uist_tmc.def``). On it the route stage reads +4.9 ps of
setup at SS where sign-off reads +68.9 ps, and FF, TT and hold show gaps of
the same sign. An ECO that starts from this database times and repairs it
with the flow's own extraction, so this run looks for the cause of the gap
and gives the ECO a reading that agrees with sign-off. The layout and the
1.0 flow were not changed.

Cause
-----

Almost all of the gap comes from the layout tool's aim at sign-off. The flow
turns it on through ``hook_signoff_timing``, and the database keeps it, so a
session that only loads the database has it too. The aim adds three terms
of its own on top of the SDC's derates: a share of 1.04 on every late data
delay, a crosstalk term that slows late edges and speeds up early ones by
the switching of neighbouring wires, and a term for gates whose other inputs
arrive late. Sign-off's timer has none of them. Both read the same SDC,
derates (0.95 and 1.05 on every cell and net, 0.90 and 1.10 on the SRAMs),
uncertainty (27 ps setup, 8 ps hold) and propagated clocks, and sign-off
counts the couplings of its SPEF as ground. The aim leaves the clock paths
alone. Launch and capture arrivals of the two readings agree within 1 ps, so
the whole gap lies in data arrival.

Each setting was changed in turn, keeping the earlier changes, on the same
database. At SS the steps add up to the whole 64.0 ps: 21.7 ps for the
share, 29.7 ps for crosstalk, 9.2 ps for stacked inputs and 3.4 ps for the
extraction. From the flow reading, each term alone is worth 21.7, 21.0 and
14.9 ps, so they overlap slightly. Hold gains 3.6 ps at SS and 4.4 ps at FF
from the crosstalk term, which hastens early edges, and barely moves with
the others. The tool also times the inputs of a gate as switching together.
That moves a worst slack by 0.6 ps at most, but it moves single endpoints a
lot. With the aim off and on sign-off's SPEF, the hold of
``u_lane.s9_y[0][21]`` at SS reads +76.9 ps with it and +102.8 ps without,
as in sign-off.

.. list-table:: Worst slack in ps on the release 1.0 database, one change per row
   :header-rows: 1

   * - Reading
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - TT setup
     - TT hold
   * - Flow reading, in a fresh session
     - +4.9
     - +28.7
     - +227.1
     - +8.0
     - +152.5
     - +15.3
   * - Share on late data 1.00
     - +26.6
     - +28.8
     - +235.1
     - +8.1
     - +163.1
     - +15.5
   * - No crosstalk term
     - +56.3
     - +32.4
     - +252.1
     - +12.5
     - +185.8
     - +19.8
   * - No stacked-input term (the aim off)
     - +65.5
     - +32.4
     - +256.0
     - +12.5
     - +190.7
     - +19.8
   * - A gate's inputs timed one by one (ECO reading)
     - +65.5
     - +32.4
     - +256.3
     - +12.5
     - +191.2
     - +19.8
   * - Sign-off's SPEF in place of the own extraction
     - +68.9
     - +32.1
     - +258.3
     - +12.4
     - +194.1
     - +19.5
   * - Sign-off
     - +68.9
     - +32.1
     - +258.4
     - +12.4
     - +194.2
     - +19.5

The extraction step is small because the two extractions are close on the
worst paths. Over all nets the own extraction holds 10% more capacitance
(27,918 fF against 25,379 fF in sign-off's SPEF, with more of it to ground
and less as couplings) and 2% less resistance. Written as a SPEF and timed in
OpenROAD as sign-off times it, the own extraction reads +65.5 ps of setup
and +32.3 ps of hold at SS, so the two timers agree and the 3.4 ps is the
extraction alone. The last 0.1 ps at FF and TT comes from the port budgets,
as described under Notes.

A fresh session on the written route or ECO database reads FF setup
+227.1 ps and TT setup +152.5 ps, where the route log has +226.4 and
+151.9 ps. SS is +4.9 ps in both.

Fix
---

The ECO stage keeps the flow's extraction and loader and turns the aim off
after loading. The tool commands go through two hooks in
``tools/pnr_eco_hooks.tcl``, so ``tools/pnr_hooks.tcl`` and the stages of
release 1.0 stay as they are. ``hook_eco_plain_timing`` turns the aim off and
has each input of a gate timed on its own. ``hook_eco_release_timing`` puts
back the release setting. That must happen before a checkpoint is written,
because the database carries the setting and the views stage reads it with
the database. The views stage's log of release 1.0 at SS has ``VIEWS ss
setup_ps 5.2 hold_ps 28.6``, which is the reading under the aim. Loading and
timing in the ECO stage then read:

.. code-block:: tcl

   source flow/common.tcl
   source [file join [file dirname $::env(PNR_HOOKS)] pnr_eco_hooks.tcl]

   # Load the routed release 1.0 database
   pnr_read_timed_checkpoint $start_dir/$design.odb
   set_extraction_rules_file $extraction_rules

   # Parasitics and timing as sign-off reads them
   hook_extract_for_timing $extraction_rules
   set ::clock_tree_built 1
   read_modes
   hook_eco_plain_timing

   # Edits, repair_design, repair_timing -setup -hold -hold_margin $hold_margin,
   # routing, fill and the router's checks as in flow/eco.tcl

   # Checkpoint with the release setting
   hook_eco_release_timing
   pnr_write_checkpoint $stage $design
   hook_eco_plain_timing

   # Timing after the ECO
   hook_extract_for_timing $extraction_rules
   report_stage $stage

The order of ``hook_eco_plain_timing`` and ``read_modes`` does not matter,
because the figures were the same either way. The stage's stamp should list
``tools/pnr_eco_hooks.tcl`` beside ``tools/pnr_hooks.tcl``.

Runs
----

Every session ran on 4 threads from the project's root and wrote only to a
scratch folder outside the repository. The layout tool's sessions had
``PNR_HOOKS=tools/pnr_hooks.tcl``, ``THREADS=4``,
``NETLIST=build/uist_tmc/synth/uist_tmc.v`` and ``BUILD_DIR`` in that
folder.

* The flow reading: ``pnr_read_timed_checkpoint`` on
  ``build/uist_tmc/eco/uist_tmc.odb``, ``set_extraction_rules_file``,
  ``hook_extract_for_timing``, ``read_modes`` (as in ``flow/eco.tcl``), then
  the worst slack of every scene, the slack of every endpoint, and
  ``report_checks -from ... -to ... -format full_clock_expanded`` for the
  paths below. The same session followed by one change at a time gave the
  rows of the first table. The sign-off SPEF row reads
  ``build/signoff/uist_tmc/parasitics/SS.spef`` with ``read_spef`` in place
  of the extraction (the FF and TT files are byte-identical to it).
* Sign-off's reading: ``openroad -threads 4``, one corner a session, with
  the Liberty files that sign-off's timing scripts read, the ECO's DEF,
  ``read_spef``, the func SDC with the tree built, propagated clocks and
  ``read_spef`` again, as the scripts under
  ``build/signoff/uist_tmc/timing`` do. It gives sign-off's figures exactly
  (+68.9 and +32.1 ps at SS, +258.4 and +12.4 ps at FF, +194.2 and +19.5 ps
  at TT). The own extraction, written as a SPEF, was timed the same way.
* Two scratch ECO layouts from the finished database, to see the reading
  hold on a changed layout: ``flow/eco.tcl`` with the hooks above, and the
  period cut to 815 and 790 ps in scratch copies of the constraints. Both
  layouts were then read at 889 ps with the ECO reading and with the flow
  reading, and judged by ``signoff run --only slack`` with its own ``--out``
  folder and ``-j 4``, on a scratch copy of ``signoff/uist_tmc.toml`` that
  names the scratch DEF.

Report lines
------------

Sign-off's worst endpoint, ``u_power.s3_p[30]``, from
``u_power.s2_qq_low_upper[2]``, in the flow reading (ps)::

     1.06   26.64   72.49  272.36 ^ u_power.s2_qq_low_upper[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2.16   21.54   39.46  344.20 ^ remap6563/Y (MAJx2_ASAP7_75t_L)
             9.21    1.47 1021.09 ^ u_power.s3_p[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    17.99 1056.92   clock reconvergence pessimism
                   -22.14 1034.78   library setup time
                            13.69   slack (MET)

and in sign-off's ``timing/func/SS/setup.rpt`` (ns)::

     2    1.0544    0.0265    0.0672    0.2688 ^ u_power.s2_qq_low_upper[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    2.1469    0.0214    0.0317    0.3309 ^ remap6563/Y (MAJx2_ASAP7_75t_L)
                    0.0091    0.0000    0.9674 ^ u_power.s3_p[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              0.0181    1.0585   clock reconvergence pessimism
                             -0.0221    1.0363   library setup time
                                        0.0689   slack (MET)

The ECO reading gives 67.50 ps for the same ``QN`` arc, 31.62 ps for
``remap6563``, a data arrival of 969.33 ps and +65.46 ps of slack.

The flow's worst endpoint, ``u_lane.s9_y[0][21]``, from
``u_lane.s8_hx_lo[0][16]``, reads +4.85 ps in the flow reading, +102.63 ps
in the ECO reading and +111.31 ps in sign-off's (its worst path there is
from ``u_lane.s8_bx_lo[1][11]``, at +95.04 ps). The data arrive at 1031.83,
934.07 and 926.27 ps, and the required times are 1036.68, 1036.70 and
1037.57 ps. One full adder on that path, in the flow reading, the ECO reading
and sign-off's reading in that order (ps)::

    1.51   59.30   75.10  430.30 v u_lane._14314_/SN (FAx1_ASAP7_75t_L)
    1.51   59.30   67.90  395.12 v u_lane._14314_/SN (FAx1_ASAP7_75t_L)
    1.50   58.84   67.35  392.54 v u_lane._14314_/SN (FAx1_ASAP7_75t_L)

Before and after
----------------

.. list-table:: Release 1.0 database, worst slack in ps
   :header-rows: 1

   * - Check
     - Flow reading (before)
     - ECO reading (after)
     - Sign-off
     - After minus sign-off
   * - setup, func, SS
     - +4.9
     - +65.5
     - +68.9
     - -3.4
   * - hold, func, SS
     - +28.7
     - +32.4
     - +32.1
     - +0.3
   * - setup, func, FF
     - +227.1
     - +256.3
     - +258.4
     - -2.1
   * - hold, func, FF
     - +8.0
     - +12.5
     - +12.4
     - +0.1
   * - setup, func, TT
     - +152.5
     - +191.2
     - +194.2
     - -3.0
   * - hold, func, TT
     - +15.3
     - +19.8
     - +19.5
     - +0.3
   * - setup, shift, SS / FF
     - +5,520.7 / +5,734.7
     - +5,579.6 / +5,765.6
     - +5,584.3 / +5,764.0
     - -4.7 / +1.6

.. list-table:: Scratch ECO layouts, read at 889 ps, worst slack in ps
   :header-rows: 1

   * - Layout
     - Flow reading, SS setup / hold
     - ECO reading, SS setup / hold
     - Sign-off, SS setup / hold
     - ECO reading, FF setup / hold
     - Sign-off, FF setup / hold
   * - Repaired at 815 ps (14 cells changed, 49 nets rerouted)
     - +4.8 / +28.7
     - +74.6 / +32.4
     - +78.3 / +32.1
     - +260.7 / +11.4
     - +262.7 / +11.3
   * - Repaired at 790 ps (335 cells changed, 776 nets rerouted)
     - -5.8 / +27.7
     - +82.3 / +32.4
     - +87.1 / +32.1
     - +270.9 / +11.5
     - +272.4 / +11.4

On both scratch layouts the ECO reading stays within 4.8 ps of sign-off on
setup, and it reads hold 0.1 to 0.3 ps higher. Both repairs gained setup in
sign-off, while the flow reading found no gain at 815 ps and a loss at
790 ps. A repair steered by the flow reading would therefore chase paths that
sign-off already passes.

Notes
-----

* Ports are timed against one register's clock pin near the mean arrival.
  The tool's session picks one pin for all three corners
  (``u_lane.s13_y_re[10]``), and sign-off picks one a corner
  (``u_index.s6_trap_low[6]`` at SS). On sign-off's SPEF with the ECO
  reading's settings, the path from ``in_tag`` to ``u_ingress.active_set``
  reads +73.1 ps against +73.3 ps at SS. Outputs read 15 to 26 ps lower in
  the tool, in setup and in hold alike, and also in a session with one
  corner, so the difference lies in how the tool times the reference pin of
  an output. At +163.1 ps (``scan_out[10]``, sign-off +187.8 ps) the outputs
  decide nothing.
* The ECO reading's hold is 0.1 to 0.3 ps above sign-off's, so it uses up
  that much of the 6 ps hold margin that repair keeps for the SoC's flat
  timing.
* Setting the extraction's context depth to one layer brings the own
  extraction within 1 ps of sign-off (+67.9 ps at SS, +257.5 ps at FF). It
  was not adopted, because it was fitted on one layout.
* The comment on ``hook_signoff_timing`` in ``flow/common.tcl`` says that
  the stages read timing as sign-off does, with crosstalk. Sign-off's timer
  grounds the couplings and has no crosstalk term. The flow is frozen, so the
  comment stands.

Not checked
-----------

* Only worst setup and hold slack, and the slack of every setup and hold
  endpoint, were compared. Recovery, removal, gating and pulse-width checks
  and the slew, capacitance and fanout limits were not compared between
  the readings.
* The ECO reading was checked on the release 1.0 database and on two scratch
  repairs. It was not checked on a layout with new logic.
* Whether the hand-off views should be timed under the aim, as release
  1.0's were, was not decided. The ECO puts back the release setting so
  that its views are made the same way.
* The cause of the 10% difference in capacitance between the two extractions
  was not found.
