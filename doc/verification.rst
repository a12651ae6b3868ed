Uist-TMC verification plan
==========================

The testbench ``tb/uist_tmc_tb.sv`` drives the ports from case files that the
reference model writes, and checks every output sample against the model's
expected data. It is written from the specification, not from the RTL.

Case files
----------

``model/gen_cases.py`` writes two files for each run into ``tests/cases/``.
Both are generated and committed with their generator. Each line is 40 bits
of hex (10 digits), read with ``$readmemh``.

Stimulus, ``tests/cases/NAME.stim``:

.. list-table::
   :header-rows: 1

   * - ``[39:36]`` op
     - Fields
     - Bench action
   * - 0, beat
     - ``[33]`` tx_on, ``[32]`` tag, ``[31:0]`` data
     - present one beat on ``in_valid``/``in_tag``/``in_data``
   * - 1, reset
     - ``[7:0]`` cycles (3 or more), ``[8]`` stall, ``[24]`` stage check,
       ``[23:16]`` stage
     - hold ``core_rst_n`` low for that many cycles while ``in_valid`` stays
       1 with the next beat; with ``[8]`` set, ``out_ready`` is 0 throughout;
       with ``[24]`` set, fail unless the latest packet is at that stage in
       the first cycle of internal reset
   * - 2, idle
     - ``[15:0]`` cycles
     - drive ``in_valid`` 0 for that many cycles
   * - 4, mark
     - ``[0]`` 1 for start, 0 for end
     - print ``FIGURE window_start_ns T`` or ``FIGURE window_end_ns T`` with
       the simulation time in ns of the next transfer (the power window)
   * - 15, end
     - none
     - no more input; wait for the outputs and finish

* The bench changes ``tx_on`` only between beats: when a beat's tx_on differs
  from the level on the port, it first drives ``in_valid`` 0 for 2 cycles with
  the new level, so that the ``tx_on`` port register holds it at the transfer.
* Reset ops are placed only where no packet was sent in the 24 beats before,
  so which in-flight beats are lost changes no later output. The one
  exception is the ``inflight`` case, where exactly one packet is sent after
  those 24 beats and the reset op states its stage. The model then applies
  the packet only if it has reached the stage from which its write is done
  (Uist-TMC interface, Requests that meet).
* The bench finds the stage of the latest packet from the ports: it counts
  the advancing cycles since the packet entered the input port register.

Expected data, ``tests/cases/NAME.exp``:

.. list-table::
   :header-rows: 1

   * - ``[39:36]`` op
     - Fields
     - Meaning
   * - 0, sample
     - ``[31:0]`` out_data
     - the next output sample
   * - 1, reset
     - none
     - the bench applied a reset here; the samples before it may have been
       cut short, the ones after start from the reset state
   * - 3, figure
     - ``[35:32]`` figure number, ``[31:0]`` value
     - a figure that the model computed (0 to 3: read rate per mille of bank
       positions 00, 01, 10, 11)
   * - 15, end
     - none
     - end of the list

* Outputs before a reset must equal a prefix of the samples listed before the
  reset marker. Outputs after it must equal the samples after it, in full.
  No output of a beat transferred before the reset may leave after it.

Low-power revision
------------------

The low-power revision ``uist_tmc_lp`` is release 1.1's RTL with clock gates
for registers that hold for many cycles. They are the coefficients C1, C3, C5
and B1 of both sets, the scale registers, the configuration registers,
``tbl_ptr`` and ``tbl_i``, and each bank position's records and held words.
Every new gate opens on its register's load condition and-ed with ``pipe_en``,
which is the edge at which the stage clock would have loaded the register (for
the records of position ``p``, ``pipe_en & miss[p]``). The revision must keep
release 1.1's ports cycle for cycle, so we check it with release 1.1's bench,
model and cases, and with a bench of its own that holds the gated registers'
stages in stalls.

