// Uist-TMC block top. It connects the units in stage order and carries each
// beat's control fields (kind, set bit, tx_on, the sample word, packet address
// and data, LUT enable and fractions) from stage to stage in registers that,
// like every sample-path register, are clocked through a clock gate opened by
// pipe_en.
module uist_tmc #(
    parameter int HORNER_STAGES = 2
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic        in_tag,
    input  logic [31:0] in_data,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,
    input  logic        tx_on,
    input  logic        scan_en,
    // The scan stage of the flow connects the chains to these ports.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [23:0] scan_out
);

    logic        rst_a;
    logic        rst;
    logic        adv;
    logic        pipe_en;
    logic [15:1] stage_clk;

    logic        s0_sample;
    logic        s0_pkt;
    logic        s0_set;
    logic        s0_tx_on;
    logic [31:0] s0_x;
    // The packet fields ride inside the sample word up to S3.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  s0_addr;
    logic [15:0] s0_data;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        s1_sample;
    logic        s1_pkt;
    logic        s1_set;
    logic        s1_tx_on;
    logic [31:0] s1_x;
    logic        s2_sample;
    logic        s2_pkt;
    logic        s2_set;
    logic        s2_tx_on;
    logic [31:0] s2_x;
    logic        s3_sample;
    logic        s3_pkt;
    logic        s3_set;
    logic        s3_tx_on;
    logic [31:0] s3_x;
    logic [7:0]  s3_addr;
    logic [15:0] s3_data;
    logic        s4_sample;
    logic        s4_pkt;
    logic        s4_set;
    logic [7:0]  s4_addr;
    logic [15:0] s4_data;
    logic        s5_sample;
    logic        s5_pkt;
    logic        s5_set;
    logic [7:0]  s5_addr;
    logic [15:0] s5_data;
    logic        s5_lut_en;
    logic        s6_sample;
    logic        s6_pkt;
    logic        s6_set;
    logic [7:0]  s6_addr;
    logic [15:0] s6_data;
    logic        s6_lut_en;
    logic        s7_sample;
    logic        s7_pkt;
    logic        s7_set;
    logic [7:0]  s7_addr;
    logic [15:0] s7_data;
    logic        s7_lut_en;
    logic        s8_sample;
    logic        s8_lut_en;
    logic [7:0]  s8_fr;
    logic [7:0]  s8_fc;
    logic        s9_sample;
    logic        s9_lut_en;
    logic [7:0]  s9_fr;
    logic [7:0]  s9_fc;
    logic        s10_sample;
    logic        s11_sample;
    logic        s12_sample;
    logic        s13_sample;
    logic        s14_sample;
    logic        s15_sample;

    logic [31:0] s3_p;
    logic [15:0] s3_u;
    logic [53:0] s5_fast;
    logic [53:0] s5_slow;
    logic [53:0] s5_trap;
    logic        s4_lut_en;
    logic        s4_poly_en;
    logic [12:0] s7_idx_t;
    logic [12:0] s7_idx_c;
    logic        s7_read;
    logic [31:0] s9_w00;
    logic [31:0] s9_w01;
    logic [31:0] s9_w10;
    logic [31:0] s9_w11;
    logic        s9_unity;
    logic [15:0] s13_g_re;
    logic [15:0] s13_g_im;
    logic [21:0] s13_y_re;
    logic [21:0] s13_y_im;
    logic [31:0] s15_out;
    logic        s15_valid;

    assign scan_out = 24'd0;

    // Reset pipeline and advance
    tmc_ctrl u_ctrl (
        .clk        (core_clk),
        .core_rst_n (core_rst_n),
        .out_ready  (out_ready),
        .out_valid  (out_valid),
        .rst_a      (rst_a),
        .rst        (rst),
        .adv        (adv),
        .pipe_en    (pipe_en)
    );

    // S0
    tmc_ingress u_ingress (
        .clk       (core_clk),
        .rst       (rst),
        .pipe_en   (pipe_en),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_tag    (in_tag),
        .in_data   (in_data),
        .tx_on     (tx_on),
        .adv       (adv),
        .rst_a     (rst_a),
        .in_ready  (in_ready),
        .s0_sample (s0_sample),
        .s0_pkt    (s0_pkt),
        .s0_set    (s0_set),
        .s0_tx_on  (s0_tx_on),
        .s0_x      (s0_x),
        .s0_addr   (s0_addr),
        .s0_data   (s0_data)
    );

    // Control field gates, one per stage S1 to S15
    for (genvar k = 1; k <= 15; k++) begin : g_stage
        tmc_cgate u_cgate (
            .clk     (core_clk),
            .en      (pipe_en),
            .test_en (scan_en),
            .gclk    (stage_clk[k])
        );
    end

    // S1
    always_ff @(posedge stage_clk[1]) begin
        if (rst) begin
            s1_sample <= 1'b0;
            s1_pkt <= 1'b0;
        end else begin
            s1_sample <= s0_sample;
            s1_pkt <= s0_pkt;
        end
    end

    always_ff @(posedge stage_clk[1]) begin
        s1_set <= s0_set;
        s1_tx_on <= s0_tx_on;
        s1_x <= s0_x;
    end

    // S2
    always_ff @(posedge stage_clk[2]) begin
        if (rst) begin
            s2_sample <= 1'b0;
            s2_pkt <= 1'b0;
        end else begin
            s2_sample <= s1_sample;
            s2_pkt <= s1_pkt;
        end
    end

    always_ff @(posedge stage_clk[2]) begin
        s2_set <= s1_set;
        s2_tx_on <= s1_tx_on;
        s2_x <= s1_x;
    end

    // S3
    always_ff @(posedge stage_clk[3]) begin
        if (rst) begin
            s3_sample <= 1'b0;
            s3_pkt <= 1'b0;
        end else begin
            s3_sample <= s2_sample;
            s3_pkt <= s2_pkt;
        end
    end

    always_ff @(posedge stage_clk[3]) begin
        s3_set <= s2_set;
        s3_tx_on <= s2_tx_on;
        s3_x <= s2_x;
    end

    // S4
    always_ff @(posedge stage_clk[4]) begin
        if (rst) begin
            s4_sample <= 1'b0;
            s4_pkt <= 1'b0;
        end else begin
            s4_sample <= s3_sample;
            s4_pkt <= s3_pkt;
        end
    end

    always_ff @(posedge stage_clk[4]) begin
        s4_set <= s3_set;
        s4_addr <= s3_addr;
        s4_data <= s3_data;
    end

    // S5
    always_ff @(posedge stage_clk[5]) begin
        if (rst) begin
            s5_sample <= 1'b0;
            s5_pkt <= 1'b0;
        end else begin
            s5_sample <= s4_sample;
            s5_pkt <= s4_pkt;
        end
    end

    always_ff @(posedge stage_clk[5]) begin
        s5_set <= s4_set;
        s5_addr <= s4_addr;
        s5_data <= s4_data;
        s5_lut_en <= s4_lut_en;
    end

    // S6
    always_ff @(posedge stage_clk[6]) begin
        if (rst) begin
            s6_sample <= 1'b0;
            s6_pkt <= 1'b0;
        end else begin
            s6_sample <= s5_sample;
            s6_pkt <= s5_pkt;
        end
    end

    always_ff @(posedge stage_clk[6]) begin
        s6_set <= s5_set;
        s6_addr <= s5_addr;
        s6_data <= s5_data;
        s6_lut_en <= s5_lut_en;
    end

    // S7
    always_ff @(posedge stage_clk[7]) begin
        if (rst) begin
            s7_sample <= 1'b0;
            s7_pkt <= 1'b0;
        end else begin
            s7_sample <= s6_sample;
            s7_pkt <= s6_pkt;
        end
    end

    always_ff @(posedge stage_clk[7]) begin
        s7_set <= s6_set;
        s7_addr <= s6_addr;
        s7_data <= s6_data;
        s7_lut_en <= s6_lut_en;
    end

    // S8
    always_ff @(posedge stage_clk[8]) begin
        if (rst) begin
            s8_sample <= 1'b0;
        end else begin
            s8_sample <= s7_sample;
        end
    end

    always_ff @(posedge stage_clk[8]) begin
        s8_lut_en <= s7_lut_en;
        s8_fr <= s7_idx_t[7:0];
        s8_fc <= s7_idx_c[7:0];
    end

    // S9
    always_ff @(posedge stage_clk[9]) begin
        if (rst) begin
            s9_sample <= 1'b0;
        end else begin
            s9_sample <= s8_sample;
        end
    end

    always_ff @(posedge stage_clk[9]) begin
        s9_lut_en <= s8_lut_en;
        s9_fr <= s8_fr;
        s9_fc <= s8_fc;
    end

    // S10
    always_ff @(posedge stage_clk[10]) begin
        if (rst) begin
            s10_sample <= 1'b0;
        end else begin
            s10_sample <= s9_sample;
        end
    end

    // S11
    always_ff @(posedge stage_clk[11]) begin
        if (rst) begin
            s11_sample <= 1'b0;
        end else begin
            s11_sample <= s10_sample;
        end
    end

    // S12
    always_ff @(posedge stage_clk[12]) begin
        if (rst) begin
            s12_sample <= 1'b0;
        end else begin
            s12_sample <= s11_sample;
        end
    end

    // S13
    always_ff @(posedge stage_clk[13]) begin
        if (rst) begin
            s13_sample <= 1'b0;
        end else begin
            s13_sample <= s12_sample;
        end
    end

    // S14
    always_ff @(posedge stage_clk[14]) begin
        if (rst) begin
            s14_sample <= 1'b0;
        end else begin
            s14_sample <= s13_sample;
        end
    end

    // S15
    always_ff @(posedge stage_clk[15]) begin
        if (rst) begin
            s15_sample <= 1'b0;
        end else begin
            s15_sample <= s14_sample;
        end
    end

    assign s3_addr = s3_x[31:24];
    assign s3_data = s3_x[15:0];

    assign s3_u = s3_p[31:16];
    assign s7_read = s7_sample & s7_lut_en;
    assign s9_unity = !s9_lut_en;
    assign s15_valid = s15_sample;

    // S1 to S2
    tmc_power u_power (
        .clk     (core_clk),
        .rst     (rst),
        .pipe_en (pipe_en),
        .scan_en (scan_en),
        .s0_x    (s0_x),
        .s3_p    (s3_p)
    );

    // S3 to S4
    tmc_state u_state (
        .clk        (core_clk),
        .rst        (rst),
        .pipe_en    (pipe_en),
        .scan_en    (scan_en),
        .s3_sample  (s3_sample),
        .s3_pkt     (s3_pkt),
        .s3_addr    (s3_addr),
        .s3_data    (s3_data),
        .s3_tx_on   (s3_tx_on),
        .s3_p       (s3_p),
        .s5_fast    (s5_fast),
        .s5_slow    (s5_slow),
        .s5_trap    (s5_trap),
        .s4_lut_en  (s4_lut_en),
        .s4_poly_en (s4_poly_en)
    );

    // S5 to S6
    tmc_index u_index (
        .clk       (core_clk),
        .rst       (rst),
        .pipe_en   (pipe_en),
        .scan_en   (scan_en),
        .s5_sample (s5_sample),
        .s5_pkt    (s5_pkt),
        .s5_set    (s5_set),
        .s5_addr   (s5_addr),
        .s5_data   (s5_data),
        .s5_fast   (s5_fast),
        .s5_slow   (s5_slow),
        .s5_trap   (s5_trap),
        .s7_idx_t  (s7_idx_t),
        .s7_idx_c  (s7_idx_c)
    );

    // S7 to S8
    tmc_lut u_lut (
        .clk      (core_clk),
        .rst      (rst),
        .pipe_en  (pipe_en),
        .scan_en  (scan_en),
        .adv      (adv),
        .s7_read  (s7_read),
        .s7_pkt   (s7_pkt),
        .s7_set   (s7_set),
        .s7_addr  (s7_addr),
        .s7_data  (s7_data),
        .s7_idx_t (s7_idx_t),
        .s7_idx_c (s7_idx_c),
        .s9_w00   (s9_w00),
        .s9_w01   (s9_w01),
        .s9_w10   (s9_w10),
        .s9_w11   (s9_w11)
    );

    // S9 to S12
    tmc_interp u_interp (
        .clk      (core_clk),
        .rst      (rst),
        .pipe_en  (pipe_en),
        .scan_en  (scan_en),
        .s9_w00   (s9_w00),
        .s9_w01   (s9_w01),
        .s9_w10   (s9_w10),
        .s9_w11   (s9_w11),
        .s9_fr    (s9_fr),
        .s9_fc    (s9_fc),
        .s9_unity (s9_unity),
        .s13_g_re (s13_g_re),
        .s13_g_im (s13_g_im)
    );

    // S3 to S12
    tmc_lane #(
        .HORNER_STAGES (HORNER_STAGES)
    ) u_lane (
        .clk        (core_clk),
        .rst        (rst),
        .pipe_en    (pipe_en),
        .scan_en    (scan_en),
        .s3_sample  (s3_sample),
        .s3_pkt     (s3_pkt),
        .s3_set     (s3_set),
        .s3_addr    (s3_addr),
        .s3_data    (s3_data),
        .s3_x       (s3_x),
        .s3_u       (s3_u),
        .s4_poly_en (s4_poly_en),
        .s13_y_re   (s13_y_re),
        .s13_y_im   (s13_y_im)
    );

    // S13 to S15
    tmc_gain u_gain (
        .clk      (core_clk),
        .rst      (rst),
        .pipe_en  (pipe_en),
        .scan_en  (scan_en),
        .s13_g_re (s13_g_re),
        .s13_g_im (s13_g_im),
        .s13_y_re (s13_y_re),
        .s13_y_im (s13_y_im),
        .s15_out  (s15_out)
    );

    // S16
    tmc_egress u_egress (
        .clk       (core_clk),
        .rst       (rst),
        .pipe_en   (pipe_en),
        .scan_en   (scan_en),
        .s15_valid (s15_valid),
        .s15_out   (s15_out),
        .out_valid (out_valid),
        .out_data  (out_data)
    );

endmodule
