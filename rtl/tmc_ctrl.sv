// Advance, gate enable and the two-register reset pipeline.
module tmc_ctrl (
    input  logic clk,
    input  logic core_rst_n,
    input  logic out_ready,
    input  logic out_valid,
    output logic rst_a,
    output logic rst,
    output logic adv,
    output logic pipe_en
);

    // Reset pipeline
    always_ff @(posedge clk) begin
        rst_a <= !core_rst_n;
        rst <= rst_a;
    end

    assign adv = out_ready | !out_valid;
    assign pipe_en = adv | rst;

endmodule
