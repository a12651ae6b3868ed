`timescale 1ns / 1ps

// Self-checking bench of uist_tmc. It plays one case file's stimulus through a
// valid/ready source, checks every output sample against the reference model's
// expected list, and measures latency and throughput from the ports alone.
// All random draws come from the one process that the +seed plusarg seeds.
module uist_tmc_tb;

  localparam int CASE_WORDS = 1 << 20;
  localparam int LATENCY = 16;
  localparam int RESET_CYCLES = 4;
  localparam int TX_ON_SETTLE_CYCLES = 2;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 32;
  localparam int THROUGHPUT_STRETCH = 1000;
  localparam int GAP_PERCENT = 10;
  localparam int STALL_PERCENT = 30;
  localparam int SINK_WAIT_PERCENT = 5;
  localparam int FIRST_CHECKED_CYCLE = 3;

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_SAMPLE = 4'd0;
  localparam logic [3:0] OP_RESET = 4'd1;
  localparam logic [3:0] OP_IDLE = 4'd2;
  localparam logic [3:0] OP_FIGURE = 4'd3;
  localparam logic [3:0] OP_MARK = 4'd4;
  localparam logic [3:0] OP_END = 4'd15;

  typedef struct {
    int beat;
    int edge_index;
  } flight_t;

  // DUT ports
  logic core_clk = 1'b1;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = 24'd0;
  wire [23:0] scan_out;
  logic tx_on = 1'b0;
  logic in_valid = 1'b0;
  logic in_tag = 1'b0;
  logic [31:0] in_data = 32'd0;
  wire in_ready;
  wire out_valid;
  wire [31:0] out_data;
  logic out_ready = 1'b1;

  uist_tmc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_on(tx_on),
    .in_ready(in_ready),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  // Every variable has an initial value: Verilator and gate-level runs randomize the rest.

  // case files
  logic [39:0] stim [CASE_WORDS];
  logic [39:0] expected [CASE_WORDS];
  logic [31:0] expected_samples [$];
  int segment_start [$];
  int model_figure [4] = '{default: 0};
  bit model_figure_seen [4] = '{default: 1'b0};
  int stim_resets = 0;

  // run settings
  string test_name = "";
  string case_name = "";
  real period_ns = 0.0;
  real high_ns = 0.0;
  real low_ns = 0.0;
  int seed = 1;
  bit stalls = 1'b0;
  bit failed = 1'b0;
  bit clock_enable = 1'b0;

  // source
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
  bit mark_pending [$];
  bit sink_waiting = 1'b0;

  // port-level pipeline tracking
  int cycle = 0;
  logic [2:0] rstn_past = 3'b111;
  int adv_edges = 0;
  flight_t flight [$];
  bit skid_full = 1'b0;
  bit skid_sample = 1'b0;
  bit skid_packet = 1'b0;
  int skid_beat = 0;
  int packet_edge_index = -1;
  int s16_beat = 0;
  bit prev_adv = 1'b1;
  bit prev_rst = 1'b0;
  logic [31:0] prev_data = 32'd0;
  int latency_first = 0;
  bit latency_seen = 1'b0;
  int segment = 0;
  int sample_pointer = 0;
  bit segment_switch_pending = 1'b0;
  int quiet_cycles = 0;
  int drain_left = 0;
  bit draining = 1'b0;

  // throughput log, one entry per cycle
  bit clean_log [$];
  bit output_log [$];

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

  task automatic read_settings();
    int period_ps;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test plusarg");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      fail("no +period_ns plusarg");
      return;
    end
    if (period_ns <= 0.0) begin
      fail($sformatf("period_ns %f is not positive", period_ns));
      return;
    end

    // whole picoseconds, the high phase taking the shorter half
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = $itor(period_ps / 2) / 1000.0;
    low_ns = $itor(period_ps - period_ps / 2) / 1000.0;

    stalls = (test_name == "stalls");
    case_name = stalls ? "traffic" : test_name;
    if (!$value$plusargs("seed=%d", seed) && stalls) begin
      fail("a stalls run needs +seed");
      return;
    end

    // an assignment of the result would be optimized away in Verilator
    void'($urandom(seed));
  endtask

  task automatic load_cases();
    string stim_path;
    string exp_path;
    string paths [2];
    int handle;
    int index;
    logic [3:0] op;

    stim_path = {"tests/cases/", case_name, ".stim"};
    exp_path = {"tests/cases/", case_name, ".exp"};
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

    // stimulus ops up to the end op
    stim_resets = 0;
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
      if (op == OP_RESET) begin
        if (stim[index][7:0] < 8'd3) begin
          fail($sformatf("%s word %0d: reset of %0d cycles, 3 at least", stim_path, index,
                         stim[index][7:0]));
          return;
        end
        stim_resets++;
      end else if (op != OP_BEAT && op != OP_IDLE && op != OP_MARK) begin
        fail($sformatf("%s word %0d: unknown op %0d", stim_path, index, op));
        return;
      end
      index++;
    end

    // expected samples split into segments at the reset markers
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
      case (op)
        OP_SAMPLE: expected_samples.push_back(expected[index][31:0]);
        OP_RESET: segment_start.push_back(expected_samples.size());
        OP_FIGURE: begin
          if (expected[index][35:32] > 4'd3) begin
            fail($sformatf("%s word %0d: unknown figure %0d", exp_path, index,
                           expected[index][35:32]));
            return;
          end
          model_figure[expected[index][33:32]] = expected[index][31:0];
          model_figure_seen[expected[index][33:32]] = 1'b1;
        end
        default: begin
          fail($sformatf("%s word %0d: unknown op %0d", exp_path, index, op));
          return;
        end
      endcase
      index++;
    end
    segment_start.push_back(expected_samples.size());

    if (segment_start.size() - 2 != stim_resets) begin
      fail($sformatf("%s has %0d reset ops but %s has %0d reset markers", stim_path, stim_resets,
                     exp_path, segment_start.size() - 2));
      return;
    end
    $display("BENCH case %s: %0d expected samples, %0d resets", case_name,
             expected_samples.size(), stim_resets);
  endtask

  // next beat op from index from on, whose beat a reset holds on the input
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

  // Decides the source's inputs for this cycle from the stimulus ops.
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
        OP_MARK: begin
          mark_pending.push_back(word[0]);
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
            // the tx_on port register must hold the new level at the transfer
            if (word[33] != tx_on) begin
              tx_on = word[33];
              tx_on_settle = TX_ON_SETTLE_CYCLES;
            end
            if (tx_on_settle > 0) begin
              tx_on_settle--;
              return;
            end
            if (stalls && $urandom_range(99) < GAP_PERCENT) return;
            presenting = 1'b1;
          end
          drive_beat(word);
          return;
        end

        default: begin
          source_done = 1'b1;
        end
      endcase
    end
  endtask

  // Sink: out_ready held 1, or random with waits for out_valid in stalls runs.
  task automatic drive_sink(input logic valid_now);
    if (reset_stall) begin
      out_ready = 1'b0;
    end else if (!stalls) begin
      out_ready = 1'b1;
    end else if (sink_waiting) begin
      out_ready = valid_now;
    end else if (valid_now !== 1'b1 && $urandom_range(99) < SINK_WAIT_PERCENT) begin
      sink_waiting = 1'b1;
      out_ready = 1'b0;
    end else begin
      out_ready = ($urandom_range(99) >= STALL_PERCENT);
    end
  endtask

  task automatic check_output(input logic [31:0] data);
    int segment_end;

    segment_end = segment_start[segment + 1];
    if (sample_pointer >= segment_end) begin
      fail($sformatf("output sample of stimulus beat %0d beyond the %0d samples of segment %0d",
                     s16_beat, segment_end - segment_start[segment], segment));
      return;
    end
    if (data !== expected_samples[sample_pointer]) begin
      fail($sformatf("mismatch at expected sample %0d (stimulus beat %0d): expected %08h, got %08h",
                     sample_pointer, s16_beat, expected_samples[sample_pointer], data));
      return;
    end
    sample_pointer++;
  endtask

  // A reset op with a stage names where the latest packet must be as the internal reset rises.
  task automatic check_reset_stage();
    int stage;

    if (skid_full && skid_packet) begin
      fail($sformatf("reset op for S%0d, but the latest packet is still in the skid register", reset_stage));
      return;
    end
    stage = adv_edges - packet_edge_index;
    if (packet_edge_index < 0 || stage != reset_stage)
      fail($sformatf("reset op for S%0d, but the latest packet is at S%0d as the internal reset rises",
                     reset_stage, stage));
  endtask

  task automatic print_mark(input real edge_ns);
    while (mark_pending.size() > 0) begin
      if (mark_pending.pop_front()) $display("FIGURE window_start_ns %0.3f", edge_ns);
      else $display("FIGURE window_end_ns %0.3f", edge_ns);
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
    bit clean;
    flight_t entry;
    int latency;

    ready_now = in_ready;
    valid_now = out_valid;
    data_now = out_data;

    // four-state checks once the first reset has acted
    if (cycle >= FIRST_CHECKED_CYCLE) begin
      if ($isunknown(ready_now)) fail($sformatf("in_ready is %b", ready_now));
      if ($isunknown(valid_now)) fail($sformatf("out_valid is %b", valid_now));
    end

    // output port register after the previous edge
    if (cycle >= FIRST_CHECKED_CYCLE) begin
      if (prev_rst) begin
        if (valid_now !== 1'b0) fail("out_valid is 1 right after a cycle of internal reset");
      end else if (!prev_adv) begin
        if (valid_now !== 1'b1 || data_now !== prev_data)
          fail($sformatf("output port register changed while adv = 0: %b %08h, was 1 %08h",
                         valid_now, data_now, prev_data));
      end else if (valid_now === 1'b1) begin
        if (flight.size() == 0) begin
          fail("out_valid with no sample in flight (packet, bubble or beat from before a reset)");
        end else begin
          entry = flight.pop_front();
          s16_beat = entry.beat;
          latency = adv_edges - entry.edge_index;
          if (!latency_seen) begin
            latency_seen = 1'b1;
            latency_first = latency;
            $display("FIGURE latency_cycles %0d", latency);
            if (latency != LATENCY)
              fail($sformatf("latency %0d advancing cycles, the specification gives %0d", latency,
                             LATENCY));
          end else if (latency != latency_first) begin
            fail($sformatf("latency %0d advancing cycles at stimulus beat %0d, earlier samples %0d",
                           latency, entry.beat, latency_first));
          end
        end
      end
    end

    // in_ready must be 0 after a cycle with rst_a = 1 or rst = 1
    if ((!rstn_past[1] || !rstn_past[2]) && ready_now !== 1'b0)
      fail($sformatf("in_ready is %b within the reset window", ready_now));

    if (skid_full && ready_now !== 1'b0)
      fail($sformatf("in_ready is %b while the skid is full", ready_now));

    if (failed) return;

    drive_source();
    drive_sink(valid_now);

    // the output port register holds its start state until reset has acted
    in_transfer = in_valid && ready_now === 1'b1;
    out_transfer = valid_now === 1'b1 && out_ready && cycle >= FIRST_CHECKED_CYCLE;
    adv = out_ready || valid_now !== 1'b1;
    rst_now = !rstn_past[1];
    discard = !core_rst_n || !rstn_past[0];

    // rising edge at the end of this cycle
    if (out_transfer) begin
      check_output(data_now);
      sink_waiting = 1'b0;
    end

    if (rst_now && segment_switch_pending && reset_stage_check) check_reset_stage();

    if (adv) begin
      adv_edges++;
      if (skid_full) begin
        if (skid_sample) flight.push_back('{beat: skid_beat, edge_index: adv_edges});
        if (skid_packet) packet_edge_index = adv_edges;
        skid_full = 1'b0;
      end
    end

    if (in_transfer && !discard) begin
      if (!presenting) begin
        fail("input transfer of no beat");
        return;
      end
      print_mark($realtime + low_ns);
      if (adv) begin
        if (!in_tag) flight.push_back('{beat: beat_index, edge_index: adv_edges});
        else packet_edge_index = adv_edges;
      end else begin
        skid_full = 1'b1;
        skid_sample = !in_tag;
        skid_packet = in_tag;
        skid_beat = beat_index;
      end
      presenting = 1'b0;
      beat_index++;
      stim_index++;
    end

    // internal reset clears the pipeline and the skid at this edge
    if (rst_now) begin
      flight.delete();
      skid_full = 1'b0;
      if (segment_switch_pending) begin
        segment_switch_pending = 1'b0;
        segment++;
        sample_pointer = segment_start[segment];
      end
    end

    // throughput bookkeeping
    clean = in_valid && !in_tag && out_ready && core_rst_n && (&rstn_past);
    clean_log.push_back(clean);
    output_log.push_back(out_transfer);

    // watchdog
    if (out_transfer) quiet_cycles = 0;
    else if (flight.size() > 0 || (skid_full && skid_sample) || valid_now === 1'b1 ||
             (in_valid && !in_transfer))
      quiet_cycles++;
    else quiet_cycles = 0;
    if (quiet_cycles >= WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no output for %0d cycles, %0d samples in flight, in_ready %b",
                     WATCHDOG_CYCLES, flight.size(), ready_now));

    prev_adv = adv;
    prev_rst = rst_now;
    prev_data = data_now;
    rstn_past = {rstn_past[1:0], core_rst_n};
    cycle++;
  endtask

  // Longest clean input stretch; its outputs leave latency + 1 cycles later.
  task automatic report_throughput();
    int best_start;
    int best_length;
    int run_start;
    int shift;
    int outputs;

    best_start = 0;
    best_length = 0;
    run_start = -1;
    for (int i = 0; i <= clean_log.size(); i++) begin
      if (i < clean_log.size() && clean_log[i]) begin
        if (run_start < 0) run_start = i;
      end else if (run_start >= 0) begin
        if (i - run_start > best_length) begin
          best_start = run_start;
          best_length = i - run_start;
        end
        run_start = -1;
      end
    end
    if (best_length < THROUGHPUT_STRETCH) begin
      fail($sformatf("no stretch of %0d cycles without packet, gap or stall (longest %0d)",
                     THROUGHPUT_STRETCH, best_length));
      return;
    end

    shift = latency_first + 1;
    if (best_start + best_length + shift > output_log.size()) begin
      fail("the throughput stretch ends too close to the end of the run");
      return;
    end
    outputs = 0;
    for (int i = best_start + shift; i < best_start + best_length + shift; i++) begin
      if (output_log[i]) outputs++;
    end
    $display("FIGURE throughput_permille %0d", outputs * 1000 / best_length);
    if (outputs != best_length)
      fail($sformatf("%0d output samples in a stretch of %0d cycles, one per cycle expected",
                     outputs, best_length));
  endtask

  task automatic finish_run();
    string position [4] = '{"00", "01", "10", "11"};

    if (!latency_seen) begin
      fail("no output sample, latency not measured");
      return;
    end
    if (sample_pointer != segment_start[segment + 1]) begin
      fail($sformatf("%0d output samples in the last segment, %0d expected", sample_pointer -
                     segment_start[segment], segment_start[segment + 1] - segment_start[segment]));
      return;
    end
    if (mark_pending.size() > 0) begin
      fail("a mark op with no transfer after it");
      return;
    end
    if (test_name == "workload") report_throughput();
    if (failed) return;
    for (int i = 0; i < 4; i++) begin
      if (model_figure_seen[i])
        $display("FIGURE read_rate_permille_%s %0d", position[i], model_figure[i]);
    end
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
        if (source_done && !draining && flight.size() == 0 && !skid_full &&
            out_valid !== 1'b1) begin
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
