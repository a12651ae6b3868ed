// Four-state reset check: after reset from an unknown start, no control output and no valid out_data bit is unknown
`timescale 1ns/1ps

module xreset_tb;
  localparam real HALF_PERIOD_NS = 0.4445;
  localparam int RESET_CYCLES = 3;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int TABLE_WORDS = 1024;
  localparam int DRAIN_CYCLES = 40;
  localparam logic [7:0] SWAP = 8'h01;
  localparam logic [7:0] CTRL = 8'h02;
  localparam logic [7:0] C1_RE = 8'h10;
  localparam logic [7:0] C3_RE = 8'h12;
  localparam logic [7:0] C5_RE = 8'h14;
  localparam logic [7:0] B1_RE = 8'h16;
  localparam logic [7:0] THERM_SCALE = 8'h18;
  localparam logic [7:0] TRAP_SCALE = 8'h19;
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
  logic tx_on = 1'b1;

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

  logic checking = 1'b0;
  int unsigned checked_cycles = 0;
  int unsigned output_samples = 0;
  int unsigned unknown_ready = 0;
  int unsigned unknown_valid = 0;
  int unsigned unknown_data = 0;

  // Mid-cycle output checks
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(in_ready)) begin
        if (unknown_ready == 0) $display("in_ready unknown at %0.3f ns", $realtime);
        unknown_ready++;
      end
      if ($isunknown(out_valid)) begin
        if (unknown_valid == 0) $display("out_valid unknown at %0.3f ns", $realtime);
        unknown_valid++;
      end else if (out_valid) begin
        output_samples++;
        if ($isunknown(out_data)) begin
          if (unknown_data == 0) $display("out_data %b unknown with out_valid at %0.3f ns", out_data, $realtime);
          unknown_data++;
        end
      end
    end
  end

  // Control outputs beyond these ports, read by hierarchical name
  `include "xreset_outputs.svh"

  // Random sink readiness
  always @(negedge core_clk) if (checking) out_ready <= ($urandom % 4) != 0;

  task automatic send(logic tag, logic [31:0] data);
    in_valid = 1'b1;
    in_tag = tag;
    in_data = data;
    do @(posedge core_clk); while (in_ready !== 1'b1);
    @(negedge core_clk);
    in_valid = 1'b0;
    in_data = $urandom;
  endtask

  task automatic send_packet(logic [7:0] address, logic [15:0] data);
    send(1'b1, {address, 8'h00, data});
  endtask

  task automatic traffic(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($urandom % 5 != 0) send(1'b0, $urandom);
      else @(negedge core_clk);
    end
  endtask

  initial begin
    // Minimum reset; checks from the first cycle after it
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES - 1) @(negedge core_clk);
    @(posedge core_clk);
    checking = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Traffic at reset values
    traffic(TRAFFIC_CYCLES);

    // Full set B, swap, LUT and polynomial on
    send_packet(C1_RE, 16'h3800);
    send_packet(C3_RE, 16'hF400);
    send_packet(C5_RE, 16'h0200);
    send_packet(B1_RE, 16'h0100);
    send_packet(THERM_SCALE, 16'hC000);
    send_packet(TRAP_SCALE, 16'hA000);
    send_packet(TBL_PTR, 16'h0000);
    send_packet(TBL_I, 16'h4000);
    for (int word = 0; word < TABLE_WORDS; word++) send_packet(TBL_Q, 16'(word * 7));
    send_packet(SWAP, 16'h0000);
    send_packet(CTRL, 16'h0003);
    traffic(TRAFFIC_CYCLES);
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      tx_on = cycle % 64 < 48;
      send(1'b0, $urandom);
    end
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    checking = 1'b0;

    $display("checked %0d cycles and %0d output samples: in_ready unknown in %0d, out_valid in %0d, out_data in %0d",
             checked_cycles, output_samples, unknown_ready, unknown_valid, unknown_data);
    control_report();
    if (unknown_ready + unknown_valid + unknown_data + control_faults() != 0 || output_samples == 0) begin
      $display("XRESET FAIL");
      $error("unknown outputs after reset");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end
endmodule
