// Shifts random bits through every scan chain of the final netlist at 100 MHz and checks each chain's length and inversion.
`timescale 1ns/1ps

module scan_flush_tb;
  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 400;
  localparam int COMPARE_CYCLES = 256;
  localparam int CYCLES = MAX_LENGTH + COMPARE_CYCLES;
  localparam real HALF_PERIOD_NS = 5.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic in_valid = 1'b0;
  logic in_tag = 1'b0;
  logic [31:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_ready = 1'b0;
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

  logic [16:0] chain_word [CHAINS];
  logic [23:0] driven [1:CYCLES];
  int unsigned length [CHAINS];
  logic inversion [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned first_mismatch [CHAINS];
  int unsigned failures;
  string chain_file;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $error("no +chains=FILE");
      $finish;
    end
    $readmemh(chain_file, chain_word);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain])) begin
        $error("chain table %s has no entry for chain %0d", chain_file, chain);
        $finish;
      end
      length[chain] = chain_word[chain][16:1];
      inversion[chain] = chain_word[chain][0];
      mismatches[chain] = 0;
      compared[chain] = 0;
      if (length[chain] == 0 || length[chain] > MAX_LENGTH) begin
        $error("chain %0d: length %0d in the chain table", chain, length[chain]);
        failures++;
      end
    end

    // Edge k shifts in driven[k]; after edge k, a chain of L flops shows driven[k - L + 1]
    for (int edge_number = 1; edge_number <= CYCLES; edge_number++) driven[edge_number] = $urandom;
    scan_in = driven[1];
    for (int edge_number = 1; edge_number <= CYCLES; edge_number++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_number >= length[chain] && edge_number < length[chain] + COMPARE_CYCLES) begin
          expected = driven[edge_number - length[chain] + 1][chain] ^ inversion[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = edge_number;
            mismatches[chain]++;
          end
        end
      end
      if (edge_number < CYCLES) scan_in = driven[edge_number + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("chain %2d: %0d flops, inversion %0d: %0d of %0d bits wrong, first after edge %0d",
                 chain, length[chain], inversion[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        failures++;
      end else begin
        $display("chain %2d: %0d flops, inversion %0d: %0d bits ok", chain, length[chain], inversion[chain], compared[chain]);
      end
    end
    if (failures != 0) begin
      $display("FLUSH FAIL: %0d chains", failures);
      $error("scan flush failed");
    end else begin
      $display("FLUSH PASS: %0d chains", CHAINS);
    end
    $finish;
  end
endmodule
