// Complex gain z = G * y, S13 to S15, rounded half up and saturated to 16 bits.
// S13 forms the partial products of the two bytes of each half of G, S14 sums
// them with the rounding constant 2^13 and shifts by 14, and S15 saturates
// its registers into s15_out for the output port register.
module tmc_gain (
    input  logic        clk,
    // No register of this unit has a reset value.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        rst,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        pipe_en,
    input  logic        scan_en,
    input  logic [15:0] s13_g_re,
    input  logic [15:0] s13_g_im,
    input  logic [21:0] s13_y_re,
    input  logic [21:0] s13_y_im,
    output logic [31:0] s15_out
);

    localparam logic signed [39:0] ROUND_HALF = 40'sd8192;
    localparam logic signed [24:0] OUT_MAX = 25'sd32767;
    localparam logic signed [24:0] OUT_MIN = -25'sd32768;

    logic gclk_s14;
    logic gclk_s15;

    logic signed [29:0] s13_g_lo [2];
    logic signed [29:0] s13_g_hi [2];
    logic signed [21:0] s13_y [2];

    // Product terms t: 0 = y_re * g_re, 1 = y_im * g_im, 2 = y_re * g_im,
    // 3 = y_im * g_re.
    logic signed [29:0] s14_pp_lo [4];
    logic signed [29:0] s14_pp_hi [4];
    logic signed [39:0] s14_term [4];
    logic signed [39:0] s14_z_re;
    logic signed [39:0] s14_z_im;

    logic signed [24:0] s15_z_re;
    logic signed [24:0] s15_z_im;
    logic signed [15:0] s15_out_re;
    logic signed [15:0] s15_out_im;

    // Stage clocks
    tmc_cgate u_gate_s14 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s14)
    );

    tmc_cgate u_gate_s15 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s15)
    );

    // S13: partial products
    // The low byte of G is unsigned, the high byte signed.
    always_comb begin
        s13_g_lo[0] = 30'(signed'({1'b0, s13_g_re[7:0]}));
        s13_g_hi[0] = 30'(signed'(s13_g_re[15:8]));
        s13_g_lo[1] = 30'(signed'({1'b0, s13_g_im[7:0]}));
        s13_g_hi[1] = 30'(signed'(s13_g_im[15:8]));
        s13_y[0] = s13_y_re;
        s13_y[1] = s13_y_im;
    end

    always_ff @(posedge gclk_s14) begin
        s14_pp_lo[0] <= 30'(s13_y[0]) * s13_g_lo[0];
        s14_pp_hi[0] <= 30'(s13_y[0]) * s13_g_hi[0];
        s14_pp_lo[1] <= 30'(s13_y[1]) * s13_g_lo[1];
        s14_pp_hi[1] <= 30'(s13_y[1]) * s13_g_hi[1];
        s14_pp_lo[2] <= 30'(s13_y[0]) * s13_g_lo[1];
        s14_pp_hi[2] <= 30'(s13_y[0]) * s13_g_hi[1];
        s14_pp_lo[3] <= 30'(s13_y[1]) * s13_g_lo[0];
        s14_pp_hi[3] <= 30'(s13_y[1]) * s13_g_hi[0];
    end

    // S14: sum and round half up
    always_comb begin
        for (int t = 0; t < 4; t++) begin
            s14_term[t] = 40'(s14_pp_lo[t]) + (40'(s14_pp_hi[t]) <<< 8);
        end
        s14_z_re = s14_term[0] - s14_term[1] + ROUND_HALF;
        s14_z_im = s14_term[2] + s14_term[3] + ROUND_HALF;
    end

    always_ff @(posedge gclk_s15) begin
        s15_z_re <= 25'(s14_z_re >>> 14);
        s15_z_im <= 25'(s14_z_im >>> 14);
    end

    // S15: saturate
    always_comb begin
        if (s15_z_re > OUT_MAX) begin
            s15_out_re = OUT_MAX[15:0];
        end else if (s15_z_re < OUT_MIN) begin
            s15_out_re = OUT_MIN[15:0];
        end else begin
            s15_out_re = s15_z_re[15:0];
        end
        if (s15_z_im > OUT_MAX) begin
            s15_out_im = OUT_MAX[15:0];
        end else if (s15_z_im < OUT_MIN) begin
            s15_out_im = OUT_MIN[15:0];
        end else begin
            s15_out_im = s15_z_im[15:0];
        end
        s15_out = {s15_out_re, s15_out_im};
    end

endmodule