Make builds the revision's sources as a copy of release 1.1's patched copy with
the revision's RTL patches on top. The released bench opens its cases in
release 1.1's copy whichever copy it runs from, so ``lp-copy-check`` holds the
revision's ``tb/``, ``model/``, ``tests/`` and ``design.json`` to release 1.1's
byte for byte before any result counts.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Target
     - What it runs
     - Result
   * - ``lp-copy-check``
     - Compares the two copies file by file. A changed, missing or extra file
       fails it. Python byte-code caches are left out.
     - 42 files equal
   * - ``lp-copy-check-self-test``
     - The same check on a scratch copy with one digit of
       ``tests/cases/workload.exp`` changed, which must fail, and then on the
       real copy, which must pass.
     - pass
   * - ``lp-model-test``
     - The model's unit tests in the revision's copy.
     - 77 pass
   * - ``lp-bench``
     - Every run of the revision's design file on its copy's file list.
     - 12 of 12 pass
   * - ``lp-function``
     - Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and
       ``mutants`` checks of the revision's configuration, which pass as
       SIGNOFF PARTIAL. It takes about 95 s on 3 cores.
     - 5 of 5 checks pass, 100% of lines and branches, mutants 30 of 30
       and 19 of 20
   * - ``lp-stall-cases``
     - The stall cases below on release 1.1's RTL, the revision's RTL and the
       revision's routed netlist, after ``lp-stall-cases-check`` has
       regenerated the cases and found them equal to the committed ones.
     - 12 of 12 runs pass
   * - ``lp-stall-cases-self-test``
     - The stall cases on broken copies of their inputs (below).
     - 5 of 5 caught

The mutant that survives is the set bit at S1 inverted
(``rtl/uist_tmc.sv:178``), the same one as in releases 1.0 and 1.1, which only
renames sets A and B. Every mutant that the draw placed in the new gates was
caught. Note that the one with ``pipe_en`` stuck at 1 in a records' gate was
caught by the ``stalls`` run with seed 1 alone, which is why the stall cases
aim at that gate directly.

Stall cases
~~~~~~~~~~~

A stall holds every stage while ``out_ready`` is low and the output register
holds a sample, and none of the new gates may open then. The bench
``tests/lp/lp_stall_tb.sv`` runs the design under test beside release 1.1's
RTL, whose modules ``tests/lp/stall_bench.py`` copies into the build folder
with the prefix ``ref_``. Both take the same inputs. From the fourth cycle on,
``in_ready``, ``out_valid`` and ``out_data`` of the two must be equal in every
cycle, whether ``out_valid`` is high or not, and every output sample must equal
the model's. The run on release 1.1's RTL is therefore judged by the model. The
routed netlist runs with cell models written from the kit's Liberty and with
``scan_en`` and ``scan_in`` held at 0. Its ``scan_out`` is not compared, since
the RTL ties it to 0.

``tests/lp/gen_stall_cases.py`` writes the cases into ``tests/lp/cases/`` with
release 1.1's case generator and model, in the case format above with two more
stimulus ops. ``tx_on`` stays high, so the stream has no gaps, and the
generator checks that the beat in the output register is a sample whenever a
stall is asked for.

.. list-table::
   :header-rows: 1

   * - ``[39:36]`` op
     - Fields
     - Bench action
   * - 5, require
     - ``[15:8]`` scenario, ``[7:0]`` stall length (0 for any)
     - fail at the end unless the run reached the scenario with a stall of
       exactly that length
   * - 6, stall
     - ``[15:8]`` stage, ``[7:0]`` cycles
     - drive ``out_ready`` low for that many cycles while the next beat sits at
       that stage; fail if ``out_valid`` is 0 then

.. list-table:: Stall cases
   :header-rows: 1
   :widths: 16 84

   * - Case
     - Stimulus
   * - ``table_stall``
     - ``TBL_PTR``, ``TBL_I`` and two ``TBL_Q`` held at S7, then the two words
       read. A pointer that moved in a stall puts the second word at another
       entry.
   * - ``miss_stall``
     - A sample that misses at all four positions held at S7, once with
       ``rec0`` valid and once with ``rec0`` cleared by a table write, then a
       visit to the cell before.
   * - ``swap_stall``
     - A ``SWAP`` transferred while a sample at S7 or a register write at its
       own stage is held (C5 at S3, C3 at S4, ``TRAP_SCALE`` at S5, C1 at S6,
       B1 at S7), and a ``SWAP`` held at S0.
   * - ``table_reset``
     - Resets with ``TBL_PTR``, ``TBL_I``, ``TBL_Q``, ``TBL_Q`` in flight, the
       last at S4 to S8, with the sink ready and with it stalled. After each
       reset a ``TBL_Q`` lands at entry 0 of set B only if the table registers
       were reset.

