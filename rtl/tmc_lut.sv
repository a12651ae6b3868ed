// Gain table lookup, S7 to S8.
// At S7 each bank position compares the entry of its corner with its four
// read-on-change records and clocks the macro of the beat's set only on a
// miss, which shifts the records and held words first in, first out; a TBL_Q
// packet instead writes the shadow macro at TBL_PTR. At S8 each position takes
// its macro's rd_out or one of its three held words, and the four words are
// put into corner order W00, W01, W10, W11.
module tmc_lut (
    input  logic        clk,
    input  logic        rst,
    input  logic        pipe_en,
    input  logic        scan_en,
    input  logic        adv,
    input  logic        s7_read,
    input  logic        s7_pkt,
    input  logic        s7_set,
    input  logic [7:0]  s7_addr,
    input  logic [15:0] s7_data,
    // The fractions s7_idx_t[7:0] and s7_idx_c[7:0] ride past this unit to
    // the interpolator.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [12:0] s7_idx_t,
    input  logic [12:0] s7_idx_c,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] s9_w00,
    output logic [31:0] s9_w01,
    output logic [31:0] s9_w10,
    output logic [31:0] s9_w11
);

    localparam logic [7:0] ADDR_TBL_PTR = 8'h20;
    localparam logic [7:0] ADDR_TBL_I = 8'h21;
    localparam logic [7:0] ADDR_TBL_Q = 8'h22;

    // Bank positions are indexed {row parity, column parity}: 0 = 00,
    // 1 = 01, 2 = 10, 3 = 11.
    localparam int POSITIONS = 4;

    logic        gclk_s8;
    logic        gclk_s9;

    logic [9:0]  tbl_ptr;
    logic [15:0] tbl_i;

    logic [3:0]  rec0_valid;
    logic [3:0]  rec0_set;
    logic [7:0]  rec0_entry [POSITIONS];
    logic [3:0]  rec1_valid;
    logic [3:0]  rec1_set;
    logic [7:0]  rec1_entry [POSITIONS];
    logic [3:0]  rec2_valid;
    logic [3:0]  rec2_set;
    logic [7:0]  rec2_entry [POSITIONS];
    logic [3:0]  rec3_valid;
    logic [3:0]  rec3_set;
    logic [7:0]  rec3_entry [POSITIONS];
    logic [31:0] held1 [POSITIONS];
    logic [31:0] held2 [POSITIONS];
    logic [31:0] held3 [POSITIONS];

    logic [4:0]  row;
    logic [4:0]  col;
    logic [3:0]  row_half [2];
    logic [3:0]  col_half [2];
    logic [7:0]  entry [POSITIONS];
    logic [3:0]  hit0;
    logic [3:0]  hit1;
    logic [3:0]  hit2;
    logic [3:0]  hit3;
    logic [3:0]  miss;
    logic        s7_write;
    logic [3:0]  write_position;
    logic        macro_on;
    logic [3:0]  ram_en_a;
    logic [3:0]  ram_en_b;
    logic [3:0]  ram_we_a;
    logic [3:0]  ram_we_b;
    logic [7:0]  ram_addr [POSITIONS];
    logic [31:0] ram_wd;
    logic        ram_ce;
    logic [31:0] rd_a [POSITIONS];
    logic [31:0] rd_b [POSITIONS];
    logic [31:0] rd_rec0 [POSITIONS];
    logic [3:0]  ram_gclk_a;
    logic [3:0]  ram_gclk_b;

    logic [3:0]  s8_held1;
    logic [3:0]  s8_held2;
    logic [3:0]  s8_held3;
    logic [31:0] s8_held_word [POSITIONS];
    logic        s8_set;
    logic        s8_row_odd;
    logic        s8_col_odd;
    logic [31:0] s8_word [POSITIONS];
    logic [1:0]  s8_pos_00;
    logic [1:0]  s8_pos_01;
    logic [1:0]  s8_pos_10;
    logic [1:0]  s8_pos_11;

    // Stage clocks
    // gclk_s8 also clocks the state read at S7: records, held words and the
    // table registers.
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

    // Corner entries
    // Row r sits in the bank of its parity; the other parity holds r + 1,
    // whose half is r[4:1] + r[0] for the even bank and r[4:1] for the odd.
    always_comb begin
        row = s7_idx_t[12:8];
        col = s7_idx_c[12:8];
        row_half[0] = row[4:1] + {3'd0, row[0]};
        row_half[1] = row[4:1];
        col_half[0] = col[4:1] + {3'd0, col[0]};
        col_half[1] = col[4:1];
        for (int p = 0; p < POSITIONS; p++) begin
            entry[p] = {row_half[p / 2], col_half[p % 2]};
        end
    end

    // Read-on-change compare
    always_comb begin
        for (int p = 0; p < POSITIONS; p++) begin
            hit0[p] = rec0_valid[p] && (rec0_set[p] == s7_set) && (rec0_entry[p] == entry[p]);
            hit1[p] = rec1_valid[p] && (rec1_set[p] == s7_set) && (rec1_entry[p] == entry[p]);
            hit2[p] = rec2_valid[p] && (rec2_set[p] == s7_set) && (rec2_entry[p] == entry[p]);
            hit3[p] = rec3_valid[p] && (rec3_set[p] == s7_set) && (rec3_entry[p] == entry[p]);
            miss[p] = s7_read && !hit0[p] && !hit1[p] && !hit2[p] && !hit3[p];
        end
    end

    // Table write
    // The TBL_Q packet writes the set that was shadow when it entered S0,
    // the set opposite to its own set bit.
    always_comb begin
        s7_write = s7_pkt && (s7_addr == ADDR_TBL_Q);
        for (int p = 0; p < POSITIONS; p++) begin
            write_position[p] = s7_write && (tbl_ptr[9:8] == 2'(p));
        end
    end

    // Macro controls
    always_comb begin
        macro_on = adv && !rst && !scan_en;
        ram_ce = !scan_en;
        ram_wd = {tbl_i, s7_data};
        for (int p = 0; p < POSITIONS; p++) begin
            ram_en_a[p] = macro_on && ((miss[p] && !s7_set) || (write_position[p] && s7_set));
            ram_en_b[p] = macro_on && ((miss[p] && s7_set) || (write_position[p] && !s7_set));
            ram_we_a[p] = !scan_en && write_position[p] && s7_set;
            ram_we_b[p] = !scan_en && write_position[p] && !s7_set;
            ram_addr[p] = s7_write ? tbl_ptr[7:0] : entry[p];
            rd_rec0[p] = rec0_set[p] ? rd_b[p] : rd_a[p];
        end
    end

    // Table registers
    always_ff @(posedge gclk_s8) begin
        if (rst) begin
            tbl_ptr <= 10'd0;
            tbl_i <= 16'd0;
        end else if (s7_pkt) begin
            if (s7_addr == ADDR_TBL_PTR) begin
                tbl_ptr <= s7_data[9:0];
            end
            if (s7_addr == ADDR_TBL_I) begin
                tbl_i <= s7_data;
            end
            if (s7_addr == ADDR_TBL_Q) begin
                tbl_ptr <= tbl_ptr + 10'd1;
            end
        end
    end

    // Record valid bits
    always_ff @(posedge gclk_s8) begin
        if (rst) begin
            rec0_valid <= 4'd0;
            rec1_valid <= 4'd0;
            rec2_valid <= 4'd0;
            rec3_valid <= 4'd0;
        end else begin
            for (int p = 0; p < POSITIONS; p++) begin
                if (write_position[p]) begin
                    rec0_valid[p] <= 1'b0;
                    rec1_valid[p] <= 1'b0;
                    rec2_valid[p] <= 1'b0;
                    rec3_valid[p] <= 1'b0;
                end else if (miss[p]) begin
                    rec0_valid[p] <= 1'b1;
                    rec1_valid[p] <= rec0_valid[p];
                    rec2_valid[p] <= rec1_valid[p];
                    rec3_valid[p] <= rec2_valid[p];
                end
            end
        end
    end

    // Record fields and held words
    // On a miss held1 takes what the macro of rec0 still shows, because that
    // macro is not clocked again while rec0 is valid.
    always_ff @(posedge gclk_s8) begin
        for (int p = 0; p < POSITIONS; p++) begin
            if (miss[p]) begin
                rec0_set[p] <= s7_set;
                rec0_entry[p] <= entry[p];
                rec1_set[p] <= rec0_set[p];
                rec1_entry[p] <= rec0_entry[p];
                rec2_set[p] <= rec1_set[p];
                rec2_entry[p] <= rec1_entry[p];
                rec3_set[p] <= rec2_set[p];
                rec3_entry[p] <= rec2_entry[p];
                held1[p] <= rd_rec0[p];
                held2[p] <= held1[p];
                held3[p] <= held2[p];
            end
        end
    end

    // S8 selects
    // Held words change only on a miss, so a hit finds its word unchanged at
    // S8. Valid records of a position never share an entry: one hit at most.
    always_ff @(posedge gclk_s8) begin
        for (int p = 0; p < POSITIONS; p++) begin
            s8_held1[p] <= hit1[p];
            s8_held2[p] <= hit2[p];
            s8_held3[p] <= hit3[p];
        end
        s8_set <= s7_set;
        s8_row_odd <= s7_idx_t[8];
        s8_col_odd <= s7_idx_c[8];
    end

    // Set and held-word select
    // The held words are registers, so their 3:1 select settles long before
    // rd_out and leaves a 2:1 select on the macro path.
    always_comb begin
        for (int p = 0; p < POSITIONS; p++) begin
            if (s8_held1[p]) begin
                s8_held_word[p] = held1[p];
            end else if (s8_held2[p]) begin
                s8_held_word[p] = held2[p];
            end else begin
                s8_held_word[p] = held3[p];
            end
            if (s8_held1[p] || s8_held2[p] || s8_held3[p]) begin
                s8_word[p] = s8_held_word[p];
            end else if (s8_set) begin
                s8_word[p] = rd_b[p];
            end else begin
                s8_word[p] = rd_a[p];
            end
        end
    end

    // Corner order
    always_comb begin
        s8_pos_00 = {s8_row_odd, s8_col_odd};
        s8_pos_01 = {s8_row_odd, !s8_col_odd};
        s8_pos_10 = {!s8_row_odd, s8_col_odd};
        s8_pos_11 = {!s8_row_odd, !s8_col_odd};
    end

    always_ff @(posedge gclk_s9) begin
        s9_w00 <= s8_word[s8_pos_00];
        s9_w01 <= s8_word[s8_pos_01];
        s9_w10 <= s8_word[s8_pos_10];
        s9_w11 <= s8_word[s8_pos_11];
    end

    // Macro clocks
    // The test pin is tied 0 so that a scan shift never clocks a table.
    tmc_cgate u_gate_ram_a00 (
        .clk     (clk),
        .en      (ram_en_a[0]),
        .test_en (1'b0),
        .gclk    (ram_gclk_a[0])
    );

    tmc_cgate u_gate_ram_a01 (
        .clk     (clk),
        .en      (ram_en_a[1]),
        .test_en (1'b0),
        .gclk    (ram_gclk_a[1])
    );

    tmc_cgate u_gate_ram_a10 (
        .clk     (clk),
        .en      (ram_en_a[2]),
        .test_en (1'b0),
        .gclk    (ram_gclk_a[2])
    );

    tmc_cgate u_gate_ram_a11 (
        .clk     (clk),
        .en      (ram_en_a[3]),
        .test_en (1'b0),
        .gclk    (ram_gclk_a[3])
    );

    tmc_cgate u_gate_ram_b00 (
        .clk     (clk),
        .en      (ram_en_b[0]),
        .test_en (1'b0),
        .gclk    (ram_gclk_b[0])
    );

    tmc_cgate u_gate_ram_b01 (
        .clk     (clk),
        .en      (ram_en_b[1]),
        .test_en (1'b0),
        .gclk    (ram_gclk_b[1])
    );

    tmc_cgate u_gate_ram_b10 (
        .clk     (clk),
        .en      (ram_en_b[2]),
        .test_en (1'b0),
        .gclk    (ram_gclk_b[2])
    );

    tmc_cgate u_gate_ram_b11 (
        .clk     (clk),
        .en      (ram_en_b[3]),
        .test_en (1'b0),
        .gclk    (ram_gclk_b[3])
    );

    // Table macros
    fakeram7_256x32 u_ram_a00 (
        .rd_out  (rd_a[0]),
        .addr_in (ram_addr[0]),
        .we_in   (ram_we_a[0]),
        .wd_in   (ram_wd),
        .clk     (ram_gclk_a[0]),
        .ce_in   (ram_ce)
    );

    fakeram7_256x32 u_ram_a01 (
        .rd_out  (rd_a[1]),
        .addr_in (ram_addr[1]),
        .we_in   (ram_we_a[1]),
        .wd_in   (ram_wd),
        .clk     (ram_gclk_a[1]),
        .ce_in   (ram_ce)
    );

    fakeram7_256x32 u_ram_a10 (
        .rd_out  (rd_a[2]),
        .addr_in (ram_addr[2]),
        .we_in   (ram_we_a[2]),
        .wd_in   (ram_wd),
        .clk     (ram_gclk_a[2]),
        .ce_in   (ram_ce)
    );

    fakeram7_256x32 u_ram_a11 (
        .rd_out  (rd_a[3]),
        .addr_in (ram_addr[3]),
        .we_in   (ram_we_a[3]),
        .wd_in   (ram_wd),
        .clk     (ram_gclk_a[3]),
        .ce_in   (ram_ce)
    );

    fakeram7_256x32 u_ram_b00 (
        .rd_out  (rd_b[0]),
        .addr_in (ram_addr[0]),
        .we_in   (ram_we_b[0]),
        .wd_in   (ram_wd),
        .clk     (ram_gclk_b[0]),
        .ce_in   (ram_ce)
    );

    fakeram7_256x32 u_ram_b01 (
        .rd_out  (rd_b[1]),
        .addr_in (ram_addr[1]),
        .we_in   (ram_we_b[1]),
        .wd_in   (ram_wd),
        .clk     (ram_gclk_b[1]),
        .ce_in   (ram_ce)
    );

    fakeram7_256x32 u_ram_b10 (
        .rd_out  (rd_b[2]),
        .addr_in (ram_addr[2]),
        .we_in   (ram_we_b[2]),
        .wd_in   (ram_wd),
        .clk     (ram_gclk_b[2]),
        .ce_in   (ram_ce)
    );

    fakeram7_256x32 u_ram_b11 (
        .rd_out  (rd_b[3]),
        .addr_in (ram_addr[3]),
        .we_in   (ram_we_b[3]),
        .wd_in   (ram_wd),
        .clk     (ram_gclk_b[3]),
        .ce_in   (ram_ce)
    );

endmodule
