// Bilinear interpolation of the four table corners into the gain G, S9 to S12.
// The column lerps V0 and V1 run over S9 and S10 and the row lerp over S11
// and S12, each as a multiplier split in two stages: partial products of the
// two fraction nibbles, then their sum and the base word. Index 0 of each
// array is the real half, index 1 the imaginary half.
module tmc_interp (
    input  logic        clk,
    // No register of this unit has a reset value.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        rst,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        pipe_en,
    input  logic        scan_en,
    input  logic [31:0] s9_w00,
    input  logic [31:0] s9_w01,
    input  logic [31:0] s9_w10,
    input  logic [31:0] s9_w11,
    input  logic [7:0]  s9_fr,
    input  logic [7:0]  s9_fc,
    input  logic        s9_unity,
    output logic [15:0] s13_g_re,
    output logic [15:0] s13_g_im
);

    localparam logic signed [15:0] UNITY_RE = 16'sh4000;
    localparam logic signed [15:0] UNITY_IM = 16'sh0000;

    logic gclk_s10;
    logic gclk_s11;
    logic gclk_s12;
    logic gclk_s13;

    logic signed [15:0] s9_corner_00 [2];
    logic signed [15:0] s9_corner_01 [2];
    logic signed [15:0] s9_corner_10 [2];
    logic signed [15:0] s9_corner_11 [2];
    logic signed [16:0] s9_diff0 [2];
    logic signed [16:0] s9_diff1 [2];
    logic signed [20:0] s9_fc_lo;
    logic signed [20:0] s9_fc_hi;

    logic signed [20:0] s10_pp0_lo [2];
    logic signed [20:0] s10_pp0_hi [2];
    logic signed [20:0] s10_pp1_lo [2];
    logic signed [20:0] s10_pp1_hi [2];
    logic signed [15:0] s10_w00 [2];
    logic signed [15:0] s10_w10 [2];
    logic [7:0]         s10_fr;
    logic               s10_unity;
    logic signed [24:0] s10_prod0 [2];
    logic signed [24:0] s10_prod1 [2];
    logic signed [16:0] s10_v0 [2];
    logic signed [16:0] s10_v1 [2];

    logic signed [15:0] s11_v0 [2];
    logic signed [15:0] s11_v1 [2];
    logic [7:0]         s11_fr;
    logic               s11_unity;
    logic signed [16:0] s11_diff [2];
    logic signed [20:0] s11_fr_lo;
    logic signed [20:0] s11_fr_hi;

    logic signed [20:0] s12_pp_lo [2];
    logic signed [20:0] s12_pp_hi [2];
    logic signed [15:0] s12_v0 [2];
    logic               s12_unity;
    logic signed [24:0] s12_prod [2];
    logic signed [16:0] s12_g [2];

    // Stage clocks
    tmc_cgate u_gate_s10 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s10)
    );

    tmc_cgate u_gate_s11 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s11)
    );

    tmc_cgate u_gate_s12 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s12)
    );

    tmc_cgate u_gate_s13 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s13)
    );

    // S9: column differences and partial products
    always_comb begin
        s9_corner_00[0] = s9_w00[31:16];
        s9_corner_00[1] = s9_w00[15:0];
        s9_corner_01[0] = s9_w01[31:16];
        s9_corner_01[1] = s9_w01[15:0];
        s9_corner_10[0] = s9_w10[31:16];
        s9_corner_10[1] = s9_w10[15:0];
        s9_corner_11[0] = s9_w11[31:16];
        s9_corner_11[1] = s9_w11[15:0];
        s9_fc_lo = 21'(signed'({1'b0, s9_fc[3:0]}));
        s9_fc_hi = 21'(signed'({1'b0, s9_fc[7:4]}));
        for (int k = 0; k < 2; k++) begin
            s9_diff0[k] = 17'(s9_corner_01[k]) - 17'(s9_corner_00[k]);
            s9_diff1[k] = 17'(s9_corner_11[k]) - 17'(s9_corner_10[k]);
        end
    end

    always_ff @(posedge gclk_s10) begin
        for (int k = 0; k < 2; k++) begin
            s10_pp0_lo[k] <= 21'(s9_diff0[k]) * s9_fc_lo;
            s10_pp0_hi[k] <= 21'(s9_diff0[k]) * s9_fc_hi;
            s10_pp1_lo[k] <= 21'(s9_diff1[k]) * s9_fc_lo;
            s10_pp1_hi[k] <= 21'(s9_diff1[k]) * s9_fc_hi;
            s10_w00[k] <= s9_corner_00[k];
            s10_w10[k] <= s9_corner_10[k];
        end
        s10_fr <= s9_fr;
        s10_unity <= s9_unity;
    end

    // S10: column lerps V0 and V1
    // Each V lies between its two corners, so it fits 16 bits.
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            s10_prod0[k] = 25'(s10_pp0_lo[k]) + (25'(s10_pp0_hi[k]) <<< 4);
            s10_prod1[k] = 25'(s10_pp1_lo[k]) + (25'(s10_pp1_hi[k]) <<< 4);
            s10_v0[k] = 17'(s10_w00[k]) + 17'(s10_prod0[k] >>> 8);
            s10_v1[k] = 17'(s10_w10[k]) + 17'(s10_prod1[k] >>> 8);
        end
    end

    always_ff @(posedge gclk_s11) begin
        for (int k = 0; k < 2; k++) begin
            s11_v0[k] <= s10_v0[k][15:0];
            s11_v1[k] <= s10_v1[k][15:0];
        end
        s11_fr <= s10_fr;
        s11_unity <= s10_unity;
    end

    // S11: row difference and partial products
    always_comb begin
        s11_fr_lo = 21'(signed'({1'b0, s11_fr[3:0]}));
        s11_fr_hi = 21'(signed'({1'b0, s11_fr[7:4]}));
        for (int k = 0; k < 2; k++) begin
            s11_diff[k] = 17'(s11_v1[k]) - 17'(s11_v0[k]);
        end
    end

    always_ff @(posedge gclk_s12) begin
        for (int k = 0; k < 2; k++) begin
            s12_pp_lo[k] <= 21'(s11_diff[k]) * s11_fr_lo;
            s12_pp_hi[k] <= 21'(s11_diff[k]) * s11_fr_hi;
            s12_v0[k] <= s11_v0[k];
        end
        s12_unity <= s11_unity;
    end

    // S12: row lerp and the unity gain for LUT_EN = 0
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            s12_prod[k] = 25'(s12_pp_lo[k]) + (25'(s12_pp_hi[k]) <<< 4);
            s12_g[k] = 17'(s12_v0[k]) + 17'(s12_prod[k] >>> 8);
        end
    end

    always_ff @(posedge gclk_s13) begin
        if (s12_unity) begin
            s13_g_re <= UNITY_RE;
            s13_g_im <= UNITY_IM;
        end else begin
            s13_g_re <= s12_g[0][15:0];
            s13_g_im <= s12_g[1][15:0];
        end
    end

endmodule