The bench counts the scenarios on release 1.1's RTL by hierarchical names, and
since the ports match, the counts hold for a netlist too. Each stall is counted
by its length and by what it holds. The counts below are the same on all three
designs.

.. list-table:: Scenarios reached
   :header-rows: 1
   :widths: 34 16 10 10 10 20

   * - Scenario
     - Case
     - 1 cycle
     - 2 cycles
     - 3 cycles
     - Stalled cycles
   * - ``TBL_PTR`` at S7
     - ``table_stall``
     - 1
     - 1
     - 1
     - 6
   * - ``TBL_I`` at S7
     - ``table_stall``
     - 1
     - 1
     - 1
     - 6
   * - ``TBL_Q`` at S7
     - ``table_stall``
     - 2
     - 2
     - 2
     - 12
   * - Miss at S7
     - ``miss_stall``
     - 2
     - 2
     - 2
     - 12
   * - ``SWAP`` behind a stall
     - ``swap_stall``
     - 6
     - 6
     - 6
     - 36
   * - ``SWAP`` at S0
     - ``swap_stall``
     - 1
     - 1
     - 1
     - 6
   * - ``TBL_PTR`` at S7
     - ``table_reset``
     - 0
     - 1
     - 0
     - 2
   * - ``TBL_I`` at S7
     - ``table_reset``
     - 0
     - 1
     - 0
     - 2
   * - ``TBL_Q`` at S7
     - ``table_reset``
     - 0
     - 2
     - 0
     - 4

In ``table_reset``, 8 of the 10 resets rise with a table packet between S0 and
S7. The other two cut the sequence after all four packets have passed S7.

A repeated clock shows at the ports only in the table pointer and the records.
The other gated registers reload the same packet's value, so a gate that also
opened in a stall would go unseen there, and ``swap_stall`` checks those
registers' values, not their gates.

.. list-table:: Self-test (``lp-stall-cases-self-test``)
   :header-rows: 1
   :widths: 56 16 28

   * - Broken input
     - Case that must fail
     - Failure
   * - Revision's RTL, ``pipe_en`` dropped from the records' gates
     - ``miss_stall``
     - ``out_data`` differs at cycle 717
   * - Revision's RTL, ``pipe_en`` dropped from the table registers' gate
     - ``table_stall``
     - ``out_data`` unknown at cycle 535
   * - Revision's RTL, ``rst`` dropped from the table registers' gate
     - ``table_reset``
     - ``out_data`` differs at cycle 828
   * - Routed netlist, ``ENA`` of position 00's record gate tied high
     - ``miss_stall``
     - ``out_data`` differs at cycle 718 (``table_reset`` fails too)
   * - One expected sample of ``miss_stall`` changed, on release 1.1's RTL
     - ``miss_stall``
     - mismatch with the model at sample 362

Scan shift (``scan_en`` high) and stalls longer than 3 cycles are not run
here. The netlist result holds for the routed netlist as it stood on that run,
and ``lp-stall-cases`` must run again on every new layout.

Equivalence
~~~~~~~~~~~

``make lp-equiv`` proves the revision's routed netlist equal to its RTL with
release 1.0's two chained proofs (the RTL against the synthesized netlist,
that against the routed one), in mode func with ``scan_en`` at 0. On the
final layout both are EQUIVALENT, in 9.4 s (606 compare points) and 4.7 s
(8,946 compare points) on 4 threads. Sign-off's ``equiv`` and ``rtl`` checks
compare the routed netlist with the RTL too.

