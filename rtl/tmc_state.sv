// Thermal and trapping state filters. S3 reads the four shift registers and
// CTRL, turns each shift into a one-hot select and pre-shifts the gated power
// pf by it; bubbles and packets get all-zero selects, which leave the states
// unchanged. S4 holds the three single-cycle updates s + pre - (s >> k), whose
// results are the states seen at S5. The trapping filter takes the attack
// shift when this sample's power is above the trapping
// state it meets, release otherwise. Both trapping candidates are formed in
// parallel with that comparison, so the loop stays one add and a select.
module tmc_state (
    input  logic        clk,
    input  logic        rst,
    input  logic        pipe_en,
    input  logic        scan_en,
    input  logic        s3_sample,
    input  logic        s3_pkt,
    input  logic [7:0]  s3_addr,
    input  logic [15:0] s3_data,
    input  logic        s3_tx_on,
    input  logic [31:0] s3_p,
    output logic [53:0] s5_fast,
    output logic [53:0] s5_slow,
    output logic [53:0] s5_trap,
    output logic        s4_lut_en,
    output logic        s4_poly_en
);

    localparam logic [7:0] ADDR_CTRL = 8'h02;
    localparam logic [7:0] ADDR_FAST_SHIFT = 8'h04;
    localparam logic [7:0] ADDR_SLOW_SHIFT = 8'h05;
    localparam logic [7:0] ADDR_ATTACK_SHIFT = 8'h06;
    localparam logic [7:0] ADDR_RELEASE_SHIFT = 8'h07;

    localparam int FAST_MIN = 6;
    localparam int FAST_MAX = 18;
    localparam int SLOW_MIN = 14;
    localparam int SLOW_MAX = 26;
    localparam int ATTACK_MIN = 1;
    localparam int ATTACK_MAX = 12;
    localparam int RELEASE_MIN = 8;
    localparam int RELEASE_MAX = 26;

    localparam int FAST_COUNT = FAST_MAX - FAST_MIN + 1;
    localparam int SLOW_COUNT = SLOW_MAX - SLOW_MIN + 1;
    localparam int ATTACK_COUNT = ATTACK_MAX - ATTACK_MIN + 1;
    localparam int RELEASE_COUNT = RELEASE_MAX - RELEASE_MIN + 1;

    function automatic logic [4:0] clamp_shift(input logic [15:0] value, input logic [4:0] low, input logic [4:0] high);
        if (value < {11'd0, low}) begin
            return low;
        end else if (value > {11'd0, high}) begin
            return high;
        end
        return value[4:0];
    endfunction

    logic                     s4_clk;
    logic                     s5_clk;
    logic [1:0]               ctrl;
    logic [4:0]               fast_shift;
    logic [4:0]               slow_shift;
    logic [3:0]               attack_shift;
    logic [4:0]               release_shift;
    logic                     beat_sample;
    logic [31:0]              pf;
    logic [FAST_COUNT-1:0]    fast_select;
    logic [SLOW_COUNT-1:0]    slow_select;
    logic [ATTACK_COUNT-1:0]  attack_select;
    logic [RELEASE_COUNT-1:0] release_select;
    logic [43:0]              pre_fast;
    logic [39:0]              pre_slow;
    logic [42:0]              pre_attack;
    logic [45:0]              pre_release;
    logic [31:0]              s4_pf;
    logic [FAST_COUNT-1:0]    s4_fast_select;
    logic [SLOW_COUNT-1:0]    s4_slow_select;
    logic [ATTACK_COUNT-1:0]  s4_attack_select;
    logic [RELEASE_COUNT-1:0] s4_release_select;
    logic [43:0]              s4_pre_fast;
    logic [39:0]              s4_pre_slow;
    logic [42:0]              s4_pre_attack;
    logic [45:0]              s4_pre_release;
    logic                     up;
    logic [53:0]              fast_input;
    logic [53:0]              slow_input;
    logic [53:0]              attack_input;
    logic [53:0]              release_input;
    logic [53:0]              fast_decay;
    logic [53:0]              slow_decay;
    logic [53:0]              attack_decay;
    logic [53:0]              release_decay;
    logic [53:0]              fast_next;
    logic [53:0]              slow_next;
    logic [53:0]              attack_next;
    logic [53:0]              release_next;
    logic [53:0]              trap_next;

    tmc_cgate u_cgate_s4 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (s4_clk)
    );

    tmc_cgate u_cgate_s5 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (s5_clk)
    );

    // S3 configuration registers
    always_ff @(posedge s4_clk) begin
        if (rst) begin
            ctrl <= 2'd0;
            fast_shift <= 5'd10;
            slow_shift <= 5'd20;
            attack_shift <= 4'd4;
            release_shift <= 5'd16;
        end else if (s3_pkt) begin
            if (s3_addr == ADDR_CTRL) begin
                ctrl <= s3_data[1:0];
            end
            if (s3_addr == ADDR_FAST_SHIFT) begin
                fast_shift <= clamp_shift(s3_data, 5'(FAST_MIN), 5'(FAST_MAX));
            end
            if (s3_addr == ADDR_SLOW_SHIFT) begin
                slow_shift <= clamp_shift(s3_data, 5'(SLOW_MIN), 5'(SLOW_MAX));
            end
            if (s3_addr == ADDR_ATTACK_SHIFT) begin
                attack_shift <= 4'(clamp_shift(s3_data, 5'(ATTACK_MIN), 5'(ATTACK_MAX)));
            end
            if (s3_addr == ADDR_RELEASE_SHIFT) begin
                release_shift <= clamp_shift(s3_data, 5'(RELEASE_MIN), 5'(RELEASE_MAX));
            end
        end
    end

    // S3 one-hot shift selects
    // A beat that sits at S3 during a one-cycle reset would otherwise carry
    // nonzero selects into S4 and update the cleared states.
    assign beat_sample = s3_sample & !rst;

    always_comb begin
        for (int i = 0; i < FAST_COUNT; i++) begin
            fast_select[i] = beat_sample & (fast_shift == 5'(FAST_MIN + i));
        end
        for (int i = 0; i < SLOW_COUNT; i++) begin
            slow_select[i] = beat_sample & (slow_shift == 5'(SLOW_MIN + i));
        end
        for (int i = 0; i < ATTACK_COUNT; i++) begin
            attack_select[i] = beat_sample & (attack_shift == 4'(ATTACK_MIN + i));
        end
        for (int i = 0; i < RELEASE_COUNT; i++) begin
            release_select[i] = beat_sample & (release_shift == 5'(RELEASE_MIN + i));
        end
    end

    // S3 pre-shifts of pf << 22, each kept from its highest to its lowest
    // possibly nonzero bit
    assign pf = s3_tx_on ? s3_p : 32'd0;

    always_comb begin
        pre_fast = 44'd0;
        for (int i = 0; i < FAST_COUNT; i++) begin
            if (fast_select[i]) begin
                pre_fast = pre_fast | ({pf, 12'd0} >> i);
            end
        end
        pre_slow = 40'd0;
        for (int i = 0; i < SLOW_COUNT; i++) begin
            if (slow_select[i]) begin
                pre_slow = pre_slow | ({pf, 8'd0} >> i);
            end
        end
        pre_attack = 43'd0;
        for (int i = 0; i < ATTACK_COUNT; i++) begin
            if (attack_select[i]) begin
                pre_attack = pre_attack | ({pf, 11'd0} >> i);
            end
        end
        pre_release = 46'd0;
        for (int i = 0; i < RELEASE_COUNT; i++) begin
            if (release_select[i]) begin
                pre_release = pre_release | ({pf, 14'd0} >> i);
            end
        end
    end

    always_ff @(posedge s4_clk) begin
        s4_pf <= pf;
        s4_fast_select <= fast_select;
        s4_slow_select <= slow_select;
        s4_attack_select <= attack_select;
        s4_release_select <= release_select;
        s4_pre_fast <= pre_fast;
        s4_pre_slow <= pre_slow;
        s4_pre_attack <= pre_attack;
        s4_pre_release <= pre_release;
        s4_lut_en <= ctrl[0];
        s4_poly_en <= ctrl[1];
    end

    assign fast_input = {6'd0, s4_pre_fast, 4'd0};
    assign slow_input = {14'd0, s4_pre_slow};
    assign attack_input = {1'd0, s4_pre_attack, 10'd0};
    assign release_input = {8'd0, s4_pre_release};

    // S4 variable decay shifts
    always_comb begin
        fast_decay = 54'd0;
        for (int i = 0; i < FAST_COUNT; i++) begin
            if (s4_fast_select[i]) begin
                fast_decay = fast_decay | (s5_fast >> (FAST_MIN + i));
            end
        end
        slow_decay = 54'd0;
        for (int i = 0; i < SLOW_COUNT; i++) begin
            if (s4_slow_select[i]) begin
                slow_decay = slow_decay | (s5_slow >> (SLOW_MIN + i));
            end
        end
        attack_decay = 54'd0;
        for (int i = 0; i < ATTACK_COUNT; i++) begin
            if (s4_attack_select[i]) begin
                attack_decay = attack_decay | (s5_trap >> (ATTACK_MIN + i));
            end
        end
        release_decay = 54'd0;
        for (int i = 0; i < RELEASE_COUNT; i++) begin
            if (s4_release_select[i]) begin
                release_decay = release_decay | (s5_trap >> (RELEASE_MIN + i));
            end
        end
    end

    // S4 updates
    assign fast_next = s5_fast + fast_input - fast_decay;
    assign slow_next = s5_slow + slow_input - slow_decay;
    assign attack_next = s5_trap + attack_input - attack_decay;
    assign release_next = s5_trap + release_input - release_decay;
    assign up = s4_pf > s5_trap[53:22];
    assign trap_next = up ? attack_next : release_next;

    always_ff @(posedge s5_clk) begin
        if (rst) begin
            s5_fast <= 54'd0;
            s5_slow <= 54'd0;
            s5_trap <= 54'd0;
        end else begin
            s5_fast <= fast_next;
            s5_slow <= slow_next;
            s5_trap <= trap_next;
        end
    end

endmodule
