// Output port register (S16)
module tmc_egress (
    input  logic        clk,
    input  logic        rst,
    input  logic        pipe_en,
    input  logic        scan_en,
    input  logic        s15_valid,
    input  logic [31:0] s15_out,
    output logic        out_valid,
    output logic [31:0] out_data
);

    logic s16_clk;

    tmc_cgate u_cgate_s16 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (s16_clk)
    );

    always_ff @(posedge s16_clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= s15_valid;
        end
    end

    always_ff @(posedge s16_clk) begin
        out_data <= s15_out;
    end

endmodule
