// Memory polynomial lane, S3 to S12: y = (h * x + B1 * x1) >> 14 with the
// Horner gain h of the power u, delayed to meet the gain G at S13.
// Each multiplier takes two stages, the partial products of the two bytes of
// u, x or B1 and then their sum. Each coefficient register sits at the stage
// that reads it and is written there by its packet, into the set opposite to
// the packet's set bit. With HORNER_STAGES = 1 the third-order h starts two
// stages later, so C1, B1 and y keep their stages and the latency.
module tmc_lane #(
    parameter int HORNER_STAGES = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        pipe_en,
    input  logic        scan_en,
    input  logic        s3_sample,
    input  logic        s3_pkt,
    input  logic        s3_set,
    input  logic [7:0]  s3_addr,
    input  logic [15:0] s3_data,
    input  logic [31:0] s3_x,
    input  logic [15:0] s3_u,
    input  logic        s4_poly_en,
    output logic [21:0] s13_y_re,
    output logic [21:0] s13_y_im
);

    localparam logic [7:0] ADDR_C1_RE = 8'h10;
    localparam logic [7:0] ADDR_C1_IM = 8'h11;
    localparam logic [7:0] ADDR_C3_RE = 8'h12;
    localparam logic [7:0] ADDR_C3_IM = 8'h13;
    localparam logic [7:0] ADDR_C5_RE = 8'h14;
    localparam logic [7:0] ADDR_C5_IM = 8'h15;
    localparam logic [7:0] ADDR_B1_RE = 8'h16;
    localparam logic [7:0] ADDR_B1_IM = 8'h17;
    localparam logic signed [15:0] C1_RE_RESET = 16'sh4000;

    if (HORNER_STAGES != 1 && HORNER_STAGES != 2) begin : gen_order_check
        $error("HORNER_STAGES must be 1 or 2");
    end

    logic gclk_s4;
    logic gclk_s5;
    logic gclk_s6;
    logic gclk_s7;
    logic gclk_s8;
    logic gclk_s9;
    logic gclk_s10;
    logic gclk_s11;
    logic gclk_s12;
    logic gclk_s13;

    // Index 0 of each two-entry array is the real half or set A, index 1 the
    // imaginary half or set B.
    logic [31:0] tap;

    logic        s4_pkt;
    logic        s4_set;
    logic [7:0]  s4_addr;
    logic [15:0] s4_data;
    logic [31:0] s4_x;
    logic [31:0] s4_x1;
    logic [15:0] s4_u;

    logic        s5_pkt;
    logic        s5_set;
    logic [7:0]  s5_addr;
    logic [15:0] s5_data;
    logic [31:0] s5_x;
    logic [31:0] s5_x1;
    logic [15:0] s5_u;
    logic        s5_poly_en;
    logic signed [17:0] s5_multiplicand [2];
    logic signed [25:0] s5_u_lo;
    logic signed [25:0] s5_u_hi;

    logic        s6_pkt;
    logic        s6_set;
    logic [7:0]  s6_addr;
    logic [15:0] s6_data;
    logic [31:0] s6_x;
    logic [31:0] s6_x1;
    logic        s6_poly_en;
    logic signed [25:0] s6_hu_lo [2];
    logic signed [25:0] s6_hu_hi [2];
    logic signed [15:0] c1_re [2];
    logic signed [15:0] c1_im [2];
    logic signed [15:0] s6_c1 [2];
    logic signed [33:0] s6_hu [2];
    logic signed [19:0] s6_h [2];

    logic        s7_pkt;
    logic        s7_set;
    logic [7:0]  s7_addr;
    logic [15:0] s7_data;
    logic [31:0] s7_x;
    logic [31:0] s7_x1;
    logic        s7_poly_en;
    logic signed [18:0] s7_h [2];
    logic signed [15:0] b1_re [2];
    logic signed [15:0] b1_im [2];
    logic signed [15:0] s7_b1 [2];
    logic signed [15:0] s7_x_half [2];
    logic signed [15:0] s7_x1_half [2];
    logic signed [26:0] s7_x_lo [2];
    logic signed [26:0] s7_x_hi [2];
    logic signed [23:0] s7_b1_lo [2];
    logic signed [23:0] s7_b1_hi [2];

    // Product terms t of h * x and B1 * x1: 0 = re * re, 1 = im * im,
    // 2 = re * im, 3 = im * re (coefficient first).
    logic signed [26:0] s8_hx_lo [4];
    logic signed [26:0] s8_hx_hi [4];
    logic signed [23:0] s8_bx_lo [4];
    logic signed [23:0] s8_bx_hi [4];
    logic [31:0]        s8_x;
    logic               s8_poly_en;
    logic signed [35:0] s8_hx [4];
    logic signed [35:0] s8_bx [4];
    logic signed [35:0] s8_sum_re;
    logic signed [35:0] s8_sum_im;

    logic signed [21:0] s9_y [2];
    logic signed [21:0] s10_y [2];
    logic signed [21:0] s11_y [2];
    logic signed [21:0] s12_y [2];

    // Stage clocks
    // The gate of stage k clocks the sk_ registers and the state that is
    // read at stage k - 1 (the tap and the coefficients).
    tmc_cgate u_gate_s4 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s4)
    );

    tmc_cgate u_gate_s5 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s5)
    );

    tmc_cgate u_gate_s6 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s6)
    );

    tmc_cgate u_gate_s7 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s7)
    );

    tmc_cgate u_gate_s8 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s8)
    );

    tmc_cgate u_gate_s9 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_s9)
    );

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

    // S3: n-1 tap
    always_ff @(posedge gclk_s4) begin
        if (rst) begin
            tap <= 32'd0;
        end else if (s3_sample) begin
            tap <= s3_x;
        end
    end

    // Beat fields
    always_ff @(posedge gclk_s4) begin
        if (rst) begin
            s4_pkt <= 1'b0;
        end else begin
            s4_pkt <= s3_pkt;
        end
        s4_set <= s3_set;
        s4_addr <= s3_addr;
        s4_data <= s3_data;
        s4_x <= s3_x;
        s4_x1 <= tap;
        s4_u <= s3_u;
    end

    always_ff @(posedge gclk_s5) begin
        if (rst) begin
            s5_pkt <= 1'b0;
        end else begin
            s5_pkt <= s4_pkt;
        end
        s5_set <= s4_set;
        s5_addr <= s4_addr;
        s5_data <= s4_data;
        s5_x <= s4_x;
        s5_x1 <= s4_x1;
        s5_u <= s4_u;
        s5_poly_en <= s4_poly_en;
    end

    always_ff @(posedge gclk_s6) begin
        if (rst) begin
            s6_pkt <= 1'b0;
        end else begin
            s6_pkt <= s5_pkt;
        end
        s6_set <= s5_set;
        s6_addr <= s5_addr;
        s6_data <= s5_data;
        s6_x <= s5_x;
        s6_x1 <= s5_x1;
        s6_poly_en <= s5_poly_en;
    end

    always_ff @(posedge gclk_s7) begin
        if (rst) begin
            s7_pkt <= 1'b0;
        end else begin
            s7_pkt <= s6_pkt;
        end
        s7_set <= s6_set;
        s7_addr <= s6_addr;
        s7_data <= s6_data;
        s7_x <= s6_x;
        s7_x1 <= s6_x1;
        s7_poly_en <= s6_poly_en;
    end

    always_ff @(posedge gclk_s8) begin
        s8_x <= s7_x;
        s8_poly_en <= s7_poly_en;
    end

    // Horner front: S3 to S5
    if (HORNER_STAGES == 2) begin : gen_fifth_order
        logic signed [15:0] c5_re [2];
        logic signed [15:0] c5_im [2];
        logic signed [15:0] c3_re [2];
        logic signed [15:0] c3_im [2];
        logic signed [15:0] s3_c5 [2];
        logic signed [23:0] s3_u_lo;
        logic signed [23:0] s3_u_hi;
        logic signed [23:0] s4_c5u_lo [2];
        logic signed [23:0] s4_c5u_hi [2];
        logic signed [15:0] s4_c3 [2];
        logic signed [31:0] s4_c5u [2];
        logic signed [17:0] s4_h1 [2];
        logic signed [17:0] s5_h1 [2];

        // C5 at S3
        always_ff @(posedge gclk_s4) begin
            if (rst) begin
                c5_re <= '{16'sd0, 16'sd0};
                c5_im <= '{16'sd0, 16'sd0};
            end else if (s3_pkt) begin
                if (s3_addr == ADDR_C5_RE) begin
                    c5_re[!s3_set] <= s3_data;
                end
                if (s3_addr == ADDR_C5_IM) begin
                    c5_im[!s3_set] <= s3_data;
                end
            end
        end

        // S3: C5 * u partial products
        always_comb begin
            s3_c5[0] = c5_re[s3_set];
            s3_c5[1] = c5_im[s3_set];
            s3_u_lo = 24'(signed'({1'b0, s3_u[7:0]}));
            s3_u_hi = 24'(signed'({1'b0, s3_u[15:8]}));
        end

        always_ff @(posedge gclk_s4) begin
            for (int k = 0; k < 2; k++) begin
                s4_c5u_lo[k] <= 24'(s3_c5[k]) * s3_u_lo;
                s4_c5u_hi[k] <= 24'(s3_c5[k]) * s3_u_hi;
            end
        end

        // C3 at S4
        always_ff @(posedge gclk_s5) begin
            if (rst) begin
                c3_re <= '{16'sd0, 16'sd0};
                c3_im <= '{16'sd0, 16'sd0};
            end else if (s4_pkt) begin
                if (s4_addr == ADDR_C3_RE) begin
                    c3_re[!s4_set] <= s4_data;
                end
                if (s4_addr == ADDR_C3_IM) begin
                    c3_im[!s4_set] <= s4_data;
                end
            end
        end

        // S4: h1 = ((C5 * u) >> 14) + C3
        always_comb begin
            s4_c3[0] = c3_re[s4_set];
            s4_c3[1] = c3_im[s4_set];
            for (int k = 0; k < 2; k++) begin
                s4_c5u[k] = 32'(s4_c5u_lo[k]) + (32'(s4_c5u_hi[k]) <<< 8);
                s4_h1[k] = 18'(s4_c5u[k] >>> 14) + 18'(s4_c3[k]);
            end
        end

        always_ff @(posedge gclk_s5) begin
            s5_h1 <= s4_h1;
        end

        assign s5_multiplicand = s5_h1;
    end else begin : gen_third_order
        logic signed [15:0] c3_re [2];
        logic signed [15:0] c3_im [2];

        // C3 at S5
        always_ff @(posedge gclk_s6) begin
            if (rst) begin
                c3_re <= '{16'sd0, 16'sd0};
                c3_im <= '{16'sd0, 16'sd0};
            end else if (s5_pkt) begin
                if (s5_addr == ADDR_C3_RE) begin
                    c3_re[!s5_set] <= s5_data;
                end
                if (s5_addr == ADDR_C3_IM) begin
                    c3_im[!s5_set] <= s5_data;
                end
            end
        end

        assign s5_multiplicand[0] = 18'(c3_re[s5_set]);
        assign s5_multiplicand[1] = 18'(c3_im[s5_set]);
    end

    // S5: h1 * u (or C3 * u) partial products
    always_comb begin
        s5_u_lo = 26'(signed'({1'b0, s5_u[7:0]}));
        s5_u_hi = 26'(signed'({1'b0, s5_u[15:8]}));
    end

    always_ff @(posedge gclk_s6) begin
        for (int k = 0; k < 2; k++) begin
            s6_hu_lo[k] <= 26'(s5_multiplicand[k]) * s5_u_lo;
            s6_hu_hi[k] <= 26'(s5_multiplicand[k]) * s5_u_hi;
        end
    end

    // C1 at S6
    always_ff @(posedge gclk_s7) begin
        if (rst) begin
            c1_re <= '{C1_RE_RESET, C1_RE_RESET};
            c1_im <= '{16'sd0, 16'sd0};
        end else if (s6_pkt) begin
            if (s6_addr == ADDR_C1_RE) begin
                c1_re[!s6_set] <= s6_data;
            end
            if (s6_addr == ADDR_C1_IM) begin
                c1_im[!s6_set] <= s6_data;
            end
        end
    end

    // S6: h = ((h1 * u) >> 14) + C1
    // The bounds of C1, C3, C5 and u keep h within 19 bits.
    always_comb begin
        s6_c1[0] = c1_re[s6_set];
        s6_c1[1] = c1_im[s6_set];
        for (int k = 0; k < 2; k++) begin
            s6_hu[k] = 34'(s6_hu_lo[k]) + (34'(s6_hu_hi[k]) <<< 8);
            s6_h[k] = 20'(s6_hu[k] >>> 14) + 20'(s6_c1[k]);
        end
    end

    always_ff @(posedge gclk_s7) begin
        for (int k = 0; k < 2; k++) begin
            s7_h[k] <= s6_h[k][18:0];
        end
    end

    // B1 at S7
    always_ff @(posedge gclk_s8) begin
        if (rst) begin
            b1_re <= '{16'sd0, 16'sd0};
            b1_im <= '{16'sd0, 16'sd0};
        end else if (s7_pkt) begin
            if (s7_addr == ADDR_B1_RE) begin
                b1_re[!s7_set] <= s7_data;
            end
            if (s7_addr == ADDR_B1_IM) begin
                b1_im[!s7_set] <= s7_data;
            end
        end
    end

    // S7: h * x and B1 * x1 partial products
    // B1 * x1 is split by the bytes of B1: the set select of B1 then drives
    // the narrow operand of each product, not the wide one that every row
    // reads. The low byte of each split half is unsigned, the high byte signed.
    always_comb begin
        s7_b1[0] = b1_re[s7_set];
        s7_b1[1] = b1_im[s7_set];
        s7_x_half[0] = s7_x[31:16];
        s7_x_half[1] = s7_x[15:0];
        s7_x1_half[0] = s7_x1[31:16];
        s7_x1_half[1] = s7_x1[15:0];
        for (int k = 0; k < 2; k++) begin
            s7_x_lo[k] = 27'(signed'({1'b0, s7_x_half[k][7:0]}));
            s7_x_hi[k] = 27'(signed'(s7_x_half[k][15:8]));
            s7_b1_lo[k] = 24'(signed'({1'b0, s7_b1[k][7:0]}));
            s7_b1_hi[k] = 24'(signed'(s7_b1[k][15:8]));
        end
    end

    always_ff @(posedge gclk_s8) begin
        s8_hx_lo[0] <= 27'(s7_h[0]) * s7_x_lo[0];
        s8_hx_hi[0] <= 27'(s7_h[0]) * s7_x_hi[0];
        s8_hx_lo[1] <= 27'(s7_h[1]) * s7_x_lo[1];
        s8_hx_hi[1] <= 27'(s7_h[1]) * s7_x_hi[1];
        s8_hx_lo[2] <= 27'(s7_h[0]) * s7_x_lo[1];
        s8_hx_hi[2] <= 27'(s7_h[0]) * s7_x_hi[1];
        s8_hx_lo[3] <= 27'(s7_h[1]) * s7_x_lo[0];
        s8_hx_hi[3] <= 27'(s7_h[1]) * s7_x_hi[0];
        s8_bx_lo[0] <= 24'(s7_x1_half[0]) * s7_b1_lo[0];
        s8_bx_hi[0] <= 24'(s7_x1_half[0]) * s7_b1_hi[0];
        s8_bx_lo[1] <= 24'(s7_x1_half[1]) * s7_b1_lo[1];
        s8_bx_hi[1] <= 24'(s7_x1_half[1]) * s7_b1_hi[1];
        s8_bx_lo[2] <= 24'(s7_x1_half[1]) * s7_b1_lo[0];
        s8_bx_hi[2] <= 24'(s7_x1_half[1]) * s7_b1_hi[0];
        s8_bx_lo[3] <= 24'(s7_x1_half[0]) * s7_b1_lo[1];
        s8_bx_hi[3] <= 24'(s7_x1_half[0]) * s7_b1_hi[1];
    end

    // S8: y = (h * x + B1 * x1) >> 14, or x with POLY_EN = 0
    always_comb begin
        for (int t = 0; t < 4; t++) begin
            s8_hx[t] = 36'(s8_hx_lo[t]) + (36'(s8_hx_hi[t]) <<< 8);
            s8_bx[t] = 36'(s8_bx_lo[t]) + (36'(s8_bx_hi[t]) <<< 8);
        end
        s8_sum_re = s8_hx[0] - s8_hx[1] + s8_bx[0] - s8_bx[1];
        s8_sum_im = s8_hx[2] + s8_hx[3] + s8_bx[2] + s8_bx[3];
    end

    always_ff @(posedge gclk_s9) begin
        if (s8_poly_en) begin
            s9_y[0] <= 22'(s8_sum_re >>> 14);
            s9_y[1] <= 22'(s8_sum_im >>> 14);
        end else begin
            s9_y[0] <= 22'(signed'(s8_x[31:16]));
            s9_y[1] <= 22'(signed'(s8_x[15:0]));
        end
    end

    // S9 to S12: y waits for G
    always_ff @(posedge gclk_s10) begin
        s10_y <= s9_y;
    end

    always_ff @(posedge gclk_s11) begin
        s11_y <= s10_y;
    end

    always_ff @(posedge gclk_s12) begin
        s12_y <= s11_y;
    end

    always_ff @(posedge gclk_s13) begin
        s13_y_re <= s12_y[0];
        s13_y_im <= s12_y[1];
    end

endmodule
