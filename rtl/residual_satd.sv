// Residual and 8x8 Hadamard SATD per quadrant
//
// Each prediction slice is subtracted from its source row and transformed
// along the row, then added with the sign of its row into 64 column
// accumulators per slice position, so after a band's eighth row the
// accumulators hold the quadrant's 2-D transform. The accumulator banks
// rotate every cycle, which brings each slice position's bank back to the
// adders exactly when the next row reaches that position, and a band's
// first row restarts them. A pipelined absolute-sum tree then turns each
// finished quadrant into its SATD.

module residual_satd #(
    parameter int FILTER_COLUMNS = 8
) (
    input  logic                                        clk,
    input  logic                                        rst,
    input  logic                                        scan_en,

    // segment control from window_read
    input  logic                                        seg_valid,
    input  logic                                        seg_set,
    input  logic [$clog2(16/FILTER_COLUMNS)-1:0]        seg_part,
    input  logic [4:0]                                  seg_row,
    input  logic                                        seg_last,
    input  logic [1:0]                                  seg_phase_y,
    input  logic [7:0]                                  seg_tag,

    // predictions from both filter sets
    input  logic [FILTER_COLUMNS*10-1:0]                luma_pred,
    input  logic [FILTER_COLUMNS*10-1:0]                half_pred,

    // source row read
    output logic                                        src_rd_valid,
    output logic                                        src_rd_buffer,
    output logic [3:0]                                  src_rd_row,
    input  logic [159:0]                                src_rd_data,

    // quadrant SATDs
    output logic                                        satd_valid,
    output logic [16:0]                                 satd_quad0,
    output logic [16:0]                                 satd_quad1,
    output logic [16:0]                                 satd_quad2,
    output logic [16:0]                                 satd_quad3,
    output logic [7:0]                                  satd_tag
);

    localparam int PARTS = 16 / FILTER_COLUMNS;
    localparam int PART_BITS = $clog2(PARTS);
    localparam int QUAD_PARTS = 8 / FILTER_COLUMNS;
    localparam int SPAN = $clog2(FILTER_COLUMNS);
    localparam int ROW_WIDTH = 11 + SPAN;

    // output row of this segment row
    logic [4:0] skipped_rows;
    logic       emit;
    logic [3:0] out_row;

    always_comb begin
        if (seg_phase_y == 2'd0) begin
            skipped_rows = 5'd0;
        end else if (seg_set) begin
            skipped_rows = 5'd5;
        end else begin
            skipped_rows = 5'd7;
        end
    end

    assign emit = seg_valid && (seg_row >= skipped_rows);
    assign out_row = 4'(seg_row - skipped_rows);

    // stage valids
    logic valid_c2;
    logic valid_c3;
    logic valid_c4;
    logic valid_c5;
    logic valid_c6;
    logic valid_c7;
    logic done_c8;
    logic done_c9;
    logic done_c10;
    logic done_c11;
    logic band_end_c7;
    logic last_quad_c10;

    always_ff @(posedge clk) begin
        if (rst) begin
            src_rd_valid <= 1'b0;
            valid_c2 <= 1'b0;
            valid_c3 <= 1'b0;
            valid_c4 <= 1'b0;
            valid_c5 <= 1'b0;
            valid_c6 <= 1'b0;
            valid_c7 <= 1'b0;
            done_c8 <= 1'b0;
            done_c9 <= 1'b0;
            done_c10 <= 1'b0;
            done_c11 <= 1'b0;
            satd_valid <= 1'b0;
        end else begin
            src_rd_valid <= emit;
            valid_c2 <= src_rd_valid;
            valid_c3 <= valid_c2;
            valid_c4 <= valid_c3;
            valid_c5 <= valid_c4;
            valid_c6 <= valid_c5;
            valid_c7 <= valid_c6;
            done_c8 <= valid_c7 && band_end_c7;
            done_c9 <= done_c8;
            done_c10 <= done_c9;
            done_c11 <= done_c10;
            satd_valid <= done_c10 && last_quad_c10;
        end
    end

    // unit clock gate
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = emit || src_rd_valid || valid_c2 || valid_c3 || valid_c4 || valid_c5 || valid_c6
                      || valid_c7 || done_c8 || done_c9 || done_c10 || done_c11 || rst;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // control pipeline
    logic                 set_c1;
    logic                 set_c2;
    logic                 set_c3;
    logic                 set_c4;
    logic                 set_c5;
    logic [PART_BITS-1:0] part_c1;
    logic [PART_BITS-1:0] part_c2;
    logic [PART_BITS-1:0] part_c3;
    logic [PART_BITS-1:0] part_c4;
    logic [PART_BITS-1:0] part_c5;
    logic [PART_BITS-1:0] part_c6;
    logic [PART_BITS-1:0] part_c7;
    logic [3:0]           row_c2;
    logic [3:0]           row_c3;
    logic [3:0]           row_c4;
    logic [3:0]           row_c5;
    logic [3:0]           row_c6;
    logic [3:0]           row_c7;
    logic [1:0]           quad_c8;
    logic [1:0]           quad_c9;
    logic [1:0]           quad_c10;
    logic [1:0]           quad_c11;

    always_ff @(posedge gated_clk) begin
        src_rd_row <= out_row;
        src_rd_buffer <= seg_tag[7];
        set_c1 <= seg_set;
        set_c2 <= set_c1;
        set_c3 <= set_c2;
        set_c4 <= set_c3;
        set_c5 <= set_c4;
        part_c1 <= seg_part;
        part_c2 <= part_c1;
        part_c3 <= part_c2;
        part_c4 <= part_c3;
        part_c5 <= part_c4;
        part_c6 <= part_c5;
        part_c7 <= part_c6;
        row_c2 <= src_rd_row;
        row_c3 <= row_c2;
        row_c4 <= row_c3;
        row_c5 <= row_c4;
        row_c6 <= row_c5;
        row_c7 <= row_c6;
        quad_c8 <= {row_c7[3], part_c7[PART_BITS-1]};
        quad_c9 <= quad_c8;
        quad_c10 <= quad_c9;
        quad_c11 <= quad_c10;
    end

    // A quadrant is complete after its last slice of the band's eighth row.
    logic [PART_BITS-1:0] quad_last_part;

    assign quad_last_part = PART_BITS'(QUAD_PARTS - 1);
    assign band_end_c7 = (row_c7[2:0] == 3'd7) && ((part_c7 & quad_last_part) == quad_last_part);
    assign last_quad_c10 = (quad_c10 == 2'd3);

    // Candidates are at least 32 cycles apart, so one tag register is
    // enough for the 11 cycles from the last segment to the SATD.
    always_ff @(posedge gated_clk) begin
        if (seg_valid && seg_last) begin
            satd_tag <= seg_tag;
        end
    end

    // The source slice is registered while the filters' entry register
    // delays the prediction by one cycle.
    logic [FILTER_COLUMNS*10-1:0] source_c5;

    always_ff @(posedge gated_clk) begin
        source_c5 <= src_rd_data[part_c4*FILTER_COLUMNS*10 +: FILTER_COLUMNS*10];
    end

    // residual and first transform level
    logic [FILTER_COLUMNS*10-1:0] pred_c5;
    logic signed [10:0]           residual [FILTER_COLUMNS];
    logic signed [11:0]           first_level [FILTER_COLUMNS];
    logic [FILTER_COLUMNS-1:0][11:0] first_level_c6;

    assign pred_c5 = set_c5 ? half_pred : luma_pred;

    for (genvar column = 0; column < FILTER_COLUMNS; column++) begin : g_residual
        assign residual[column] = {1'b0, source_c5[column*10 +: 10]} - {1'b0, pred_c5[column*10 +: 10]};
    end

    for (genvar column = 0; column < FILTER_COLUMNS; column += 2) begin : g_first_level
        assign first_level[column] = 12'(residual[column]) + 12'(residual[column+1]);
        assign first_level[column+1] = 12'(residual[column]) - 12'(residual[column+1]);
    end

    always_ff @(posedge gated_clk) begin
        for (int column = 0; column < FILTER_COLUMNS; column++) begin
            first_level_c6[column] <= first_level[column];
        end
    end

    // remaining transform levels, natural (Sylvester) order
    for (genvar level = 1; level < SPAN; level++) begin : g_level
        localparam int STEP = 1 << level;
        localparam int WIDTH = 12 + level;

        logic signed [WIDTH-1:0] value [FILTER_COLUMNS];

        for (genvar column = 0; column < FILTER_COLUMNS; column++) begin : g_column
            logic signed [WIDTH-2:0] low;
            logic signed [WIDTH-2:0] high;

            if (level == 1) begin : g_from_first
                assign low = first_level_c6[column & ~STEP];
                assign high = first_level_c6[column | STEP];
            end else begin : g_from_level
                assign low = g_level[level-1].value[column & ~STEP];
                assign high = g_level[level-1].value[column | STEP];
            end

            if ((column & STEP) == 0) begin : g_sum
                assign value[column] = WIDTH'(low) + WIDTH'(high);
            end else begin : g_difference
                assign value[column] = WIDTH'(low) - WIDTH'(high);
            end
        end
    end

    logic [FILTER_COLUMNS-1:0][ROW_WIDTH-1:0] row_transform_c7;

    always_ff @(posedge gated_clk) begin
        for (int column = 0; column < FILTER_COLUMNS; column++) begin
            row_transform_c7[column] <= g_level[SPAN-1].value[column];
        end
    end

    // column accumulation
    // bank 0 takes the newest slice, bank PARTS-1 returns to the adders
    logic [PARTS-1:0][63:0][16:0] bank;
    logic               first_row_c6;
    logic [2:0]         slice_offset_c6;
    logic [63:0]        negate_c7;

    assign first_row_c6 = (row_c6[2:0] == 3'd0);
    assign slice_offset_c6 = 3'((part_c6 * FILTER_COLUMNS) % 8);

    // The signs are registered a stage early, so the shared row and part
    // registers do not fan out into every accumulator in the adder's cycle.
    always_ff @(posedge gated_clk) begin
        for (int m = 0; m < 8; m++) begin
            for (int k = 0; k < 8; k++) begin
                // H8[m][i] * H8[slice offset][k], both +1 or -1
                negate_c7[m*8+k] <= ^(row_c6[2:0] & 3'(m)) ^ ^(slice_offset_c6 & 3'(k));
            end
        end
    end

    // A negated term enters as its ones' complement, one short of its
    // two's complement, so the adder has two operands. The band's missing
    // ones are known from the signs alone and preset at its first row.
    for (genvar m = 0; m < 8; m++) begin : g_acc_row
        for (genvar k = 0; k < 8; k++) begin : g_acc_column
            logic               negate;
            logic signed [16:0] term;

            assign negate = negate_c7[m*8+k];
            assign term = 17'($signed(row_transform_c7[k % FILTER_COLUMNS])) ^ {17{negate}};

            always_ff @(posedge gated_clk) begin
                bank[0][m*8+k] <= bank[PARTS-1][m*8+k] + term;
            end
        end
    end

    // A band's first row starts from its count of negated terms. The preset
    // is applied on the way back to the adders, one cycle ahead, to keep it
    // out of the adder's cycle.
    for (genvar b = 1; b < PARTS; b++) begin : g_rotate
        always_ff @(posedge gated_clk) begin
            for (int index = 0; index < 64; index++) begin
                if ((b == PARTS - 1) && first_row_c6) begin
                    bank[b][index] <= 17'(negated_rows(index / 8, index % 8, slice_offset_c6));
                end else begin
                    bank[b][index] <= bank[b-1][index];
                end
            end
        end
    end

    // finished quadrant
    logic signed [16:0] coefficient [64];

    always_comb begin
        for (int index = 0; index < 64; index++) begin
            coefficient[index] = '0;
            for (int b = 0; b < QUAD_PARTS; b++) begin
                coefficient[index] = coefficient[index] + bank[b][index];
            end
        end
    end

    // Absolute values are taken as ones' complement, and the signs are added
    // back as ones in the free low bits of the sums of four (see add_four).
    // A sum of four has room for three, so the fourth sign of each group
    // goes on to the next level. No partial sum can exceed 523776, the bound
    // of sum |C| for 10-bit residuals, so 19 bits hold every level.
    logic [15:0][17:0] group_sum_c9;
    logic [15:0] group_left_c9;
    logic [3:0][18:0] group_sum_c10;
    logic [3:0]  group_left_c10;
    logic [16:0] quad_satd_c11;

    always_ff @(posedge gated_clk) begin
        for (int group = 0; group < 16; group++) begin
            group_sum_c9[group] <= 18'(add_four(19'(magnitude(coefficient[4*group])),
                                                19'(magnitude(coefficient[4*group+1])),
                                                19'(magnitude(coefficient[4*group+2])),
                                                19'(magnitude(coefficient[4*group+3])),
                                                {coefficient[4*group+2][16], coefficient[4*group+1][16],
                                                 coefficient[4*group][16]}));
            group_left_c9[group] <= coefficient[4*group+3][16];
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int group = 0; group < 4; group++) begin
            group_sum_c10[group] <= add_four(19'(group_sum_c9[4*group]), 19'(group_sum_c9[4*group+1]),
                                             19'(group_sum_c9[4*group+2]), 19'(group_sum_c9[4*group+3]),
                                             group_left_c9[4*group +: 3]);
            group_left_c10[group] <= group_left_c9[4*group+3];
        end
    end

    // The rounding constant 2 enters as a fifth operand, whose carry-save
    // level is only half adders.
    always_ff @(posedge gated_clk) begin
        quad_satd_c11 <= 17'(add_five(group_sum_c10[0], group_sum_c10[1], group_sum_c10[2], group_sum_c10[3], 19'd2,
                                      group_left_c10) >> 2);
    end

    // quadrant results
    always_ff @(posedge gated_clk) begin
        if (done_c11 && quad_c11 == 2'd0) begin
            satd_quad0 <= quad_satd_c11;
        end
        if (done_c11 && quad_c11 == 2'd1) begin
            satd_quad1 <= quad_satd_c11;
        end
        if (done_c11 && quad_c11 == 2'd2) begin
            satd_quad2 <= quad_satd_c11;
        end
    end

    assign satd_quad3 = quad_satd_c11;

    // ones in a band of eight rows, with the signs of the accumulator's
    // terms taken from H8[m][i] * H8[slice offset][k]
    function automatic int negated_rows(input int m, input int k, input logic [2:0] slice_offset);
        int   count;
        logic negate;
        count = 0;
        for (int i = 0; i < 8; i++) begin
            negate = ^(3'(i) & 3'(m)) ^ ^(slice_offset & 3'(k));
            count += int'(negate);
        end
        return count;
    endfunction

    // a + b + c + d + ones[0] + ones[1] + ones[2], as two carry-save levels
    // and one carry-propagate add. The ones go into the carry vectors' empty
    // low bits and into the carry of the final add.
    function automatic logic [18:0] add_four(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c,
                                             input logic [18:0] d, input logic [2:0] ones);
        logic [18:0] first_sum;
        logic [18:0] first_carry;
        logic [18:0] second_sum;
        logic [18:0] second_carry;
        logic [19:0] total;
        first_sum = a ^ b ^ c;
        first_carry = {18'((a & b) | (a & c) | (b & c)), ones[0]};
        second_sum = first_sum ^ first_carry ^ d;
        second_carry = {18'((first_sum & first_carry) | (first_sum & d) | (first_carry & d)), ones[1]};
        total = {second_sum, 1'b1} + {second_carry, ones[2]};
        return total[19:1];
    endfunction

    // the same with a fifth operand in a third level and a fourth one
    function automatic logic [18:0] add_five(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c,
                                             input logic [18:0] d, input logic [18:0] e, input logic [3:0] ones);
        logic [18:0] first_sum;
        logic [18:0] first_carry;
        logic [18:0] second_sum;
        logic [18:0] second_carry;
        logic [18:0] third_sum;
        logic [18:0] third_carry;
        logic [19:0] total;
        first_sum = a ^ b ^ c;
        first_carry = {18'((a & b) | (a & c) | (b & c)), ones[0]};
        second_sum = first_sum ^ first_carry ^ d;
        second_carry = {18'((first_sum & first_carry) | (first_sum & d) | (first_carry & d)), ones[1]};
        third_sum = second_sum ^ second_carry ^ e;
        third_carry = {18'((second_sum & second_carry) | (second_sum & e) | (second_carry & e)), ones[2]};
        total = {third_sum, 1'b1} + {third_carry, ones[3]};
        return total[19:1];
    endfunction

    function automatic logic [15:0] magnitude(input logic signed [16:0] value);
        return 16'(value ^ {17{value[16]}});
    endfunction

endmodule
