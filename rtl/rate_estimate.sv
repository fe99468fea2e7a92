// The rate term of a candidate is lambda times its shorter vector-difference
// code over the two predictors, each rounded to the candidate's precision.
// Issued candidates wait in a two-entry queue and are worked one at a time,
// so the next rate is ready long before its SATD. The back context loads when
// a block's first candidate is taken, which is only after the previous
// block's last compare has released it.

module rate_estimate (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // issued candidates
    input  logic        cand_push,
    input  logic [7:0]  cand_x,
    input  logic [7:0]  cand_y,
    input  logic [5:0]  cand_seq,
    input  logic        cand_parity,
    output logic        rate_space,

    // front context
    input  logic [9:0]  front_lambda,
    input  logic [27:0] front_predictor_a,
    input  logic [27:0] front_predictor_b,
    input  logic [5:0]  front_position,
    input  logic [6:0]  front_start_x,
    input  logic [6:0]  front_start_y,
    input  logic [6:0]  front_window_x,
    input  logic [6:0]  front_window_y,

    // back context
    input  logic        block_done,
    output logic [5:0]  back_position,
    output logic [6:0]  back_start_x,
    output logic [6:0]  back_start_y,
    output logic [6:0]  back_window_x,
    output logic [6:0]  back_window_y,

    // rate of the next SATD
    input  logic        satd_valid,
    output logic [15:0] rate,
    output logic [5:0]  rate_length,
    output logic [7:0]  rate_x,
    output logic [7:0]  rate_y
);

    logic               gated_clk;

    logic [1:0][22:0]   queue;
    logic               queue_write;
    logic               queue_read;
    logic [1:0]         queue_count;
    logic [7:0]         head_x;
    logic [7:0]         head_y;
    logic [5:0]         head_seq;
    logic               head_parity;
    logic               take;
    logic               load_context;

    logic               back_active;
    logic               back_parity;
    logic [9:0]         back_lambda;
    logic [27:0]        back_predictor_a;
    logic [27:0]        back_predictor_b;

    logic [1:0]         precision;
    logic               candidate_valid;
    logic               rounded_valid;
    logic               difference_valid;
    logic               code_valid;
    logic               length_valid;
    logic               rate_valid;
    logic [3:0][13:0]   rounded;
    logic [3:0][14:0]   difference;
    logic [3:0][4:0]    code_length;
    logic [5:0]         length;
    logic [5:0]         length_a;
    logic [5:0]         length_b;

    logic signed [12:0] vector_x;
    logic signed [12:0] vector_y;
    logic signed [13:0] scaled_x;
    logic signed [13:0] scaled_y;
    logic signed [13:0] scaled_x_q;
    logic signed [13:0] scaled_y_q;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (cand_push | (queue_count != 2'd0) | candidate_valid | rounded_valid | difference_valid | code_valid
                    | length_valid | satd_valid | block_done | rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // candidate queue
    assign {head_parity, head_seq, head_y, head_x} = queue[queue_read];
    assign rate_space = queue_count != 2'd2;

    assign load_context = ~back_active & (head_seq == 6'd0);
    assign take = (queue_count != 2'd0) & ~candidate_valid & ~rounded_valid & ~difference_valid & ~code_valid
                & ~length_valid & ~rate_valid & (load_context | (back_active & (head_parity == back_parity)));

    always_ff @(posedge gated_clk) begin
        if (cand_push) begin
            queue[queue_write] <= {cand_parity, cand_seq, cand_y, cand_x};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            queue_write <= 1'b0;
            queue_read <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            queue_write <= queue_write ^ cand_push;
            queue_read <= queue_read ^ take;
            queue_count <= queue_count + 2'(cand_push) - 2'(take);
        end
    end

    // back context
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            back_active <= 1'b0;
        end else if (take & load_context) begin
            back_active <= 1'b1;
        end else if (block_done) begin
            back_active <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (take & load_context) begin
            back_parity <= head_parity;
            back_lambda <= front_lambda;
            back_predictor_a <= front_predictor_a;
            back_predictor_b <= front_predictor_b;
            back_position <= front_position;
            back_start_x <= front_start_x;
            back_start_y <= front_start_y;
            back_window_x <= front_window_x;
            back_window_y <= front_window_y;
        end
    end

    // candidate being worked
    always_ff @(posedge gated_clk) begin
        if (take) begin
            rate_x <= head_x;
            rate_y <= head_y;
            precision <= (head_seq >= 6'd27) ? 2'd3 : (head_seq >= 6'd18) ? 2'd2 : (head_seq >= 6'd9) ? 2'd1 : 2'd0;
        end
    end

    // Standard rounding of a predictor component to the precision, shift 6,
    // 4, 3 or 2 from 1/16 samples, ties towards zero
    function automatic logic signed [13:0] round_predictor(input logic [13:0] predictor, input logic [1:0] precision_index);
        logic signed [14:0] biased;
        logic               positive;
        positive = ~predictor[13];
        biased = $signed({predictor[13], predictor}) - $signed({14'd0, positive});
        case (precision_index)
            2'd0: round_predictor = 14'((biased + 15'sd32) >>> 6);
            2'd1: round_predictor = 14'(((biased + 15'sd8) >>> 4));
            2'd2: round_predictor = 14'(((biased + 15'sd4) >>> 3));
            default: round_predictor = 14'(((biased + 15'sd2) >>> 2));
        endcase
    endfunction

    // Candidate in the same unit: quarter samples shifted by n - 2
    function automatic logic signed [13:0] scale_vector(input logic signed [12:0] vector, input logic [1:0] precision_index);
        case (precision_index)
            2'd0: scale_vector = 14'(vector >>> 4);
            2'd1: scale_vector = 14'(vector >>> 2);
            2'd2: scale_vector = 14'(vector >>> 1);
            default: scale_vector = 14'(vector);
        endcase
    endfunction

    // Signed Exp-Golomb length, 1 for zero and 2 * floor(log2 |d|) + 3 otherwise
    function automatic logic [4:0] code_length_of(input logic signed [14:0] value);
        logic [13:0] magnitude;
        logic [4:0]  top;
        magnitude = value[14] ? 14'(-value) : value[13:0];
        top = 5'd1;
        for (int bit_index = 0; bit_index < 14; bit_index++) begin
            if (magnitude[bit_index]) begin
                top = 5'(2 * bit_index + 3);
            end
        end
        return top;
    endfunction

    assign vector_x = $signed({back_window_x, 6'b000000}) + $signed({5'b00000, rate_x});
    assign vector_y = $signed({back_window_y, 6'b000000}) + $signed({5'b00000, rate_y});
    assign scaled_x = scale_vector(vector_x, precision);
    assign scaled_y = scale_vector(vector_y, precision);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
            rounded_valid <= 1'b0;
            difference_valid <= 1'b0;
            code_valid <= 1'b0;
            length_valid <= 1'b0;
            rate_valid <= 1'b0;
        end else begin
            candidate_valid <= take;
            rounded_valid <= candidate_valid;
            difference_valid <= rounded_valid;
            code_valid <= difference_valid;
            length_valid <= code_valid;
            if (length_valid) begin
                rate_valid <= 1'b1;
            end else if (satd_valid) begin
                rate_valid <= 1'b0;
            end
        end
    end

    // rounded predictors and the scaled candidate, a cycle ahead of the
    // differences
    always_ff @(posedge gated_clk) begin
        if (candidate_valid) begin
            rounded[0] <= round_predictor(back_predictor_a[13:0], precision);
            rounded[1] <= round_predictor(back_predictor_a[27:14], precision);
            rounded[2] <= round_predictor(back_predictor_b[13:0], precision);
            rounded[3] <= round_predictor(back_predictor_b[27:14], precision);
            scaled_x_q <= scaled_x;
            scaled_y_q <= scaled_y;
        end
    end

    // differences to both predictors
    always_ff @(posedge gated_clk) begin
        if (rounded_valid) begin
            difference[0] <= 15'(scaled_x_q) - 15'(signed'(rounded[0]));
            difference[1] <= 15'(scaled_y_q) - 15'(signed'(rounded[1]));
            difference[2] <= 15'(scaled_x_q) - 15'(signed'(rounded[2]));
            difference[3] <= 15'(scaled_y_q) - 15'(signed'(rounded[3]));
        end
    end

    // code lengths and the shorter pair
    always_ff @(posedge gated_clk) begin
        if (difference_valid) begin
            for (int component = 0; component < 4; component++) begin
                code_length[component] <= code_length_of($signed(difference[component]));
            end
        end
    end

    assign length_a = 6'(code_length[0]) + 6'(code_length[1]);
    assign length_b = 6'(code_length[2]) + 6'(code_length[3]);

    always_ff @(posedge gated_clk) begin
        if (code_valid) begin
            if (length_a <= length_b) begin
                length <= length_a;
            end else begin
                length <= length_b;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (length_valid) begin
            rate_length <= length;
            rate <= 16'(back_lambda) * 16'(length);
        end
    end

endmodule
