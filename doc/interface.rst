Uist-TMC interface
==================

This is what the CFR, the upconverter and the SoC see at the block's ports
and registers. The figures and the register map are in the Uist-TMC
specification (Ports, Flow control, Reset, Configuration packets). A
verification engineer should be able to write a checker from this page and
those sections alone.

Input stream
------------

* A transfer happens at a rising edge of ``core_clk`` with ``in_valid`` and
  ``in_ready`` both 1. ``in_tag``, ``in_data`` and the transfer are sampled
  at that edge.
* ``in_ready`` is a register output. It falls in the cycle after a beat is
  transferred while the block is stalled, so the block accepts one beat
  more than the stall allows; that beat waits in the skid register. No beat is lost or repeated.
* ``in_valid`` may be 0 at any cycle. A gap becomes a bubble and costs one
  cycle of output; it changes no output value.
* The ``tx_on`` level of a beat is the ``tx_on`` port level sampled at the
  edge before the transfer edge. A source that wants a beat to see a new
  level changes ``tx_on`` at least one cycle before the transfer.

Output stream
-------------

* ``out_data`` is valid when ``out_valid`` is 1. A transfer happens at a
  rising edge with ``out_valid`` and ``out_ready`` both 1.
* While ``out_valid`` is 1 and ``out_ready`` is 0, ``out_data`` and
  ``out_valid`` hold.
* The sink may wait for ``out_valid`` before raising ``out_ready``.
* ``out_data`` is not defined while ``out_valid`` is 0.
* Each input sample gives exactly one output sample, in order, 16 advancing
  cycles after it entered the input port register. Packets and gaps give no
  output.

Requests that meet
------------------

Only one beat enters per cycle, so no two packets ever meet in one cycle.
The cases below are those where a packet, a sample or a reset meet on one
register, table word or bank.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A sample directly behind a packet that writes a register it uses
     - The sample uses the new value.
   * - Two writes to one register in a row
     - The second value stands.
   * - ``SWAP``, then a model-set write
     - The write goes to the set that was active before the swap (now the
       shadow).
   * - ``SWAP``, table write, ``SWAP``, with no sample between
     - The next sample reads the newly written word, even at the entry that
       the samples before were using.
   * - Table write to a position while samples use the same position of the
       other set
     - The samples are unaffected. The next sample reads its word from the
       macro again.
   * - ``TBL_PTR`` write, then ``TBL_Q``
     - The word goes to the new pointer.
   * - ``TBL_Q`` twice without ``TBL_I`` between
     - Both words take the same staged real half; the pointer steps twice.
   * - ``TBL_Q`` with the pointer at 1023
     - The word goes to entry 255 of bank 11 and the pointer becomes 0.
   * - A packet whose ``in_data[23:16]`` is not zero, of any address
     - No register changes; the slot is a bubble.
   * - A shift written outside its range
     - The register holds the nearest end of the range.
   * - Reset while the output holds a sample and ``out_ready`` is 0
     - The sample is dropped; ``out_valid`` is 0 from the third cycle after
       ``core_rst_n`` was first sampled low.
   * - Reset while the skid register holds a beat
     - The beat is dropped.
   * - ``in_valid`` held 1 through a reset
     - No transfer happens while the internal reset is 1 (the Reset section
       gives the cycles). The first beat transferred after it is the first
       one that leaves.
   * - Reset while a register write is in flight, at any stage
     - The register holds its reset value after the reset, and set A is
       active. A packet writes its register at the end of the advancing
       cycle that it spends at the register's stage: S3 for ``CTRL``, the
       shifts and ``C5``, S4 for ``C3``, S5 for the scales, S6 for ``C1``
       and S7 for ``B1``, ``TBL_PTR`` and ``TBL_I``. ``SWAP`` flips the set
       as it enters S0. A write done before the internal reset rose is
       cleared by it, and one not yet done is dropped with the packet.
   * - Reset while a ``TBL_Q`` is in flight
     - The word is written if the packet is at S8 or later in the first
       cycle of internal reset, which means that it spent an advancing cycle
       at S7 before the reset. At S7 or earlier the table keeps its old
       word, because a macro is clocked only in an advancing cycle with the
       internal reset at 0. ``TBL_PTR`` and ``TBL_I`` are 0 after the reset
       either way.
   * - The same, counted from ``core_rst_n``
     - With ``core_rst_n`` low from cycle ``j`` on, the internal reset rises
       in cycle ``j + 2``. With ``out_ready`` held 1 the pipeline advances in
       cycles ``j`` and ``j + 1``, so a ``TBL_Q`` at S6 or later in cycle
       ``j`` is written. If the output holds a sample with ``out_ready`` at
       0 in those cycles, the pipeline holds, and the packet must already be
       at S8 in cycle ``j``.

Reset values
------------

Every register's reset value is in the register map. After reset the block
passes ``in_data`` to ``out_data`` unchanged. The tables keep their contents
through a reset, but the block reads every bank again before it uses a word.
Once ``LUT_EN`` is set again, samples find the table as the rows above for
a reset with a packet in flight leave it.
