`timescale 1ns / 1ps

// Stall bench of the low-power revision: the design under test and release 1.1's RTL (modules renamed ref_*)
// take the same inputs, their ports must match in every cycle, and output samples must match the model's.
module lp_stall_tb;

  localparam int CASE_WORDS = 1 << 16;
  localparam int LATENCY = 16;
  localparam int RESET_CYCLES = 4;
  localparam int TX_ON_SETTLE_CYCLES = 2;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 32;
  localparam int FIRST_CHECKED_CYCLE = 3;

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_SAMPLE = 4'd0;
  localparam logic [3:0] OP_RESET = 4'd1;
  localparam logic [3:0] OP_IDLE = 4'd2;
  localparam logic [3:0] OP_REQUIRE = 4'd5;
  localparam logic [3:0] OP_STALL = 4'd6;
  localparam logic [3:0] OP_END = 4'd15;

  localparam logic [7:0] ADDR_SWAP = 8'h01;
  localparam logic [7:0] ADDR_TBL_PTR = 8'h20;
  localparam logic [7:0] ADDR_TBL_I = 8'h21;
  localparam logic [7:0] ADDR_TBL_Q = 8'h22;

  // Scenarios, numbered from 1 in the case files; the last is counted per reset, the others per stall
  localparam int SCENARIOS = 7;
  localparam int RESET_SCENARIO = 6;
  localparam int LONGEST = 4;

  typedef struct {
    int beat;
    int entry;
    bit sample;
    int stall_stage;
    int stall_left;
  } beat_t;

  // Ports
  logic core_clk = 1'b1;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = 24'd0;
  logic tx_on = 1'b0;
  logic in_valid = 1'b0;
  logic in_tag = 1'b0;
  logic [31:0] in_data = 32'd0;
  logic out_ready = 1'b1;

  wire [23:0] dut_scan_out;
  wire dut_in_ready;
  wire dut_out_valid;
  wire [31:0] dut_out_data;
  wire [23:0] ref_scan_out;
  wire ref_in_ready;
  wire ref_out_valid;
  wire [31:0] ref_out_data;

  uist_tmc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(dut_scan_out),
    .tx_on(tx_on),
    .in_ready(dut_in_ready),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_data(in_data),
    .out_valid(dut_out_valid),
    .out_ready(out_ready),
    .out_data(dut_out_data)
  );

  ref_uist_tmc reference (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(ref_scan_out),
    .tx_on(tx_on),
    .in_ready(ref_in_ready),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_data(in_data),
    .out_valid(ref_out_valid),
    .out_ready(out_ready),
    .out_data(ref_out_data)
  );

  // Case files
  logic [39:0] stim [CASE_WORDS];
  logic [39:0] expected [CASE_WORDS];
  logic [31:0] expected_samples [$];
  int segment_start [$];
  int stim_resets = 0;
  bit required [SCENARIOS][LONGEST + 1] = '{default: 1'b0};

  // Run settings
  string case_path = "";
  real period_ns = 0.0;
  real high_ns = 0.0;
  real low_ns = 0.0;
  bit failed = 1'b0;
  bit clock_enable = 1'b0;

  // Source
  int stim_index = 0;
  int beat_index = 0;
  int op_left = 0;
  bit op_started = 1'b0;
  bit presenting = 1'b0;
  int tx_on_settle = 0;
  int init_reset_left = RESET_CYCLES;
  bit reset_stall = 1'b0;
  bit reset_stage_check = 1'b0;
  int reset_stage = 0;
  bit source_done = 1'b0;
  int next_stall_stage = -1;
  int next_stall_cycles = 0;

  // Port-level pipeline: beats by the advancing edge at which they entered S0
  int cycle = 0;
  logic [2:0] rstn_past = 3'b111;
  int adv_edges = 0;
  beat_t pipe [$];
  bit skid_full = 1'b0;
  beat_t skid;
  int packet_entry = -1;
  bit packet_in_skid = 1'b0;
  bit prev_adv = 1'b1;
  int segment = 0;
  int sample_pointer = 0;
  bit segment_switch_pending = 1'b0;
  int quiet_cycles = 0;
  int drain_left = 0;
  bit draining = 1'b0;
  int stall_cycles_asked = 0;
  int stall_cycles_served = 0;
  int compared_cycles = 0;
  int output_samples = 0;

  // Scenario counts on release 1.1's RTL
  int stalled_cycles [SCENARIOS] = '{default: 0};
  int episodes [SCENARIOS][LONGEST + 1] = '{default: 0};
  bit episode_kinds [SCENARIOS] = '{default: 1'b0};
  int episode_length = 0;
  int resets_seen = 0;
  bit monitor_on = 1'b0;
  logic rst_before = 1'b0;
  string scenario_name [SCENARIOS] = '{"tbl_ptr_at_s7", "tbl_i_at_s7", "tbl_q_at_s7", "miss_at_s7",
                                       "swap_behind_stall", "swap_at_s0", "reset_in_table_writes"};

  initial begin : clock
    wait (clock_enable);
    forever begin
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
      core_clk = 1'b1;
    end
  end

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [3:0] op_of(input logic [39:0] word);
    return word[39:36];
  endfunction

  function automatic bit is_table(input logic [7:0] address);
    return address == ADDR_TBL_PTR || address == ADDR_TBL_I || address == ADDR_TBL_Q;
  endfunction

  task automatic read_settings();
    int period_ps;

    if (!$value$plusargs("case=%s", case_path)) begin
      fail("no +case plusarg");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no positive +period_ns plusarg");
      return;
    end

    // Whole picoseconds, the high phase taking the shorter half
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = $itor(period_ps / 2) / 1000.0;
    low_ns = $itor(period_ps - period_ps / 2) / 1000.0;
  endtask

  task automatic load_cases();
    string stim_path;
    string exp_path;
    string paths [2];
    int handle;
    int index;
    int scenario;
    int length;
    logic [3:0] op;

    stim_path = {case_path, ".stim"};
    exp_path = {case_path, ".exp"};
    paths = '{stim_path, exp_path};
    foreach (paths[i]) begin
      handle = $fopen(paths[i], "r");
      if (handle == 0) begin
        fail({"cannot open ", paths[i]});
        return;
      end
      $fclose(handle);
    end
    $readmemh(stim_path, stim);
    $readmemh(exp_path, expected);

    // Stimulus ops up to the end op, and the scenarios asked for
    index = 0;
    while (1) begin
      if (index == CASE_WORDS) begin
        fail({stim_path, " has no end op"});
        return;
      end
      op = op_of(stim[index]);
      if ($isunknown(op)) begin
        fail($sformatf("%s word %0d is unknown, no end op before it", stim_path, index));
        return;
      end
      if (op == OP_END) break;
      case (op)
        OP_BEAT, OP_IDLE: ;
        OP_RESET: begin
          if (stim[index][7:0] < 8'd3) begin
            fail($sformatf("%s word %0d: reset of %0d cycles, 3 at least", stim_path, index,
                           stim[index][7:0]));
            return;
          end
          stim_resets++;
        end
        OP_STALL: begin
          if (stim[index][7:0] == 8'd0 || stim[index][15:8] >= 8'(LATENCY)) begin
            fail($sformatf("%s word %0d: stall of %0d cycles at S%0d", stim_path, index,
                           stim[index][7:0], stim[index][15:8]));
            return;
          end
        end
        OP_REQUIRE: begin
          scenario = int'(stim[index][15:8]);
          length = int'(stim[index][7:0]);
          if (scenario < 1 || scenario > SCENARIOS || length > LONGEST ||
              (scenario == RESET_SCENARIO + 1 && length != 0)) begin
            fail($sformatf("%s word %0d: unknown scenario %0d of length %0d", stim_path, index,
                           scenario, length));
            return;
          end
          required[scenario - 1][length] = 1'b1;
        end
        default: begin
          fail($sformatf("%s word %0d: unknown op %0d", stim_path, index, op));
          return;
        end
      endcase
      index++;
    end

    // Expected samples, split into segments at the reset markers
    segment_start.push_back(0);
    index = 0;
    while (1) begin
      if (index == CASE_WORDS) begin
        fail({exp_path, " has no end op"});
        return;
      end
      op = op_of(expected[index]);
      if ($isunknown(op)) begin
        fail($sformatf("%s word %0d is unknown, no end op before it", exp_path, index));
        return;
      end
      if (op == OP_END) break;
      if (op == OP_SAMPLE) begin
        expected_samples.push_back(expected[index][31:0]);
      end else if (op == OP_RESET) begin
        segment_start.push_back(expected_samples.size());
      end else begin
        fail($sformatf("%s word %0d: unknown op %0d", exp_path, index, op));
        return;
      end
      index++;
    end
    segment_start.push_back(expected_samples.size());

    if (segment_start.size() - 2 != stim_resets) begin
      fail($sformatf("%s has %0d reset ops but %s has %0d reset markers", stim_path, stim_resets,
                     exp_path, segment_start.size() - 2));
      return;
    end
    $display("BENCH case %s: %0d expected samples, %0d resets", case_path, expected_samples.size(),
             stim_resets);
  endtask

  // Next beat op from index from on, whose beat a reset holds on the input
  function automatic int next_beat_after(input int from);
    for (int i = from; op_of(stim[i]) != OP_END; i++) begin
      if (op_of(stim[i]) == OP_BEAT) return i;
    end
    return -1;
  endfunction

  task automatic drive_beat(input logic [39:0] word);
    in_valid = 1'b1;
    in_tag = word[32];
    in_data = word[31:0];
  endtask

  // The source's inputs for this cycle, from the stimulus ops
  task automatic drive_source();
    logic [39:0] word;
    int lookahead;

    core_rst_n = 1'b1;
    reset_stall = 1'b0;
    in_valid = 1'b0;

    if (init_reset_left > 0) begin
      core_rst_n = 1'b0;
      init_reset_left--;
      return;
    end

    while (!source_done) begin
      word = stim[stim_index];
      case (op_of(word))
        OP_REQUIRE: stim_index++;

        OP_STALL: begin
          next_stall_stage = int'(word[15:8]);
          next_stall_cycles = int'(word[7:0]);
          stim_index++;
        end

        OP_IDLE: begin
          if (!op_started) begin
            op_left = int'(word[15:0]);
            op_started = 1'b1;
          end
          if (op_left == 0) begin
            op_started = 1'b0;
            stim_index++;
          end else begin
            op_left--;
            if (op_left == 0) begin
              op_started = 1'b0;
              stim_index++;
            end
            return;
          end
        end

        OP_RESET: begin
          if (!op_started) begin
            op_left = int'(word[7:0]);
            op_started = 1'b1;
            segment_switch_pending = 1'b1;
            reset_stage_check = word[24];
            reset_stage = int'(word[23:16]);
          end
          core_rst_n = 1'b0;
          reset_stall = word[8];
          lookahead = next_beat_after(stim_index + 1);
          if (lookahead >= 0) drive_beat(stim[lookahead]);
          op_left--;
          if (op_left == 0) begin
            op_started = 1'b0;
            stim_index++;
          end
          return;
        end

        OP_BEAT: begin
          if (!presenting) begin
            // The tx_on port register must hold the new level at the transfer
            if (word[33] != tx_on) begin
              tx_on = word[33];
              tx_on_settle = TX_ON_SETTLE_CYCLES;
            end
            if (tx_on_settle > 0) begin
              tx_on_settle--;
              return;
            end
            presenting = 1'b1;
          end
          drive_beat(word);
          return;
        end

        default: source_done = 1'b1;
      endcase
    end
  endtask

  // Sink: ready, but low through a stalled reset op and while a beat with a stall request sits at its stage
  task automatic drive_sink(input logic valid_now);
    out_ready = !reset_stall;
    foreach (pipe[i]) begin
      if (pipe[i].stall_left > 0 && adv_edges - pipe[i].entry == pipe[i].stall_stage) begin
        if (valid_now !== 1'b1) begin
          fail($sformatf("beat %0d at S%0d can't be held: out_valid is %b", pipe[i].beat,
                         pipe[i].stall_stage, valid_now));
          return;
        end
        out_ready = 1'b0;
        pipe[i].stall_left--;
        stall_cycles_served++;
      end
    end
  endtask

  task automatic check_output(input logic [31:0] data);
    int segment_end;

    segment_end = segment_start[segment + 1];
    if (sample_pointer >= segment_end) begin
      fail($sformatf("output sample beyond the %0d samples of segment %0d",
                     segment_end - segment_start[segment], segment));
      return;
    end
    if (data !== expected_samples[sample_pointer]) begin
      fail($sformatf("mismatch with the model at expected sample %0d: expected %08h, got %08h",
                     sample_pointer, expected_samples[sample_pointer], data));
      return;
    end
    sample_pointer++;
    output_samples++;
  endtask

  // A reset op with a stage names where the latest packet must be as the internal reset rises
  task automatic check_reset_stage();
    int stage;

    if (packet_in_skid) begin
      fail($sformatf("reset op for S%0d, but the latest packet is still in the skid register", reset_stage));
      return;
    end
    stage = adv_edges - packet_entry;
    if (packet_entry < 0 || stage != reset_stage)
      fail($sformatf("reset op for S%0d, but the latest packet is at S%0d as the internal reset rises",
                     reset_stage, stage));
  endtask

  // Both designs' ports after the previous edge, once the first reset has acted
  task automatic compare_ports();
    if (cycle < FIRST_CHECKED_CYCLE) return;
    if ($isunknown(dut_in_ready) || $isunknown(dut_out_valid))
      fail($sformatf("in_ready %b, out_valid %b of the design under test", dut_in_ready, dut_out_valid));
    else if (dut_in_ready !== ref_in_ready)
      fail($sformatf("in_ready %b, release 1.1 %b", dut_in_ready, ref_in_ready));
    else if (dut_out_valid !== ref_out_valid)
      fail($sformatf("out_valid %b, release 1.1 %b", dut_out_valid, ref_out_valid));
    else if (dut_out_data !== ref_out_data)
      fail($sformatf("out_data %08h, release 1.1 %08h (out_valid %b)", dut_out_data, ref_out_data,
                     dut_out_valid));
    compared_cycles++;
  endtask

  // The oldest sample in the pipe must reach S16 exactly as out_valid shows it
  task automatic check_pipe(input logic valid_now);
    while (pipe.size() > 0 && (adv_edges - pipe[0].entry > LATENCY ||
                               (adv_edges - pipe[0].entry == LATENCY && !pipe[0].sample)))
      void'(pipe.pop_front());
    if (!prev_adv) return;
    if (pipe.size() > 0 && pipe[0].sample && adv_edges - pipe[0].entry == LATENCY) begin
      if (valid_now !== 1'b1) fail($sformatf("beat %0d is at S16 but out_valid is %b", pipe[0].beat, valid_now));
    end else if (valid_now === 1'b1) begin
      fail("out_valid with no sample at S16 (packet, bubble or beat from before a reset)");
    end
  endtask

  // One cycle: observe the ports at the falling edge, check them, drive the
  // inputs and account for the rising edge that ends the cycle.
  task automatic step();
    logic ready_now;
    logic valid_now;
    logic [31:0] data_now;
    bit in_transfer;
    bit out_transfer;
    bit adv;
    bit rst_now;
    bit discard;
    beat_t entry;

    ready_now = dut_in_ready;
    valid_now = dut_out_valid;
    data_now = dut_out_data;

    compare_ports();
    if (failed) return;
    if (cycle >= FIRST_CHECKED_CYCLE) check_pipe(valid_now);
    if (failed) return;

    drive_source();
    drive_sink(valid_now);
    if (failed) return;

    in_transfer = in_valid && ready_now === 1'b1;
    out_transfer = valid_now === 1'b1 && out_ready && cycle >= FIRST_CHECKED_CYCLE;
    adv = out_ready || valid_now !== 1'b1;
    rst_now = !rstn_past[1];
    discard = !core_rst_n || !rstn_past[0];

    // Rising edge at the end of this cycle
    if (out_transfer) check_output(data_now);

    if (rst_now && segment_switch_pending && reset_stage_check) check_reset_stage();

    if (adv) begin
      adv_edges++;
      if (skid_full) begin
        skid.entry = adv_edges;
        pipe.push_back(skid);
        if (packet_in_skid) packet_entry = adv_edges;
        packet_in_skid = 1'b0;
        skid_full = 1'b0;
      end
    end

    if (in_transfer && !discard) begin
      if (!presenting) begin
        fail("input transfer of no beat");
        return;
      end
      entry = '{beat: beat_index, entry: adv_edges, sample: !in_tag, stall_stage: next_stall_stage,
                stall_left: next_stall_cycles};
      stall_cycles_asked += next_stall_cycles;
      next_stall_stage = -1;
      next_stall_cycles = 0;
      if (adv) begin
        pipe.push_back(entry);
        if (in_tag) packet_entry = adv_edges;
      end else begin
        skid = entry;
        skid_full = 1'b1;
        packet_in_skid = in_tag;
      end
      presenting = 1'b0;
      beat_index++;
      stim_index++;
    end

    // The internal reset clears the pipeline and the skid at this edge
    if (rst_now) begin
      pipe.delete();
      skid_full = 1'b0;
      packet_in_skid = 1'b0;
      if (segment_switch_pending) begin
        segment_switch_pending = 1'b0;
        segment++;
        sample_pointer = segment_start[segment];
      end
    end

    // Watchdog
    if (out_transfer) quiet_cycles = 0;
    else if (pipe.size() > 0 || skid_full || valid_now === 1'b1 || (in_valid && !in_transfer)) quiet_cycles++;
    else quiet_cycles = 0;
    if (quiet_cycles >= WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no output for %0d cycles, %0d beats in the pipe", WATCHDOG_CYCLES, pipe.size()));

    prev_adv = adv;
    rstn_past = {rstn_past[1:0], core_rst_n};
    cycle++;
  endtask

  // Scenario monitor on release 1.1's RTL, with the values just before each rising edge
  always @(posedge core_clk) begin
    bit kinds [SCENARIOS];
    bit table_in_flight;

    if (monitor_on && !failed) begin
      kinds = '{default: 1'b0};
      kinds[0] = reference.u_lut.s7_pkt && reference.u_lut.s7_addr == ADDR_TBL_PTR;
      kinds[1] = reference.u_lut.s7_pkt && reference.u_lut.s7_addr == ADDR_TBL_I;
      kinds[2] = reference.u_lut.s7_pkt && reference.u_lut.s7_addr == ADDR_TBL_Q;
      kinds[3] = |reference.u_lut.miss;
      // A SWAP transferred in a stalled cycle waits in the skid register until the stall ends
      kinds[4] = (in_valid && ref_in_ready && in_tag && in_data[31:24] == ADDR_SWAP) ||
                 (reference.u_ingress.skid_full && reference.u_ingress.skid_pkt &&
                  reference.u_ingress.skid_x[31:24] == ADDR_SWAP);
      kinds[5] = reference.s0_pkt && reference.s0_x[31:24] == ADDR_SWAP;

      if (reference.pipe_en === 1'b0) begin
        episode_length++;
        for (int k = 0; k < RESET_SCENARIO; k++) begin
          if (kinds[k]) begin
            stalled_cycles[k]++;
            episode_kinds[k] = 1'b1;
          end
        end
      end else if (episode_length > 0) begin
        for (int k = 0; k < RESET_SCENARIO; k++) begin
          if (episode_kinds[k]) episodes[k][episode_length < LONGEST ? episode_length : LONGEST]++;
        end
        episode_kinds = '{default: 1'b0};
        episode_length = 0;
      end

      // A table packet anywhere from S0 to S7 as the internal reset rises
      if (reference.rst === 1'b1 && rst_before !== 1'b1) begin
        table_in_flight = (reference.s0_pkt && is_table(reference.s0_x[31:24])) ||
                          (reference.s1_pkt && is_table(reference.s1_x[31:24])) ||
                          (reference.s2_pkt && is_table(reference.s2_x[31:24])) ||
                          (reference.s3_pkt && is_table(reference.s3_addr)) ||
                          (reference.s4_pkt && is_table(reference.s4_addr)) ||
                          (reference.s5_pkt && is_table(reference.s5_addr)) ||
                          (reference.s6_pkt && is_table(reference.s6_addr)) ||
                          (reference.s7_pkt && is_table(reference.s7_addr));
        if (table_in_flight) episodes[RESET_SCENARIO][0]++;
        resets_seen++;
      end
      rst_before = reference.rst;
    end
  end

  task automatic report_scenarios();
    int missed;

    missed = 0;
    for (int k = 0; k < SCENARIOS; k++) begin
      if (k == RESET_SCENARIO) begin
        $display("SCENARIO %s resets %0d of %0d", scenario_name[k], episodes[k][0], resets_seen);
      end else begin
        $display("SCENARIO %s stalled_cycles %0d stalls_of_1 %0d stalls_of_2 %0d stalls_of_3 %0d longer %0d",
                 scenario_name[k], stalled_cycles[k], episodes[k][1], episodes[k][2], episodes[k][3],
                 episodes[k][LONGEST]);
      end
      for (int length = 0; length <= LONGEST; length++) begin
        if (!required[k][length]) continue;
        if (length == 0 ? (k == RESET_SCENARIO ? episodes[k][0] == 0 : stalled_cycles[k] == 0)
                        : episodes[k][length] == 0) begin
          $display("BENCH ERROR scenario %s%s never reached", scenario_name[k],
                   length == 0 ? "" : $sformatf(" with a stall of %0d cycles", length));
          missed++;
        end
      end
    end
    if (missed > 0) fail($sformatf("%0d scenarios of the case never reached", missed));
  endtask

  task automatic finish_run();
    if (sample_pointer != segment_start[segment + 1]) begin
      fail($sformatf("%0d output samples in the last segment, %0d expected", sample_pointer -
                     segment_start[segment], segment_start[segment + 1] - segment_start[segment]));
      return;
    end
    if (stall_cycles_served != stall_cycles_asked) begin
      fail($sformatf("%0d of %0d stall cycles asked for were served", stall_cycles_served, stall_cycles_asked));
      return;
    end
    if (episode_length > 0) begin
      fail("the run ends in a stall");
      return;
    end
    report_scenarios();
    if (failed) return;
    $display("FIGURE compared_cycles %0d", compared_cycles);
    $display("FIGURE output_samples %0d", output_samples);
    $display("FIGURE stall_cycles %0d", stall_cycles_served);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : run
    read_settings();
    if (!failed) load_cases();
    if (!failed) begin
      clock_enable = 1'b1;
      while (!failed) begin
        @(negedge core_clk);
        step();
        if (cycle == FIRST_CHECKED_CYCLE) monitor_on = 1'b1;
        if (source_done && !draining && pipe.size() == 0 && !skid_full && dut_out_valid !== 1'b1) begin
          draining = 1'b1;
          drain_left = DRAIN_CYCLES;
        end
        if (draining) begin
          if (drain_left == 0) begin
            finish_run();
            break;
          end
          drain_left--;
        end
      end
    end
  end

endmodule
