// Sample power P = I*I + Q*Q. The S1 registers hold I and Q; S1 multiplies
// each by its own upper and lower byte, and S2 adds the four partial products
// into P, which S3 holds.
module tmc_power (
    input  logic        clk,
    // No register of this unit has a reset value.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        rst,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        pipe_en,
    input  logic        scan_en,
    input  logic [31:0] s0_x,
    output logic [31:0] s3_p
);

    logic               s1_clk;
    logic               s2_clk;
    logic               s3_clk;
    logic signed [15:0] s1_i;
    logic signed [15:0] s1_q;
    logic signed [23:0] s2_ii_high;
    // Bit 1 of the lower-byte products is always 0.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [23:0] ii_low;
    logic signed [23:0] qq_low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        [23:2] s2_ii_low_upper;
    logic               s2_ii_low_bit0;
    logic signed [23:0] s2_qq_high;
    logic        [23:2] s2_qq_low_upper;
    logic               s2_qq_low_bit0;
    logic        [31:0] power_sum;

    tmc_cgate u_cgate_s1 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (s1_clk)
    );

    tmc_cgate u_cgate_s2 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (s2_clk)
    );

    tmc_cgate u_cgate_s3 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (s3_clk)
    );

    // S1 sample
    always_ff @(posedge s1_clk) begin
        s1_i <= s0_x[31:16];
        s1_q <= s0_x[15:0];
    end

    // S1 partial products: signed upper byte, unsigned lower byte
    assign ii_low = s1_i * $signed({1'b0, s1_i[7:0]});
    assign qq_low = s1_q * $signed({1'b0, s1_q[7:0]});

    // Bit 1 of a component times its own lower byte is bit 1 of that byte's
    // square, always 0, so it is not registered.
    always_ff @(posedge s2_clk) begin
        s2_ii_high <= s1_i * $signed(s1_i[15:8]);
        s2_ii_low_upper <= ii_low[23:2];
        s2_ii_low_bit0 <= ii_low[0];
        s2_qq_high <= s1_q * $signed(s1_q[15:8]);
        s2_qq_low_upper <= qq_low[23:2];
        s2_qq_low_bit0 <= qq_low[0];
    end

    // S2 sum, modulo 2^32, where P always fits
    assign power_sum = {s2_ii_high, 8'd0}
                     + {{8{s2_ii_low_upper[23]}}, s2_ii_low_upper, 1'b0, s2_ii_low_bit0}
                     + {s2_qq_high, 8'd0}
                     + {{8{s2_qq_low_upper[23]}}, s2_qq_low_upper, 1'b0, s2_qq_low_bit0};

    always_ff @(posedge s3_clk) begin
        s3_p <= power_sum;
    end

endmodule
