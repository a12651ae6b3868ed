// Table indices from the states. S5 forms the thermal sum and the trapping
// state's upper bits and multiplies each by the upper and lower byte of its
// scale of the beat's set; S6 adds the two partial products of each index and
// clamps it at 7935. The two scales of both sets are written at S5.
module tmc_index (
    input  logic        clk,
    input  logic        rst,
    input  logic        pipe_en,
    input  logic        scan_en,
    // Non-samples leave indices that no later stage uses.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        s5_sample,
    input  logic        s5_pkt,
    input  logic        s5_set,
    input  logic [7:0]  s5_addr,
    input  logic [15:0] s5_data,
    input  logic [53:0] s5_fast,
    input  logic [53:0] s5_slow,
    input  logic [53:0] s5_trap,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [12:0] s7_idx_t,
    output logic [12:0] s7_idx_c
);

    localparam logic [7:0] ADDR_THERM_SCALE = 8'h18;
    localparam logic [7:0] ADDR_TRAP_SCALE = 8'h19;
    localparam logic [16:0] INDEX_MAX = 17'd7935;

    logic        s6_clk;
    logic        s7_clk;
    logic [15:0] therm_scale_a;
    logic [15:0] therm_scale_b;
    logic [15:0] trap_scale_a;
    logic [15:0] trap_scale_b;
    // Only the bits from 2^38 up are kept; the lower ones carry into them.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [54:0] thermal_sum;
    logic [24:0] therm_product;
    logic [24:0] trap_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [16:0] therm;
    logic [16:0] trap;
    logic [15:0] therm_scale;
    logic [15:0] trap_scale;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] therm_low_product;
    logic [24:0] trap_low_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [24:0] s6_therm_high;
    logic [16:0] s6_therm_low;
    logic [24:0] s6_trap_high;
    logic [16:0] s6_trap_low;
    logic [16:0] therm_index;
    logic [16:0] trap_index;

    tmc_cgate u_cgate_s6 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (s6_clk)
    );

    tmc_cgate u_cgate_s7 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (s7_clk)
    );

    // S5 scale registers: a packet writes the set that is shadow for it
    always_ff @(posedge s6_clk) begin
        if (rst) begin
            therm_scale_a <= 16'd0;
            therm_scale_b <= 16'd0;
            trap_scale_a <= 16'd0;
            trap_scale_b <= 16'd0;
        end else if (s5_pkt) begin
            if (s5_addr == ADDR_THERM_SCALE && s5_set) begin
                therm_scale_a <= s5_data;
            end
            if (s5_addr == ADDR_THERM_SCALE && !s5_set) begin
                therm_scale_b <= s5_data;
            end
            if (s5_addr == ADDR_TRAP_SCALE && s5_set) begin
                trap_scale_a <= s5_data;
            end
            if (s5_addr == ADDR_TRAP_SCALE && !s5_set) begin
                trap_scale_b <= s5_data;
            end
        end
    end

    // S5 indices before scaling
    assign thermal_sum = {1'b0, s5_fast} + {1'b0, s5_slow};
    assign therm = thermal_sum[54:38];
    assign trap = s5_trap[53:37];

    // S5 partial products by scale byte
    assign therm_scale = s5_set ? therm_scale_b : therm_scale_a;
    assign trap_scale = s5_set ? trap_scale_b : trap_scale_a;

    // The lower byte's product loses its own low byte here: it has nothing
    // to add it to, so it carries nothing into the kept bits.
    assign therm_low_product = therm * therm_scale[7:0];
    assign trap_low_product = trap * trap_scale[7:0];

    always_ff @(posedge s6_clk) begin
        s6_therm_high <= therm * therm_scale[15:8];
        s6_therm_low <= therm_low_product[24:8];
        s6_trap_high <= trap * trap_scale[15:8];
        s6_trap_low <= trap_low_product[24:8];
    end

    // S6 sum and clamp
    assign therm_product = s6_therm_high + 25'(s6_therm_low);
    assign trap_product = s6_trap_high + 25'(s6_trap_low);
    assign therm_index = therm_product[24:8];
    assign trap_index = trap_product[24:8];

    always_ff @(posedge s7_clk) begin
        s7_idx_t <= (therm_index > INDEX_MAX) ? INDEX_MAX[12:0] : therm_index[12:0];
        s7_idx_c <= (trap_index > INDEX_MAX) ? INDEX_MAX[12:0] : trap_index[12:0];
    end

endmodule
