Uist-TMC RTL units
==================

The RTL is one module per file in ``rtl/``. The top ``uist_tmc`` carries the
beat's control fields (kind, set bit, ``tx_on``, packet address and data)
from stage to stage and connects the units below. A port named ``sK_name``
is a register that holds the beat's value while the beat is at stage Sk: an
input ``sK_`` comes from the unit before, an output ``sK_`` is a register of
the unit itself. Every unit clocks its own registers through its own
``tmc_cgate`` instances with the enable ``pipe_en`` and the test pin on
``scan_en``, and takes ``rst`` (internal reset, active high, synchronous).

Common ports of every unit: ``clk`` (``core_clk``), ``rst``, ``pipe_en``,
``scan_en``.

``tmc_cgate``
-------------

``clk``, ``en``, ``test_en`` in; ``gclk`` out. Instantiates
``ICGx2_ASAP7_75t_L`` (``CLK``, ``ENA``, ``SE``, ``GCLK``).

``tmc_ctrl``
------------

In: ``clk``, ``core_rst_n``, ``out_ready``, ``out_valid`` (the output port
register). Out: ``rst_a`` (first reset register), ``rst`` (internal reset),
``adv``, ``pipe_en``.

``tmc_ingress``
---------------

In: ``in_valid``, ``in_tag``, ``in_data[31:0]``, ``tx_on``, ``adv``,
``rst_a``. Out: ``in_ready``, ``s0_sample``, ``s0_pkt``, ``s0_set``,
``s0_tx_on``, ``s0_x[31:0]``, ``s0_addr[7:0]``, ``s0_data[15:0]``.
``s0_x`` is the whole ``in_data`` word of the beat, and ``s0_addr`` and
``s0_data`` are its packet fields. ``s0_pkt`` is 0 for a packet whose
``[23:16]`` is not zero. The set bit flips when a ``SWAP`` packet enters S0;
the packet itself carries the old set.

``tmc_power``
-------------

In: ``s0_x[31:0]``. Out: ``s3_p[31:0]``.

``tmc_state``
-------------

In: ``s3_sample``, ``s3_pkt``, ``s3_addr[7:0]``, ``s3_data[15:0]``,
``s3_tx_on``, ``s3_p[31:0]``. Out: ``s5_fast[53:0]``, ``s5_slow[53:0]``,
``s5_trap[53:0]`` (the states after this sample's update), ``s4_lut_en``,
``s4_poly_en``. Holds the four shift registers, ``CTRL`` and the three states.

``tmc_index``
-------------

In: ``s5_sample``, ``s5_pkt``, ``s5_set``, ``s5_addr[7:0]``,
``s5_data[15:0]``, ``s5_fast``, ``s5_slow``, ``s5_trap``. Out:
``s7_idx_t[12:0]``, ``s7_idx_c[12:0]``. Holds ``THERM_SCALE`` and
``TRAP_SCALE`` of sets A and B.

``tmc_lut``
-----------

In: ``adv``, ``s7_read`` (sample with LUT_EN = 1), ``s7_pkt``, ``s7_set``,
``s7_addr[7:0]``, ``s7_data[15:0]``, ``s7_idx_t[12:0]``, ``s7_idx_c[12:0]``.
Out: ``s9_w00``, ``s9_w01``, ``s9_w10``, ``s9_w11`` (each ``[31:0]``).
Holds ``TBL_PTR``, ``TBL_I``, the records, the held words, the eight macros
``u_ram_a00`` to ``u_ram_b11`` and their gates. SRAM gate enable:
``adv & !rst & !scan_en & (read | write)``.

``tmc_interp``
--------------

In: ``s9_w00`` to ``s9_w11``, ``s9_fr[7:0]``, ``s9_fc[7:0]``,
``s9_unity`` (LUT_EN = 0 for the beat). Out: ``s13_g_re[15:0]``,
``s13_g_im[15:0]``.

``tmc_lane``
------------

Parameter ``HORNER_STAGES``. In: ``s3_sample``, ``s3_pkt``, ``s3_set``,
``s3_addr[7:0]``, ``s3_data[15:0]``, ``s3_x[31:0]``, ``s3_u[15:0]``,
``s4_poly_en``. Out: ``s13_y_re[21:0]``, ``s13_y_im[21:0]``. Holds the n-1
tap and ``C1``, ``C3``, ``C5``, ``B1`` of sets A and B.

``tmc_gain``
------------

In: ``s13_g_re``, ``s13_g_im``, ``s13_y_re``, ``s13_y_im``. Out:
``s15_out[31:0]``, the rounded and saturated result formed from its S15
registers (not registered again inside).

``tmc_egress``
--------------

In: ``s15_valid``, ``s15_out[31:0]``. Out: ``out_valid``, ``out_data[31:0]``,
the output port register (S16).
