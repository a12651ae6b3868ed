Placement density and seed
==========================

After the trial placement, global placement was run at two target densities
and five seeds on the 28,254-cell netlist (one held word per bank position),
with repairs timed as sign-off times the design. The sweep set the
placement makefile's defaults in commit ``d410871``, density 0.60 and seed 3,
and its only record is the comment above those two settings.

Report lines
------------

The comment in the placement makefile of ``d410871``, reworded:

* At 0.56, the least that the placer accepts, setup came out 10 to 20 ps
  worse than at 0.60.
* Seeds 1 to 5 at 0.60 gave -2.7, +17.2, +23.2, -3.0 and +24.5 ps of setup
  slack at SS (``make place``).
* The lerp region stayed at 49 to 53% density in every draw.

The rerun of seed 3 at 0.60, from its ``place.rpt``::

    lerp_density_pct 52.3
    lerp_worst_window_density_pct 80.3 (10 um windows)
    worst_setup_slack_ps 40.1
    total_negative_slack_ps 0.0
    worst_setup_slack_ps register_to_register 40.1 from u_lane.s7_x[2]$_DFF_P_/QN to u_lane.s8_hx_lo[1][26]$_DFF_P_/D

and the rerun of seed 4 at 0.56, the only one of these reruns that failed
setup::

    worst_setup_slack_ps -5.4
    total_negative_slack_ps -6.9

Cause
-----

The target density sets how tightly the placer packs the cells, which
matters most for the lerps under the SRAM row, and the seed sets the start
of global placement. Both move the result by tens of picoseconds on a
netlist that the rerun's synthesis left 63 ps short before repair. Two of
the five recorded seeds at 0.60 failed setup by about 3 ps, and the best
three lay within 7.3 ps of each other.

Choice
------

The makefile fixes density 0.60 and seed 3, and both go into the placement
stamp, so a change of either reruns placement. Seed 5 was 1.3 ps better than
seed 3 in the recorded sweep. The comment gives no reason for taking seed 3.

Before and after
----------------

Worst setup slack at SS in mode ``func`` after placement and repair, in ps.
The recorded column is the sweep of ``d410871``. The rerun column is a rerun
with the synthesis script and constraints of ``73efcf3`` on the RTL and flow
of ``258625d`` (the same RTL as ``d410871``), on 2 threads.

.. list-table::
   :header-rows: 1

   * - Density
     - Seed
     - Recorded
     - Rerun
     - Rerun TNS
     - Rerun utilisation (%)
   * - 0.60
     - 1
     - -2.7
     - +9.0
     - 0
     - 59.4
   * - 0.60
     - 2
     - +17.2
     - +18.3
     - 0
     - 60.3
   * - 0.60
     - 3
     - +23.2
     - +40.1
     - 0
     - 61.4
   * - 0.60
     - 4
     - -3.0
     - +22.6
     - 0
     - 60.7
   * - 0.60
     - 5
     - +24.5
     - +13.0
     - 0
     - 59.9
   * - 0.56
     - 1
     - not recorded
     - +29.5
     - 0
     - 61.2
   * - 0.56
     - 2
     - not recorded
     - +26.0
     - 0
     - 60.6
   * - 0.56
     - 3
     - not recorded
     - +26.4
     - 0
     - 60.2
   * - 0.56
     - 4
     - not recorded
     - -5.4
     - -6.9
     - 59.5
   * - 0.56
     - 5
     - not recorded
     - +32.8
     - 0
     - 60.6

Every rerun ended with no global-route overflow (total congestion 0 in the
final congestion report) and the lerp region between 49.7 and 52.3% dense.
Utilisation counts cells, taps and macros over the core after repair. The
rerun's netlist has 28,354 cells, 100 more than the recorded sweep's, and
its outline is 149.958 x 92.880 um (1.615:1).

The rerun does not confirm the recorded sweep. Only seed 2 comes back within
2 ps. At 0.56 the placer raised its target density during the timing-driven
iterations to between 0.577 and 0.581, the least feasible density of the
netlist, so the 0.56 runs in fact ended near 0.58. Their mean slack (+21.9
ps) is not below that of the 0.60 runs (+20.6 ps). Seed 3 at 0.60 is still
the best of its five.

A second run of seed 3 at 0.60 on 2 threads and one on 1 thread wrote the
same placed DEF (same checksum) as the first, so the placer repeats itself
for fixed inputs. The gap to the recorded figures is most likely the
netlist. The thread count of the recorded sweep was not recorded.

Not checked
-----------

* The recorded sweep kept no logs, and its figures for TNS, area and
  overflow were not written down. The 0.56 seeds and figures were not
  recorded one by one.
* The density choice rests on one draw per seed. In the rerun the seed
  moved slack by up to 38 ps at one density, and the density moved the mean
  by 1.3 ps, so the sweep does not show that 0.60 beats 0.56.
* The netlist changed after SR-3 (29,481 cells), and the seeds were not
  drawn again for it. The first full pass placed seed 3 at +18.6 ps, and a
  rerun of ``73efcf3`` on the earlier outline placed it at -2.7 ps.
