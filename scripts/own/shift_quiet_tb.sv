// Shift-mode SRAM quiet: after a preload by table packets, a long random shift must not clock or change any table macro
`timescale 1ns/1ps

module shift_quiet_tb;
  localparam int RAMS = 8;
  localparam int WORDS = 256;
  localparam int SHIFT_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 40;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam logic [7:0] SWAP = 8'h01;
  localparam logic [7:0] TBL_PTR = 8'h20;
  localparam logic [7:0] TBL_I = 8'h21;
  localparam logic [7:0] TBL_Q = 8'h22;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic in_valid = 1'b0;
  logic in_tag = 1'b0;
  logic [31:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [31:0] out_data;
  logic tx_on = 1'b0;

  uist_tmc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .tx_on(tx_on)
  );

  always #(HALF_PERIOD_NS) core_clk = ~core_clk;

  logic shifting = 1'b0;
  int unsigned clock_edges [RAMS];
  int unsigned pin_faults [RAMS];
  int unsigned failures = 0;
  int unsigned changed;

  // Macro pins and words by hierarchical name, and the word width
  `include "own_rams.svh"

  logic [RAM_BITS-1:0] snapshot [RAMS][WORDS];

  function automatic logic [7:0] preload_entry(int position);
    return 8'h21 + 8'(position * 37);
  endfunction

  function automatic logic [31:0] preload_word(int set, int position);
    return {16'hA000 + 16'(set * 16 + position), 16'h0F00 + 16'(preload_entry(position))};
  endfunction

  task automatic send_packet(logic [7:0] address, logic [15:0] data);
    in_valid = 1'b1;
    in_tag = 1'b1;
    in_data = {address, 8'h00, data};
    do @(posedge core_clk); while (in_ready !== 1'b1);
    @(negedge core_clk);
    in_valid = 1'b0;
    in_tag = 1'b0;
  endtask

  initial begin
    for (int ram = 0; ram < RAMS; ram++) begin
      clock_edges[ram] = 0;
      pin_faults[ram] = 0;
    end

    // Reset, then table words in set B, SWAP, and in set A
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    for (int set = 1; set >= 0; set--) begin
      for (int position = 0; position < 4; position++) begin
        send_packet(TBL_PTR, {6'd0, 2'(position), preload_entry(position)});
        send_packet(TBL_I, preload_word(set, position)[31:16]);
        send_packet(TBL_Q, preload_word(set, position)[15:0]);
      end
      if (set == 1) send_packet(SWAP, 16'h0000);
    end
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    // The preload must have reached the tables, or the comparison below proves nothing
    for (int ram = 0; ram < RAMS; ram++) begin
      if (ram_data(ram, preload_entry(ram % 4)) !== preload_word(ram / 4, ram % 4)) begin
        $display("preload: RAM %0d entry %0d holds %h, not %h", ram, preload_entry(ram % 4),
                 ram_data(ram, preload_entry(ram % 4)), preload_word(ram / 4, ram % 4));
        failures++;
      end
    end
    for (int ram = 0; ram < RAMS; ram++)
      for (int entry = 0; entry < WORDS; entry++)
        snapshot[ram][entry] = ram_word(ram, entry);

    // Shift with random scan and port inputs
    scan_en = 1'b1;
    shifting = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = 24'($urandom);
      in_valid = 1'($urandom);
      in_tag = 1'($urandom);
      in_data = $urandom;
      out_ready = 1'($urandom);
      tx_on = 1'($urandom);
      core_rst_n = 1'($urandom);
      @(negedge core_clk);
      for (int ram = 0; ram < RAMS; ram++)
        if (ram_we(ram) !== 1'b0 || ram_ce(ram) !== 1'b0) pin_faults[ram]++;
    end
    shifting = 1'b0;

    for (int ram = 0; ram < RAMS; ram++) begin
      changed = 0;
      for (int entry = 0; entry < WORDS; entry++)
        if (ram_word(ram, entry) !== snapshot[ram][entry]) changed++;
      $display("RAM %0d: %0d clk edges, %0d cycles with we_in or ce_in not 0, %0d words changed in %0d shift cycles",
               ram, clock_edges[ram], pin_faults[ram], changed, SHIFT_CYCLES);
      if (clock_edges[ram] != 0 || pin_faults[ram] != 0 || changed != 0) failures++;
    end
    if (failures != 0) begin
      $display("QUIET FAIL: %0d faults", failures);
      $error("shift-mode SRAM quiet failed");
    end else begin
      $display("QUIET PASS: %0d RAMs, %0d shift cycles", RAMS, SHIFT_CYCLES);
    end
    $finish;
  end
endmodule
