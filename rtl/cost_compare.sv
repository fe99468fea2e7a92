// Candidate cost and the five best-cost trackers (block and four quadrants).
// The cost stage adds the rate to the SATDs, and the next cycle compares
// {cost, tie} strictly and updates every tracker at once. A precision's first
// candidate always takes the place, and after its ninth the trackers hold
// that precision's bests for the turnaround, the result and the table.

module cost_compare (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // SATD and rate of one candidate
    input  logic             satd_valid,
    input  logic [16:0]      satd_quad0,
    input  logic [16:0]      satd_quad1,
    input  logic [16:0]      satd_quad2,
    input  logic [16:0]      satd_quad3,
    input  logic [5:0]       satd_seq,
    input  logic [15:0]      rate,
    input  logic [5:0]       rate_length,
    input  logic [7:0]       rate_x,
    input  logic [7:0]       rate_y,

    // bests of a finished precision
    output logic             best_valid,
    output logic [1:0]       best_precision,
    output logic [7:0]       best_x,
    output logic [7:0]       best_y,
    output logic [19:0]      best_cost,
    output logic [3:0][17:0] quad_cost,
    output logic [3:0][7:0]  quad_x,
    output logic [3:0][7:0]  quad_y,
    output logic [3:0][5:0]  quad_length,
    output logic             block_done
);

    logic             gated_clk;

    logic             cost_valid;
    logic [19:0]      cost_block;
    logic [3:0][17:0] cost_quad;
    logic [7:0]       cost_x;
    logic [7:0]       cost_y;
    logic [5:0]       cost_length;
    logic [5:0]       cost_seq;
    logic             cost_first;
    logic             cost_last;
    logic [1:0]       cost_precision;

    logic [5:0]       tie_block;
    logic [3:0][5:0]  tie_quad;
    logic [5:0]       best_tie;
    logic [3:0][5:0]  quad_tie;
    logic             win_block;
    logic [3:0]       win_quad;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (satd_valid | cost_valid | best_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // cost stage
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            cost_valid <= 1'b0;
        end else begin
            cost_valid <= satd_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (satd_valid) begin
            cost_block <= 20'(satd_quad0) + 20'(satd_quad1) + 20'(satd_quad2) + 20'(satd_quad3) + 20'(rate);
            cost_quad[0] <= 18'(satd_quad0) + 18'(rate);
            cost_quad[1] <= 18'(satd_quad1) + 18'(rate);
            cost_quad[2] <= 18'(satd_quad2) + 18'(rate);
            cost_quad[3] <= 18'(satd_quad3) + 18'(rate);
            cost_x <= rate_x;
            cost_y <= rate_y;
            cost_length <= rate_length;
            cost_seq <= satd_seq;
        end
    end

    // position of the candidate in its precision
    always_comb begin
        case (cost_seq)
            6'd0, 6'd9, 6'd18, 6'd27: cost_first = 1'b1;
            default: cost_first = 1'b0;
        endcase
        case (cost_seq)
            6'd8, 6'd17, 6'd26, 6'd35: cost_last = 1'b1;
            default: cost_last = 1'b0;
        endcase
        if (cost_seq >= 6'd27) begin
            cost_precision = 2'd3;
        end else if (cost_seq >= 6'd18) begin
            cost_precision = 2'd2;
        end else if (cost_seq >= 6'd9) begin
            cost_precision = 2'd1;
        end else begin
            cost_precision = 2'd0;
        end
    end

    // Each tracker has its own tie bus. All five carry the sequence number,
    // so on equal cost the earlier candidate stays.
    assign tie_block = cost_seq;
    for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_tie
        assign tie_quad[quadrant] = cost_seq;
    end

    // compare and update
    assign win_block = cost_valid & (cost_first | ({cost_block, tie_block} < {best_cost, best_tie}));

    always_ff @(posedge gated_clk) begin
        if (win_block) begin
            best_cost <= cost_block;
            best_tie <= tie_block;
            best_x <= cost_x;
            best_y <= cost_y;
        end
    end

    for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quad
        assign win_quad[quadrant] = cost_valid & (cost_first | ({cost_quad[quadrant], tie_quad[quadrant]} < {quad_cost[quadrant], quad_tie[quadrant]}));

        always_ff @(posedge gated_clk) begin
            if (win_quad[quadrant]) begin
                quad_cost[quadrant] <= cost_quad[quadrant];
                quad_tie[quadrant] <= tie_quad[quadrant];
                quad_x[quadrant] <= cost_x;
                quad_y[quadrant] <= cost_y;
                quad_length[quadrant] <= cost_length;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            best_valid <= 1'b0;
        end else begin
            best_valid <= cost_valid & cost_last;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (cost_valid & cost_last) begin
            best_precision <= cost_precision;
        end
    end

    assign block_done = best_valid & (best_precision == 2'd3);

    // A winning candidate is in its tracker on the next cycle
    assert property (@(posedge clk) disable iff (rst)
        (!$past(win_block) || ({best_cost, best_tie} == $past({cost_block, tie_block})))
        && (!$past(win_quad[0]) || ({quad_cost[0], quad_tie[0]} == $past({cost_quad[0], tie_quad[0]})))
        && (!$past(win_quad[1]) || ({quad_cost[1], quad_tie[1]} == $past({cost_quad[1], tie_quad[1]})))
        && (!$past(win_quad[2]) || ({quad_cost[2], quad_tie[2]} == $past({cost_quad[2], tie_quad[2]})))
        && (!$past(win_quad[3]) || ({quad_cost[3], quad_tie[3]} == $past({cost_quad[3], tie_quad[3]}))));

endmodule
