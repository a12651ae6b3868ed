// Input side of the block: the tx_on port register, the one-beat skid register
// and in_ready on the free clock, and the input port register (S0) with the
// active set bit on the gated clock. A beat transferred while adv is 0 waits in
// the skid register; S0 takes the skid beat first, else the transferred beat,
// else a bubble. Packets with a nonzero reserved byte become bubbles here.
module tmc_ingress (
    input  logic        clk,
    input  logic        rst,
    input  logic        pipe_en,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_tag,
    input  logic [31:0] in_data,
    input  logic        tx_on,
    input  logic        adv,
    input  logic        rst_a,
    output logic        in_ready,
    output logic        s0_sample,
    output logic        s0_pkt,
    output logic        s0_set,
    output logic        s0_tx_on,
    output logic [31:0] s0_x,
    output logic [7:0]  s0_addr,
    output logic [15:0] s0_data
);

    localparam logic [7:0] ADDR_SWAP = 8'h01;

    logic        tx_on_port;
    logic        transfer;
    logic        port_sample;
    logic        port_pkt;
    logic        skid_full;
    logic        skid_full_next;
    logic        skid_sample;
    logic        skid_pkt;
    logic        skid_tx_on;
    logic [31:0] skid_x;
    logic        next_sample;
    logic        next_pkt;
    logic        next_tx_on;
    logic [31:0] next_x;
    logic        swap_enter;
    logic        active_set;
    logic        s0_clk;

    // Port beat
    assign transfer = in_valid & in_ready;
    assign port_sample = transfer & !in_tag;
    assign port_pkt = transfer & in_tag & (in_data[23:16] == 8'd0);

    // Free-clock registers
    assign skid_full_next = !rst & !adv & (skid_full | transfer);

    always_ff @(posedge clk) begin
        tx_on_port <= tx_on;
        skid_full <= skid_full_next;
        in_ready <= !rst_a & !rst & !skid_full_next;
    end

    always_ff @(posedge clk) begin
        if (transfer & !adv) begin
            skid_sample <= port_sample;
            skid_pkt <= port_pkt;
            skid_tx_on <= tx_on_port;
            skid_x <= in_data;
        end
    end

    // Beat that S0 takes
    assign next_sample = skid_full ? skid_sample : port_sample;
    assign next_pkt = skid_full ? skid_pkt : port_pkt;
    assign next_tx_on = skid_full ? skid_tx_on : tx_on_port;
    assign next_x = skid_full ? skid_x : in_data;
    assign swap_enter = next_pkt & (next_x[31:24] == ADDR_SWAP);

    // S0
    tmc_cgate u_cgate_s0 (
        .clk     (clk),
        .en      (pipe_en),
        .test_en (scan_en),
        .gclk    (s0_clk)
    );

    always_ff @(posedge s0_clk) begin
        if (rst) begin
            s0_sample <= 1'b0;
            s0_pkt <= 1'b0;
            active_set <= 1'b0;
        end else begin
            s0_sample <= next_sample;
            s0_pkt <= next_pkt;
            active_set <= active_set ^ swap_enter;
        end
    end

    always_ff @(posedge s0_clk) begin
        s0_set <= active_set;
        s0_tx_on <= next_tx_on;
        s0_x <= next_x;
    end

    assign s0_addr = s0_x[31:24];
    assign s0_data = s0_x[15:0];

endmodule
