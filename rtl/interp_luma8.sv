// 8-tap luma interpolation set
//
// Each segment cycle filters FILTER_COLUMNS columns of one window row
// horizontally, hands the result to filter_history and, in the same cycle
// that the row is available, filters it vertically with the seven rows kept
// there. The segment and its decoded phase are registered on entry. Each
// direction then takes two stages: the first carry-save levels of the shifted
// terms, then the last two levels and one carry-propagate add. Phase 3 uses
// the phase 1 taps on mirrored samples and a zero phase is a single tap of
// 64, so every candidate takes the same five stages, as in the 6-tap set.

module interp_luma8 #(
    parameter int FILTER_COLUMNS = 8
) (
    input  logic                                        clk,
    input  logic                                        rst,
    input  logic                                        scan_en,

    // segment from window_read
    input  logic                                        seg_valid,
    input  logic [239:0]                                seg_luma8,
    input  logic                                        seg_set,
    input  logic [1:0]                                  seg_phase_x,
    input  logic [1:0]                                  seg_phase_y,

    // horizontal result to filter_history, previous rows back
    output logic                                        h_valid,
    output logic [FILTER_COLUMNS*16-1:0]                h_data,
    input  logic [7*FILTER_COLUMNS*16-1:0]              history,

    // prediction to residual_satd
    output logic [FILTER_COLUMNS*10-1:0]                pred
);

    localparam int WINDOW = FILTER_COLUMNS + 7;
    localparam int H_TERMS = 16;
    localparam int V_TERMS = 17;
    localparam int H_LEVELS = levels(H_TERMS + 1);
    localparam int V_LEVELS = levels(V_TERMS + 1);

    // Both trees are cut by a register after this many carry-save levels,
    // leaving two levels for the cycle of the carry-propagate add.
    localparam int H_SPLIT = H_LEVELS - 2;
    localparam int V_SPLIT = V_LEVELS - 2;
    localparam int H_CUT = operands(H_TERMS + 1, H_SPLIT);
    localparam int V_CUT = operands(V_TERMS + 1, V_SPLIT);

    // terms entered with a minus sign, the same in both directions
    localparam logic [V_TERMS-1:0] SUBTRACTED = 17'b0_1011_1000_1001_1101;

    // Coefficients from ITU-T H.266, section 8.5.6.3.2, the luma
    // interpolation filter coefficient table. Taps at -3 to +4.
    //   phase 1: -1, 4, -10, 58, 17, -5, 1, 0
    //   phase 2: -1, 4, -11, 40, 40, -11, 4, -1
    //   phase 3:  0, 1, -5, 17, 58, -10, 4, -1

    // stage valids
    logic segment_taken;
    logic entry_valid;
    logic h_sum_valid;
    logic v_sum_valid;

    assign segment_taken = seg_valid && !seg_set;

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= 1'b0;
            h_sum_valid <= 1'b0;
            h_valid <= 1'b0;
            v_sum_valid <= 1'b0;
        end else begin
            entry_valid <= segment_taken;
            h_sum_valid <= entry_valid;
            h_valid <= h_sum_valid;
            v_sum_valid <= h_valid;
        end
    end

    // unit clock gate
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = segment_taken || entry_valid || h_sum_valid || h_valid || v_sum_valid || rst;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // entry register, columns of this part, which window_read has shifted to
    // sample 0
    logic [WINDOW*10-1:0] window;
    logic [1:0]           phase_y_h0;
    logic [1:0]           phase_y_h1;

    always_ff @(posedge gated_clk) begin
        window <= seg_luma8[WINDOW*10-1:0];
        phase_y_h0 <= seg_phase_y;
        phase_y_h1 <= phase_y_h0;
    end

    for (genvar column = 0; column < FILTER_COLUMNS; column++) begin : g_column

        // Every column keeps its own copy of the decoded phases, so no phase
        // register drives the term selects of all columns. The keep
        // attribute stops synthesis from merging the copies again.
        logic h_mirror;
        logic h_quarter;
        logic h_half;
        logic h_filter;
        logic v_mirror;
        logic v_quarter;
        logic v_half;
        logic v_filter;

        (* keep *)
        always_ff @(posedge gated_clk) begin
            h_mirror <= (seg_phase_x == 2'd3);
            h_quarter <= seg_phase_x[0];
            h_half <= (seg_phase_x == 2'd2);
            h_filter <= (seg_phase_x != 2'd0);
            v_mirror <= (phase_y_h1 == 2'd3);
            v_quarter <= phase_y_h1[0];
            v_half <= (phase_y_h1 == 2'd2);
            v_filter <= (phase_y_h1 != 2'd0);
        end

        // horizontal taps, mirrored for phase 3
        logic signed [17:0] h_tap [8];

        for (genvar t = 0; t < 8; t++) begin : g_h_tap
            assign h_tap[t] = h_mirror ? {8'd0, window[(column+7-t)*10 +: 10]}
                                       : {8'd0, window[(column+t)*10 +: 10]};
        end

        // Each coefficient is split into shifted terms that the phase
        // switches on or off, so the three filters share one adder tree.
        // Subtracted terms enter inverted, and the constant operand adds
        // back one for each of them.
        logic [17:0]        h_raw [H_TERMS];
        logic [17:0]        h_operand [H_TERMS+1];
        logic [17:0]        h_cut_q [H_CUT];

        assign h_raw[0] = pick(h_filter, h_tap[0]);
        assign h_raw[1] = pick(h_filter, h_tap[1] << 2);
        assign h_raw[2] = pick(h_filter, h_tap[2] << 3);
        assign h_raw[3] = pick(h_filter, h_tap[2] << 1);
        assign h_raw[4] = pick(h_half, h_tap[2]);
        assign h_raw[5] = h_half ? (h_tap[3] << 5) : (h_tap[3] << 6);
        assign h_raw[6] = pick(h_half, h_tap[3] << 3);
        assign h_raw[7] = pick(h_quarter, h_tap[3] << 3);
        assign h_raw[8] = pick(h_quarter, h_tap[3] << 1);
        assign h_raw[9] = h_half ? (h_tap[4] << 5) : pick(h_quarter, h_tap[4] << 4);
        assign h_raw[10] = h_half ? (h_tap[4] << 3) : pick(h_quarter, h_tap[4]);
        assign h_raw[11] = h_half ? (h_tap[5] << 3) : pick(h_quarter, h_tap[5] << 2);
        assign h_raw[12] = pick(h_half, h_tap[5] << 1);
        assign h_raw[13] = pick(h_filter, h_tap[5]);
        assign h_raw[14] = h_half ? (h_tap[6] << 2) : pick(h_quarter, h_tap[6]);
        assign h_raw[15] = pick(h_half, h_tap[7]);

        for (genvar term = 0; term < H_TERMS; term++) begin : g_h_operand
            assign h_operand[term] = h_raw[term] ^ {18{SUBTRACTED[term]}};
        end

        assign h_operand[H_TERMS] = 18'(ones(SUBTRACTED[H_TERMS-1:0]));

        // carry-save tree, registered after level H_SPLIT
        for (genvar level = 0; level <= H_LEVELS; level++) begin : g_h_tree
            localparam int COUNT = operands(H_TERMS + 1, level);

            logic [17:0] operand [COUNT];

            if (level == 0) begin : g_leaf
                assign operand = h_operand;
            end else begin : g_node
                localparam int ABOVE = operands(H_TERMS + 1, level - 1);

                logic [17:0] above [ABOVE];

                if (level == H_SPLIT + 1) begin : g_cut
                    assign above = h_cut_q;
                end else begin : g_chain
                    assign above = g_h_tree[level-1].operand;
                end

                for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
                    logic [17:0] a;
                    logic [17:0] b;
                    logic [17:0] c;

                    assign a = above[3*group];
                    assign b = above[3*group+1];
                    assign c = above[3*group+2];
                    assign operand[2*group] = a ^ b ^ c;
                    assign operand[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
                end

                for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
                    assign operand[2*(ABOVE/3)+rest] = above[3*(ABOVE/3)+rest];
                end
            end
        end

        always_ff @(posedge gated_clk) begin
            h_cut_q <= g_h_tree[H_SPLIT].operand;
        end

        // horizontal result, -24,552 to 90,024 before the shift of two
        logic [17:0] h_sum;

        assign h_sum = g_h_tree[H_LEVELS].operand[0] + g_h_tree[H_LEVELS].operand[1];

        always_ff @(posedge gated_clk) begin
            h_data[column*16 +: 16] <= 16'(signed'(h_sum) >>> 2);
        end

        // vertical taps, oldest row first, mirrored for phase 3
        logic signed [22:0] v_row [8];
        logic signed [22:0] v_tap [8];

        for (genvar t = 0; t < 7; t++) begin : g_v_row
            assign v_row[t] = 23'(signed'(history[(6-t)*FILTER_COLUMNS*16 + column*16 +: 16]));
        end

        assign v_row[7] = 23'(signed'(h_data[column*16 +: 16]));

        for (genvar t = 0; t < 8; t++) begin : g_v_tap
            assign v_tap[t] = v_mirror ? v_row[7-t] : v_row[t];
        end

        // vertical terms, split like the horizontal ones. Horizontal
        // results lie in -6,138 to 22,506, so the vertical sum with its
        // rounding constant lies in -1,079,776 to 2,128,352 (phases 2 and 2):
        // terms, tree and sum are 23 bits, signed.
        logic [22:0]        v_raw [V_TERMS];
        logic [22:0]        v_operand [V_TERMS+1];
        logic [22:0]        v_cut_q [V_CUT];

        assign v_raw[0] = pick_wide(v_filter, v_tap[0]);
        assign v_raw[1] = pick_wide(v_filter, v_tap[1] << 2);
        assign v_raw[2] = pick_wide(v_filter, v_tap[2] << 3);
        assign v_raw[3] = pick_wide(v_filter, v_tap[2] << 1);
        assign v_raw[4] = pick_wide(v_half, v_tap[2]);
        assign v_raw[5] = v_half ? (v_tap[3] << 5) : pick_wide(v_quarter, v_tap[3] << 6);
        assign v_raw[6] = pick_wide(v_half, v_tap[3] << 3);
        assign v_raw[7] = pick_wide(v_quarter, v_tap[3] << 3);
        assign v_raw[8] = pick_wide(v_quarter, v_tap[3] << 1);
        assign v_raw[9] = v_half ? (v_tap[4] << 5) : pick_wide(v_quarter, v_tap[4] << 4);
        assign v_raw[10] = v_half ? (v_tap[4] << 3) : pick_wide(v_quarter, v_tap[4]);
        assign v_raw[11] = v_half ? (v_tap[5] << 3) : pick_wide(v_quarter, v_tap[5] << 2);
        assign v_raw[12] = pick_wide(v_half, v_tap[5] << 1);
        assign v_raw[13] = pick_wide(v_filter, v_tap[5]);
        assign v_raw[14] = v_half ? (v_tap[6] << 2) : pick_wide(v_quarter, v_tap[6]);
        assign v_raw[15] = pick_wide(v_half, v_tap[7]);

        // a zero phase passes the newest row with a weight of 64
        assign v_raw[16] = pick_wide(!v_filter, v_tap[7] << 6);

        for (genvar term = 0; term < V_TERMS; term++) begin : g_v_operand
            assign v_operand[term] = v_raw[term] ^ {23{SUBTRACTED[term]}};
        end

        // Rounding of both shifts and of the final (P + 8) >> 4 folds into
        // the constant, because (S >> 6) + 8 equals (S + 512) >> 6.
        assign v_operand[V_TERMS] = 23'(ones(SUBTRACTED) + 512);

        // carry-save tree, registered after level V_SPLIT
        for (genvar level = 0; level <= V_LEVELS; level++) begin : g_v_tree
            localparam int COUNT = operands(V_TERMS + 1, level);

            logic [22:0] operand [COUNT];

            if (level == 0) begin : g_leaf
                assign operand = v_operand;
            end else begin : g_node
                localparam int ABOVE = operands(V_TERMS + 1, level - 1);

                logic [22:0] above [ABOVE];

                if (level == V_SPLIT + 1) begin : g_cut
                    assign above = v_cut_q;
                end else begin : g_chain
                    assign above = g_v_tree[level-1].operand;
                end

                for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
                    logic [22:0] a;
                    logic [22:0] b;
                    logic [22:0] c;

                    assign a = above[3*group];
                    assign b = above[3*group+1];
                    assign c = above[3*group+2];
                    assign operand[2*group] = a ^ b ^ c;
                    assign operand[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
                end

                for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
                    assign operand[2*(ABOVE/3)+rest] = above[3*(ABOVE/3)+rest];
                end
            end
        end

        always_ff @(posedge gated_clk) begin
            v_cut_q <= g_v_tree[V_SPLIT].operand;
        end

        // prediction, clipped to 10 bits: 0 when negative, 1023 when any bit
        // above bit 9 is set
        logic [22:0]        v_sum;
        logic signed [12:0] v_scaled;

        assign v_sum = g_v_tree[V_LEVELS].operand[0] + g_v_tree[V_LEVELS].operand[1];
        assign v_scaled = 13'(signed'(v_sum) >>> 10);

        always_ff @(posedge gated_clk) begin
            if (v_scaled[12]) begin
                pred[column*10 +: 10] <= '0;
            end else if (|v_scaled[11:10]) begin
                pred[column*10 +: 10] <= '1;
            end else begin
                pred[column*10 +: 10] <= v_scaled[9:0];
            end
        end

    end

    function automatic logic [17:0] pick(input logic on, input logic [17:0] value);
        return on ? value : '0;
    endfunction

    function automatic logic [22:0] pick_wide(input logic on, input logic [22:0] value);
        return on ? value : '0;
    endfunction

    function automatic int ones(input logic [V_TERMS-1:0] mask);
        int count;
        count = 0;
        for (int bit_index = 0; bit_index < V_TERMS; bit_index++) begin
            count += int'(mask[bit_index]);
        end
        return count;
    endfunction

    // operands left after a number of carry-save levels
    function automatic int operands(input int count, input int level);
        int left;
        left = count;
        for (int step = 0; step < level; step++) begin
            left = 2 * (left / 3) + left % 3;
        end
        return left;
    endfunction

    function automatic int levels(input int count);
        int level;
        level = 0;
        while (operands(count, level) > 2) begin
            level++;
        end
        return level;
    endfunction

endmodule
