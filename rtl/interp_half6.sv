// 6-tap half-sample interpolation set
//
// The smoothing filter of the half precision, built like the 8-tap set: an
// entry register, a horizontal pass of FILTER_COLUMNS columns a cycle into
// filter_history, then a vertical pass over the current row and the five
// before it, each pass cut into two stages. All taps are positive, so every
// intermediate value is non-negative. The latency matches the 8-tap set, so
// the two sets never deliver in the same cycle.

module interp_half6 #(
    parameter int FILTER_COLUMNS = 8
) (
    input  logic                                        clk,
    input  logic                                        rst,
    input  logic                                        scan_en,

    // segment from window_read
    input  logic                                        seg_valid,
    input  logic [239:0]                                seg_half6,
    input  logic                                        seg_set,
    input  logic [1:0]                                  seg_phase_x,
    input  logic [1:0]                                  seg_phase_y,

    // horizontal result to filter_history, previous rows back
    output logic                                        h_valid,
    output logic [FILTER_COLUMNS*16-1:0]                h_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7*FILTER_COLUMNS*16-1:0]              history,
    /* verilator lint_on UNUSEDSIGNAL */

    // prediction to residual_satd
    output logic [FILTER_COLUMNS*10-1:0]                pred
);

    localparam int WINDOW = FILTER_COLUMNS + 5;
    localparam int TERMS = 12;
    localparam int H_LEVELS = levels(TERMS + 1);
    localparam int V_LEVELS = levels(TERMS + 2);

    // Both trees are cut by a register after this many carry-save levels.
    localparam int H_SPLIT = 4;
    localparam int V_SPLIT = 4;
    localparam int H_CUT = operands(TERMS + 1, H_SPLIT);
    localparam int V_CUT = operands(TERMS + 2, V_SPLIT);

    // Coefficients from ITU-T H.266, section 8.5.6.3.2, the luma
    // interpolation filter coefficient table, half-sample row of the
    // smoothing filter: 0, 3, 9, 20, 20, 9, 3, 0 at taps -3 to +4.

    // stage valids
    logic segment_taken;
    logic entry_valid;
    logic h_sum_valid;
    logic v_sum_valid;

    assign segment_taken = seg_valid && seg_set;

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
    // sample 0, without the two outer taps
    logic [WINDOW*10-1:0] window;
    logic                 filter_y_h0;
    logic                 filter_y_h1;

    always_ff @(posedge gated_clk) begin
        window <= seg_half6[10 +: WINDOW*10];
        filter_y_h0 <= (seg_phase_y != 2'd0);
        filter_y_h1 <= filter_y_h0;
    end

    for (genvar column = 0; column < FILTER_COLUMNS; column++) begin : g_column

        // Every column keeps its own copy of the decoded phases, so no phase
        // register drives the term selects of all columns. The keep
        // attribute stops synthesis from merging the copies again.
        logic h_filter;
        logic v_filter;

        (* keep *)
        always_ff @(posedge gated_clk) begin
            h_filter <= (seg_phase_x != 2'd0);
            v_filter <= filter_y_h1;
        end

        // horizontal terms, 3, 9 and 20 as two shifted copies each
        logic [9:0]        h_tap [1:6];
        logic [16:0]       h_operand [TERMS+1];
        logic [16:0]       h_cut_q [H_CUT];

        for (genvar t = 1; t <= 6; t++) begin : g_h_tap
            assign h_tap[t] = window[(column+t-1)*10 +: 10];
        end

        for (genvar t = 1; t <= 3; t++) begin : g_h_term
            // 3, 9 and 20 for the pairs at taps -2/+3, -1/+2 and 0/+1
            localparam int SHIFT_LOW = (t == 3) ? 2 : 0;
            localparam int SHIFT_HIGH = (t == 1) ? 1 : (t == 2) ? 3 : 4;

            assign h_operand[4*t-4] = pick(h_filter, 17'(h_tap[t]) << SHIFT_LOW);
            assign h_operand[4*t-3] = pick(h_filter, 17'(h_tap[t]) << SHIFT_HIGH);
            assign h_operand[4*t-2] = pick(h_filter, 17'(h_tap[7-t]) << SHIFT_LOW);
            assign h_operand[4*t-1] = pick(h_filter, 17'(h_tap[7-t]) << SHIFT_HIGH);
        end

        assign h_operand[TERMS] = pick(!h_filter, 17'(h_tap[3]) << 6);

        // carry-save tree, registered after level H_SPLIT
        for (genvar level = 0; level <= H_LEVELS; level++) begin : g_h_tree
            localparam int COUNT = operands(TERMS + 1, level);

            logic [16:0] operand [COUNT];

            if (level == 0) begin : g_leaf
                assign operand = h_operand;
            end else begin : g_node
                localparam int ABOVE = operands(TERMS + 1, level - 1);

                logic [16:0] above [ABOVE];

                if (level == H_SPLIT + 1) begin : g_cut
                    assign above = h_cut_q;
                end else begin : g_chain
                    assign above = g_h_tree[level-1].operand;
                end

                for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
                    logic [16:0] a;
                    logic [16:0] b;
                    logic [16:0] c;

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

        // horizontal result
        logic [16:0] h_sum;

        assign h_sum = g_h_tree[H_LEVELS].operand[0] + g_h_tree[H_LEVELS].operand[1];

        always_ff @(posedge gated_clk) begin
            h_data[column*16 +: 16] <= 16'(h_sum >> 2);
        end

        // Every row that reaches an emitted prediction was written by this
        // set and lies between 0 and 22506, so bit 15 of the history is
        // dropped here.
        logic [14:0] v_row [2:7];

        for (genvar t = 2; t < 7; t++) begin : g_v_row
            assign v_row[t] = history[(6-t)*FILTER_COLUMNS*16 + column*16 +: 15];
        end

        assign v_row[7] = h_data[column*16 +: 15];

        // vertical terms, and the newest row alone for a zero phase
        logic [20:0] v_operand [TERMS+2];
        logic [20:0] v_cut_q [V_CUT];

        for (genvar t = 1; t <= 3; t++) begin : g_v_term
            // 3, 9 and 20 for the pairs at taps -2/+3, -1/+2 and 0/+1
            localparam int SHIFT_LOW = (t == 3) ? 2 : 0;
            localparam int SHIFT_HIGH = (t == 1) ? 1 : (t == 2) ? 3 : 4;

            assign v_operand[4*t-4] = pick_wide(v_filter, 21'(v_row[t+1]) << SHIFT_LOW);
            assign v_operand[4*t-3] = pick_wide(v_filter, 21'(v_row[t+1]) << SHIFT_HIGH);
            assign v_operand[4*t-2] = pick_wide(v_filter, 21'(v_row[8-t]) << SHIFT_LOW);
            assign v_operand[4*t-1] = pick_wide(v_filter, 21'(v_row[8-t]) << SHIFT_HIGH);
        end

        assign v_operand[TERMS] = pick_wide(!v_filter, 21'(v_row[7]) << 6);

        // Rounding of both shifts and of the final (P + 8) >> 4, because
        // (S >> 6) + 8 equals (S + 512) >> 6.
        assign v_operand[TERMS+1] = 21'd512;

        // carry-save tree, registered after level V_SPLIT
        for (genvar level = 0; level <= V_LEVELS; level++) begin : g_v_tree
            localparam int COUNT = operands(TERMS + 2, level);

            logic [20:0] operand [COUNT];

            if (level == 0) begin : g_leaf
                assign operand = v_operand;
            end else begin : g_node
                localparam int ABOVE = operands(TERMS + 2, level - 1);

                logic [20:0] above [ABOVE];

                if (level == V_SPLIT + 1) begin : g_cut
                    assign above = v_cut_q;
                end else begin : g_chain
                    assign above = g_v_tree[level-1].operand;
                end

                for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
                    logic [20:0] a;
                    logic [20:0] b;
                    logic [20:0] c;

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

        // prediction, clipped to 1023
        logic [20:0] v_sum;
        logic [10:0] v_scaled;

        assign v_sum = g_v_tree[V_LEVELS].operand[0] + g_v_tree[V_LEVELS].operand[1];
        assign v_scaled = 11'(v_sum >> 10);

        always_ff @(posedge gated_clk) begin
            if (v_scaled[10]) begin
                pred[column*10 +: 10] <= '1;
            end else begin
                pred[column*10 +: 10] <= v_scaled[9:0];
            end
        end

    end

    function automatic logic [16:0] pick(input logic on, input logic [16:0] value);
        return on ? value : '0;
    endfunction

    function automatic logic [20:0] pick_wide(input logic on, input logic [20:0] value);
        return on ? value : '0;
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
