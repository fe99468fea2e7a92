// The window read turns candidates into 24-sample row segments for the
// filters. A candidate is first planned (its first row's word address and bank, its
// row count and its alignment), then read one row every PARTS cycles with the
// bank addresses registered at the banks. Two cycles later the six banks of
// the buffer are rotated into group order and the 30 samples are aligned into
// the segment register of the candidate's filter set.

module window_read #(
    parameter int FILTER_COLUMNS = 8
) (
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,

    // candidates
    input  logic                                 cand_valid,
    input  logic [7:0]                           cand_x,
    input  logic [7:0]                           cand_y,
    input  logic [5:0]                           cand_seq,
    input  logic                                 cand_half,
    input  logic                                 cand_parity,
    input  logic                                 cand_window_buffer,
    input  logic                                 cand_source_buffer,
    input  logic                                 rate_space,
    output logic                                 cand_take,

    // the block's last read issues this cycle
    output logic                                 reads_done,
    output logic                                 reads_done_buffer,

    // window banks, 0 to 5 ping and 6 to 11 pong, one address per pair
    output logic [11:0]                          bank_rd_en,
    output logic [35:0]                          bank_rd_addr,
    input  logic [719:0]                         bank_rd_data,

    // segment bundle
    output logic                                 seg_valid,
    output logic [239:0]                         seg_luma8,
    output logic [239:0]                         seg_half6,
    output logic                                 seg_set,
    output logic [$clog2(16/FILTER_COLUMNS)-1:0] seg_part,
    output logic [4:0]                           seg_row,
    output logic                                 seg_last,
    output logic [1:0]                           seg_phase_x,
    output logic [1:0]                           seg_phase_y,
    output logic [7:0]                           seg_tag
);

    localparam int PARTS = 16 / FILTER_COLUMNS;
    localparam int PART_BITS = $clog2(PARTS);
    localparam logic [PART_BITS-1:0] LAST_PART = PART_BITS'(PARTS - 1);

    logic                 gated_clk;

    // plan
    logic [5:0]           row_base;
    logic [2:0]           row_phase;
    logic [6:0]           column_bias;
    logic [3:0]           group_bias;
    logic [2:0]           first_align;
    logic [2:0]           above_address;
    logic [2:0]           above_bank;
    logic [4:0]           word_bias;
    logic [5:0]           address_adjust;
    logic                 load_plan;

    logic                 plan_valid;
    logic [5:0]           plan_address;
    logic [2:0]           plan_bank;
    logic [2:0]           plan_align;
    logic [4:0]           plan_rows_last;
    logic [1:0]           plan_phase_x;
    logic [1:0]           plan_phase_y;
    logic                 plan_set;
    logic [7:0]           plan_tag;
    logic                 plan_buffer;

    // row iterator, aligned with the bank address registers
    logic                 row_valid;
    logic [5:0]           row_word_address;
    logic [2:0]           row_word_bank;
    logic [2:0]           row_align;
    logic [4:0]           row_index;
    logic [4:0]           row_last_index;
    logic [PART_BITS-1:0] row_part;
    logic [1:0]           row_phase_x;
    logic [1:0]           row_phase_y;
    logic                 row_set;
    logic [7:0]           row_tag;
    logic                 row_buffer;
    logic                 row_end;
    logic [4:0]           next_last_index;

    logic                 next_valid;
    logic [5:0]           next_address;
    logic [2:0]           next_bank;
    logic [2:0]           next_align;
    logic [4:0]           next_index;
    logic [PART_BITS-1:0] next_part;
    logic                 next_buffer;
    logic                 next_read;
    logic                 next_block_end;

    // read cycle
    logic                 read_valid;
    logic [PART_BITS-1:0] read_part;
    logic [4:0]           read_row;
    logic                 read_last;
    logic [1:0]           read_phase_x;
    logic [1:0]           read_phase_y;
    logic                 read_set;
    logic [7:0]           read_tag;
    logic [4:0][11:0]     read_select;
    logic [5:0]           read_align;

    logic [299:0]         rotated;
    logic [239:0]         aligned;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (cand_valid | plan_valid | row_valid | read_valid | seg_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Plan: the first word L0 = 8 * (yi - above) + group is split into
    // address L0 div 6 and bank L0 mod 6 without a wide divider. Row yi starts
    // at word 6 * (yi + yi / 3) + 2 * (yi mod 3), and the rows above the
    // candidate (0, 2 or 3) take 8 * above = 6 * above_address + above_bank
    // words. The group and the remainder carry an offset of 6 so that
    // neither goes negative.
    always_comb begin
        row_base = cand_y[7:2] + cand_y[7:2] / 6'd3;
        row_phase = {2'(cand_y[7:2] % 6'd3), 1'b0};
        column_bias = {1'b0, cand_x[7:2]} + 7'd3;
        group_bias = 4'(column_bias / 7'd6);
        first_align = 3'(column_bias % 7'd6);
        if (cand_y[1:0] == 2'd0) begin
            above_address = 3'd0;
            above_bank = 3'd0;
        end else if (cand_half) begin
            above_address = 3'd2;
            above_bank = 3'd4;
        end else begin
            above_address = 3'd4;
            above_bank = 3'd0;
        end
        word_bias = {2'b00, row_phase} + {1'b0, group_bias} + 5'd5 - {2'b00, above_bank};
        address_adjust = 6'(word_bias / 5'd6) - 6'd1 - {3'b000, above_address};
    end

    assign load_plan = plan_valid & (~row_valid | row_end);
    assign cand_take = cand_valid & rate_space & (~plan_valid | load_plan);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            plan_valid <= 1'b0;
        end else if (cand_take) begin
            plan_valid <= 1'b1;
        end else if (load_plan) begin
            plan_valid <= 1'b0;
        end
    end

    // A segment that starts left of the window wraps to the last address,
    // and its samples are unused
    always_ff @(posedge gated_clk) begin
        if (cand_take) begin
            plan_address <= row_base + address_adjust;
            plan_bank <= 3'(word_bias % 5'd6);
            plan_align <= first_align;
            plan_rows_last <= (cand_y[1:0] == 2'd0) ? 5'd15 : (cand_half ? 5'd20 : 5'd22);
            plan_phase_x <= cand_x[1:0];
            plan_phase_y <= cand_y[1:0];
            plan_set <= cand_half;
            plan_tag <= {cand_source_buffer, cand_parity, cand_seq};
            plan_buffer <= cand_window_buffer;
        end
    end

    // row iterator

    always_comb begin
        next_valid = 1'b0;
        next_address = row_word_address;
        next_bank = row_word_bank;
        next_align = row_align;
        next_index = row_index;
        next_part = row_part;
        next_buffer = row_buffer;
        if (load_plan) begin
            next_valid = 1'b1;
            next_address = plan_address;
            next_bank = plan_bank;
            next_align = plan_align;
            next_index = 5'd0;
            next_part = '0;
            next_buffer = plan_buffer;
        end else if (row_valid & ~row_end) begin
            next_valid = 1'b1;
            if (row_part != LAST_PART) begin
                next_part = row_part + 1'b1;
            end else begin
                next_part = '0;
                next_index = row_index + 5'd1;
                if (row_word_bank >= 3'd4) begin
                    next_address = row_word_address + 6'd2;
                    next_bank = row_word_bank - 3'd4;
                end else begin
                    next_address = row_word_address + 6'd1;
                    next_bank = row_word_bank + 3'd2;
                end
            end
        end
    end

    assign next_read = next_valid & (next_part == '0);
    assign next_last_index = load_plan ? plan_rows_last : row_last_index;
    assign next_block_end = ~load_plan & (row_tag[5:0] == 6'd35) & (next_index == row_last_index);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            row_valid <= 1'b0;
            row_end <= 1'b0;
            reads_done <= 1'b0;
        end else begin
            row_valid <= next_valid;
            row_end <= next_valid & (next_part == LAST_PART) & (next_index == next_last_index);
            reads_done <= next_read & next_block_end;
        end
    end

    always_ff @(posedge gated_clk) begin
        row_word_address <= next_address;
        row_word_bank <= next_bank;
        row_align <= next_align;
        row_index <= next_index;
        row_part <= next_part;
        row_buffer <= next_buffer;
        if (load_plan) begin
            row_last_index <= plan_rows_last;
            row_phase_x <= plan_phase_x;
            row_phase_y <= plan_phase_y;
            row_set <= plan_set;
            row_tag <= plan_tag;
        end
    end

    assign reads_done_buffer = row_buffer;

    // The groups of a row sit in banks next_bank onwards, so a bank below
    // next_bank holds the row's next address
    for (genvar bank = 0; bank < 6; bank++) begin : g_address
        logic [2:0] group;
        logic       used;

        assign group = (3'(bank) >= next_bank) ? 3'(bank) - next_bank : 3'(bank) + 3'd6 - next_bank;
        assign used = (group < 3'd4) | ((group == 3'd4) & (next_align != 3'd0));

        always_ff @(posedge clk) begin
            if (rst) begin
                bank_rd_en[bank] <= 1'b0;
                bank_rd_en[bank + 6] <= 1'b0;
            end else begin
                bank_rd_en[bank] <= next_read & used & ~next_buffer;
                bank_rd_en[bank + 6] <= next_read & used & next_buffer;
            end
        end

        always_ff @(posedge gated_clk) begin
            if (next_read) begin
                bank_rd_addr[6*bank +: 6] <= next_address + 6'(3'(bank) < next_bank);
            end
        end
    end

    // bank and sample selects for the returning data
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= row_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        read_part <= row_part;
        read_row <= row_index;
        read_last <= row_end;
        read_phase_x <= row_phase_x;
        read_phase_y <= row_phase_y;
        read_set <= row_set;
        read_tag <= row_tag;
        for (int align = 0; align < 6; align++) begin
            read_align[align] <= row_align == 3'(align);
        end
        for (int slot = 0; slot < 5; slot++) begin
            for (int bank = 0; bank < 12; bank++) begin
                read_select[slot][bank] <= (bank / 6 == int'(row_buffer)) & ((bank % 6) == (int'(row_word_bank) + slot) % 6);
            end
        end
    end

    // bank rotation and sample alignment
    always_comb begin
        rotated = '0;
        for (int slot = 0; slot < 5; slot++) begin
            for (int bank = 0; bank < 12; bank++) begin
                rotated[60*slot +: 60] = rotated[60*slot +: 60] | ({60{read_select[slot][bank]}} & bank_rd_data[60*bank +: 60]);
            end
        end
        aligned = '0;
        for (int align = 0; align < 6; align++) begin
            aligned = aligned | ({240{read_align[align]}} & rotated[10*align +: 240]);
        end
    end

    // segment register
    // Each later part shifts the segment down by its columns, so the filters
    // always take their window from sample 0 and need no part select behind
    // the register.
    localparam int PART_SHIFT = FILTER_COLUMNS * 10;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            seg_valid <= 1'b0;
        end else begin
            seg_valid <= read_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        seg_part <= read_part;
        seg_row <= read_row;
        seg_last <= read_last;
        seg_phase_x <= read_phase_x;
        seg_phase_y <= read_phase_y;
        seg_set <= read_set;
        seg_tag <= read_tag;
        if (read_valid & ~read_set) begin
            seg_luma8 <= (read_part == '0) ? aligned : seg_luma8 >> PART_SHIFT;
        end
        if (read_valid & read_set) begin
            seg_half6 <= (read_part == '0) ? aligned : seg_half6 >> PART_SHIFT;
        end
    end

endmodule
