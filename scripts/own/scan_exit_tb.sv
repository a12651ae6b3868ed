// Scan exit: table words and traffic outputs after a shift, an exit with core_rst_n low and a reset, against the preload
// and against the same traffic before the shift
`timescale 1ns/1ps

module scan_exit_tb;
  localparam int RAMS = 8;
  localparam int WORDS = 256;
  localparam int SAMPLES = 200;
  localparam int DRAIN_CYCLES = 40;
  // Exit sequence: core_rst_n low in the last two shift cycles (+exit_low=N for a probe) and for the minimum reset
  // length after scan_en falls
  localparam int RESET_CYCLES = 3;
  int exit_low = 2;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam logic [7:0] CTRL = 8'h02;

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
  logic table_error;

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
    .tx_on(tx_on),
    .table_error(table_error)
  );

  always #(HALF_PERIOD_NS) core_clk = ~core_clk;

  logic shifting = 1'b0;
  int unsigned clock_edges [RAMS];

  // Macro pins and words, the chain patterns and the loaded-state check, written from the netlist
  `include "own_rams.svh"

  logic [23:0] pattern_bits [PATTERNS * SHIFT_CYCLES];
  logic [31:0] stimulus [SAMPLES];
  logic [31:0] golden [$];
  logic [31:0] seen [$];
  int unsigned errors_seen;
  int unsigned failures = 0;
  string pattern_file;

  function automatic logic [RAM_BITS-1:0] preload_word(int ram, int entry);
    logic [15:0] gain_i;
    logic [15:0] gain_q;
    gain_i = 16'h3800 + 16'((ram * WORDS + entry) * 5);
    gain_q = 16'h0100 + 16'((ram * WORDS + entry) * 3);
    return RAM_BITS'({^gain_i, ^gain_q, gain_i, gain_q});
  endfunction

  // Every word of both sets, by the back door, before each run so that each pattern is judged alone
  task automatic preload();
    for (int ram = 0; ram < RAMS; ram++)
      for (int entry = 0; entry < WORDS; entry++)
        ram_load(ram, entry, preload_word(ram, entry));
  endtask

  task automatic send_packet(logic [7:0] address, logic [15:0] data);
    in_valid = 1'b1;
    in_tag = 1'b1;
    in_data = {address, 8'h00, data};
    do @(posedge core_clk); while (in_ready !== 1'b1);
    @(negedge core_clk);
    in_valid = 1'b0;
    in_tag = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) seen.push_back(out_data);
    if (table_error !== 1'b0 && !shifting) errors_seen++;
  end

  // Reset, LUT on, then the samples, with table_error counted from the first sample
  task automatic traffic();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    send_packet(CTRL, 16'h0001);
    seen.delete();
    errors_seen = 0;
    for (int sample = 0; sample < SAMPLES; sample++) begin
      in_valid = 1'b1;
      in_data = stimulus[sample];
      do @(posedge core_clk); while (in_ready !== 1'b1);
      @(negedge core_clk);
    end
    in_valid = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge core_clk);
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file)) begin
      $error("no +patterns=FILE");
      $finish;
    end
    $readmemh(pattern_file, pattern_bits);
    void'($value$plusargs("exit_low=%d", exit_low));
    $display("exit: core_rst_n low in the last %0d shift cycles and %0d cycles after scan_en falls", exit_low, RESET_CYCLES);
    // Small samples keep the filter states, and so the grid point, near 0
    for (int sample = 0; sample < SAMPLES; sample++)
      stimulus[sample] = {16'($signed(10'($urandom))), 16'($signed(10'($urandom)))};

    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    preload();

    // Outputs before any shift
    traffic();
    golden = seen;
    $display("reference: %0d samples out, table_error seen in %0d cycles", golden.size(), errors_seen);
    if (golden.size() != SAMPLES || errors_seen != 0) failures++;

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      int unsigned changed;
      int unsigned edges;
      int unsigned wrong_outputs;
      int unsigned port_faults;
      port_faults = 0;
      changed = 0;
      edges = 0;
      wrong_outputs = 0;
      preload();
      for (int ram = 0; ram < RAMS; ram++) clock_edges[ram] = 0;

      // Shift with core_rst_n random, high in the cycle before the exit and low from then on; scan_en falls in the
      // low phase and the reset runs its minimum length
      shifting = 1'b1;
      scan_en = 1'b1;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        scan_in = pattern_bits[pattern * SHIFT_CYCLES + cycle];
        if (cycle < SHIFT_CYCLES - exit_low - 1) core_rst_n = 1'($urandom);
        else core_rst_n = cycle >= SHIFT_CYCLES - exit_low ? 1'b0 : 1'b1;
        @(negedge core_clk);
      end
      if (misloaded(pattern) != 0) begin
        $display("pattern %0d %s: %0d of %0d target flops hold the wrong value after the shift", pattern,
                 pattern_name(pattern), misloaded(pattern), loaded_bits(pattern));
        failures++;
      end
      // From the first edge with scan_en at 0 the reset holds the ports' registers at 0
      scan_en = 1'b0;
      for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
        @(negedge core_clk);
        if (in_ready !== 1'b0 || out_valid !== 1'b0 || table_error !== 1'b0) port_faults++;
      end
      core_rst_n = 1'b1;
      repeat (2) @(negedge core_clk);
      shifting = 1'b0;

      for (int ram = 0; ram < RAMS; ram++) begin
        int unsigned words_changed;
        words_changed = 0;
        edges += clock_edges[ram];
        for (int entry = 0; entry < WORDS; entry++) begin
          if (ram_word(ram, entry) !== preload_word(ram, entry)) begin
            if (words_changed == 0)
              $display("pattern %0d %s: RAM %0d entry %0d holds %h, preload %h", pattern, pattern_name(pattern), ram,
                       entry, ram_word(ram, entry), preload_word(ram, entry));
            words_changed++;
          end
        end
        changed += words_changed;
      end

      // The same traffic again, with the tables as they are now
      traffic();
      if (seen.size() != golden.size()) begin
        wrong_outputs = SAMPLES;
      end else begin
        for (int sample = 0; sample < seen.size(); sample++)
          if (seen[sample] !== golden[sample]) wrong_outputs++;
      end
      $display("pattern %0d %s: %0d target bits loaded, %0d SRAM clock edges in the shift and exit, %0d cycles of the reset with in_ready, out_valid or table_error not 0, %0d table words changed, %0d of %0d outputs differ, table_error in %0d cycles",
               pattern, pattern_name(pattern), loaded_bits(pattern), edges, port_faults, changed, wrong_outputs, SAMPLES,
               errors_seen);
      if (edges != 0 || port_faults != 0 || changed != 0 || wrong_outputs != 0 || errors_seen != 0) failures++;
    end

    if (failures != 0) begin
      $display("EXIT FAIL: %0d faults", failures);
      $error("scan exit failed");
    end else begin
      $display("EXIT PASS: %0d patterns, %0d shift cycles each, core_rst_n low in the last %0d, every table word kept",
               PATTERNS, SHIFT_CYCLES, exit_low);
    end
    $finish;
  end
endmodule
