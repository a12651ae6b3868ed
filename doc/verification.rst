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