We also tried to prove the revision's RTL equal to release 1.1's RTL, from a
reset of 3 cycles, with the new clock gates taken as enables of the flops
they clock and registers free (``make lp-rtl-equiv``). The result depends on
the time the solver gets. A scratch job with the same inputs and keys and a
budget of 1,700 s was EQUIVALENT after 927 s on 4 threads, and the same job
on a copy whose C5 gates load the wrong set was NOT-EQUIVALENT after 1,010 s
(first difference at ``out_data[0]`` in frame 65). The target's own run, on
a machine loaded with layout runs, ended INCONCLUSIVE after 1,965 s ("no
relation between the registers was found"), and so did two runs with the
new registers renamed to release 1.1's names, after 2,395 s each.
``make lp-rtl-equiv-self-test`` runs the target's job on the damaged copy and
passes only on NOT-EQUIVALENT, which it gave after 1,523 s. On a machine
with nothing else running, the target's own run was EQUIVALENT after 705 s
(552 compare points). The proof therefore holds, but whether a run reaches
it within its budget depends on the time the solver gets, so ``make
signoff`` does not run it. A pass claims that after a reset of 3 cycles
both RTL designs give the same outputs and SRAM pin values for every input
sequence in mode func, with each library clock gate standing for an enable.

Compact derivative
------------------

The compact derivative ``uist_tmc_compact`` (release 1.4) is release 1.3's
synthesized netlist in a new layout for a smaller slot. It has no RTL,
bench, model or case change of its own. Its sign-off configuration names
the low-power revision's design file and synthesis. Sign-off's bench, gate
simulation, ``equiv`` and ``rtl`` checks therefore run the released bench
and cases against the revision's RTL and the derivative's routed netlist.
On the derivative's sign-off run (SIGNOFF PASS, 30 checks) the results were:

* bench: 12 of 12 runs pass;
* gate simulation: every run on the synthesized and the routed netlist,
  24 of 24;
* lines and branches: 100%;
* mutants: 30 of 30 and 19 of 20, with the same survivor as in releases
  1.0 to 1.3 (``s1_set`` inverted);
* ``equiv`` and ``rtl``: pass.

``make compact-equiv`` proves the routed netlist equal to the revision's
RTL with the two chained proofs of release 1.3 (Low-power revision,
Equivalence): the RTL against the synthesized netlist, and that against
the routed one, in mode func with ``scan_en`` at 0. Both are EQUIVALENT
(606 and 8,946 compare points). The macro clock counts of the derivative's
routed netlist on the workload and the frequent-write input equal release
1.3's macro by macro (``make compact-own``). On the workload
``u_ram_b01`` reads 542 per mille at 1.769 mW. On the frequent-write input
the shadow macro ``u_ram_a00`` reads 200 per mille.
``make compact-stall-cases`` runs the revision's four stall cases on the
derivative's routed netlist beside release 1.1's RTL, and 4 of 4 pass.

The 240 spare cells are not part of the function. Their inputs are tied low
and their outputs are open. The 20 spare flops are clocked but left out of
the scan chains, of the chain trace and of the flush by name (Uist-TMC own
checks, Compact derivative). The flush on the derivative's netlist passes on
its 24 chains of 173 or 174 flops.

Bench runs
----------

At most 12 runs, under 40 s together in Verilator. Each prints
``FIGURE latency_cycles 16`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run (plusargs)
     - Case
     - What it shows
   * - ``+test=workload``
     - ``workload``
     - worst legal SRAM power workload, unstalled; throughput, read rates
   * - ``+test=stalls +seed=1``
     - ``traffic``
     - random stalls and input gaps, a sink that sometimes waits for
       ``out_valid``; output equals the model's (and so the unstalled run's)
   * - ``+test=stalls +seed=2``
     - ``traffic``
     - the same with another draw, from reset with packets in the stream
   * - ``+test=swap``
     - ``swap``
     - swap under traffic; swap, write, swap with no sample between
   * - ``+test=tdd``
     - ``tdd``
     - ``tx_on`` toggling; states decay while it is low
   * - ``+test=config``
     - ``config``
     - every register under back-to-back traffic, a sample right behind each
       packet; pointer wrap; table word rewrite; reserved and unknown
       addresses
   * - ``+test=edges``
     - ``edges``
     - saturation, both indices past the grid, extreme shifts, alternating
       attack and release
   * - ``+test=reset``
     - ``reset``
     - reset mid-stream with ``in_valid`` held 1, and during a stall
   * - ``+test=inflight``
     - ``inflight``
     - reset with one register or table write in flight, at each stage from
       S0 to the first stage at which the write is done; the samples right
       after each reset show whether the write stands
   * - ``+test=periodic``
     - ``periodic``
     - periodic power patterns that alternate bank entries, including one
       that cycles four entries of one position through all four records
