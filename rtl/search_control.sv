// Block start and candidate order. A block starts when its command, window
// and source are in, the engine is enabled, a result slot is free and the
// previous block has issued its last read. Each precision then offers nine
// clamped candidates around its centre to window_read, and the next precision
// waits for the block tracker's best. The best crosses the turnaround hop into
// the centre register, and the first candidate is formed from it a cycle
// later, so the hop and the clamp each have a cycle of their own.

module search_control (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // block start
    input  logic        head_valid,
    input  logic [95:0] head_data,
    input  logic        window_ready,
    input  logic        window_buffer,
    input  logic        source_ready,
    input  logic        source_buffer,
    input  logic        core_enable,
    input  logic        result_slot_free,
    input  logic        reads_done,
    output logic        start,

    // front context
    output logic [9:0]  front_lambda,
    output logic [27:0] front_predictor_a,
    output logic [27:0] front_predictor_b,
    output logic [5:0]  front_position,
    output logic [6:0]  front_start_x,
    output logic [6:0]  front_start_y,
    output logic [6:0]  front_window_x,
    output logic [6:0]  front_window_y,

    // turnaround from the block tracker
    input  logic        best_valid,
    input  logic [1:0]  best_precision,
    input  logic [7:0]  best_x,
    input  logic [7:0]  best_y,

    // candidates
    output logic        cand_valid,
    output logic [7:0]  cand_x,
    output logic [7:0]  cand_y,
    output logic [5:0]  cand_seq,
    output logic        cand_half,
    output logic        cand_parity,
    output logic        cand_window_buffer,
    output logic        cand_source_buffer,
    input  logic        cand_take
);

    logic               gated_clk;
    logic               reading;
    logic               issuing;
    logic               have_centre;
    logic               turn;
    logic               generate_next;
    logic [1:0]         precision;
    logic [1:0]         column;
    logic [1:0]         row;
    logic [7:0]         centre_x;
    logic [7:0]         centre_y;

    logic [5:0]         sequence_next;
    logic [21:0]        origin_x;
    logic [21:0]        origin_y;

    logic [7:0]         step;
    logic [7:0]         bound_low;
    logic [7:0]         bound_high;
    logic signed [9:0]  sum_x;
    logic signed [9:0]  sum_y;
    logic               clamp_x_low;
    logic               clamp_x_high;
    logic               clamp_y_low;
    logic               clamp_y_high;
    logic [7:0]         next_x;
    logic [7:0]         next_y;

    assign start = head_valid & window_ready & source_ready & core_enable & result_slot_free & (~reading | reads_done);
    assign turn = best_valid & (best_precision != 2'd3);
    assign generate_next = issuing & have_centre & (~cand_valid | cand_take);

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (start | reading | rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Window coordinates of a start vector component: the four-sample centre,
    // the window's left or top edge in 16-sample tiles, and the start itself.
    function automatic logic [21:0] window_origin(input logic [11:0] start_vector);
        logic signed [12:0] biased;
        logic [3:0]         rounded;
        logic [6:0]         window_edge;
        logic [6:0]         start_position;
        logic [7:0]         centre;
        biased = $signed({start_vector[11], start_vector}) + 13'sd32;
        window_edge = biased[12:6] - 7'd1;
        start_position = {1'b0, biased[5:0]} + 7'd32;
        rounded = 4'((start_vector[7:0] + 8'd7 + 8'(start_vector[11])) >> 4);
        centre = {rounded, 4'b0000} - {window_edge[1:0], 6'b000000};
        return {centre, window_edge, start_position};
    endfunction

    assign origin_x = window_origin(head_data[11:0]);
    assign origin_y = window_origin(head_data[23:12]);

    // front context
    always_ff @(posedge gated_clk) begin
        if (start) begin
            front_predictor_a <= head_data[51:24];
            front_predictor_b <= head_data[79:52];
            front_lambda <= head_data[89:80];
            front_position <= head_data[95:90];
            front_start_x <= origin_x[6:0];
            front_start_y <= origin_y[6:0];
            front_window_x <= origin_x[13:7];
            front_window_y <= origin_y[13:7];
            cand_window_buffer <= window_buffer;
            cand_source_buffer <= source_buffer;
        end
    end

    // precision order
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            reading <= 1'b0;
            issuing <= 1'b0;
            have_centre <= 1'b0;
            precision <= 2'd0;
            column <= 2'd0;
            row <= 2'd0;
            sequence_next <= 6'd0;
            cand_parity <= 1'b0;
        end else if (start) begin
            reading <= 1'b1;
            issuing <= 1'b1;
            have_centre <= 1'b1;
            precision <= 2'd0;
            column <= 2'd0;
            row <= 2'd0;
            sequence_next <= 6'd0;
            cand_parity <= ~cand_parity;
        end else begin
            if (reads_done) begin
                reading <= 1'b0;
            end
            if (turn) begin
                have_centre <= 1'b1;
            end
            if (generate_next) begin
                sequence_next <= sequence_next + 6'd1;
                if (column != 2'd2) begin
                    column <= column + 2'd1;
                end else begin
                    column <= 2'd0;
                    if (row != 2'd2) begin
                        row <= row + 2'd1;
                    end else begin
                        row <= 2'd0;
                        precision <= precision + 2'd1;
                        have_centre <= 1'b0;
                        issuing <= precision != 2'd3;
                    end
                end
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start) begin
            centre_x <= origin_x[21:14];
            centre_y <= origin_y[21:14];
        end else if (turn) begin
            centre_x <= best_x;
            centre_y <= best_y;
        end
    end

    // offsets and clamp ranges of the precision
    always_comb begin
        case (precision)
            2'd0: begin
                step = 8'd16;
                bound_low = 8'd0;
                bound_high = 8'd128;
            end
            2'd1: begin
                step = 8'd4;
                bound_low = 8'd0;
                bound_high = 8'd128;
            end
            2'd2: begin
                step = 8'd2;
                bound_low = 8'd10;
                bound_high = 8'd118;
            end
            default: begin
                step = 8'd1;
                bound_low = 8'd12;
                bound_high = 8'd115;
            end
        endcase
    end

    always_comb begin
        case (column)
            2'd0: sum_x = $signed({2'b00, centre_x}) - $signed({2'b00, step});
            2'd1: sum_x = $signed({2'b00, centre_x});
            default: sum_x = $signed({2'b00, centre_x}) + $signed({2'b00, step});
        endcase
        case (row)
            2'd0: sum_y = $signed({2'b00, centre_y}) - $signed({2'b00, step});
            2'd1: sum_y = $signed({2'b00, centre_y});
            default: sum_y = $signed({2'b00, centre_y}) + $signed({2'b00, step});
        endcase
    end

    // clamp into the precision's range
    assign clamp_x_low = sum_x < $signed({2'b00, bound_low});
    assign clamp_x_high = sum_x > $signed({2'b00, bound_high});
    assign clamp_y_low = sum_y < $signed({2'b00, bound_low});
    assign clamp_y_high = sum_y > $signed({2'b00, bound_high});

    assign next_x = clamp_x_low ? bound_low : (clamp_x_high ? bound_high : sum_x[7:0]);
    assign next_y = clamp_y_low ? bound_low : (clamp_y_high ? bound_high : sum_y[7:0]);

    // candidate register
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            cand_valid <= 1'b0;
        end else if (generate_next) begin
            cand_valid <= 1'b1;
        end else if (cand_take) begin
            cand_valid <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (generate_next) begin
            cand_x <= next_x;
            cand_y <= next_y;
            cand_seq <= sequence_next;
            cand_half <= precision == 2'd2;
        end
    end

endmodule
