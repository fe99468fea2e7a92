// Seven rows of horizontally filtered columns, shared by both filter sets
//
// The history is a shift register of 7 x 16/FILTER_COLUMNS stages that moves
// by one stage whenever either set delivers a horizontal result, so the
// stage that is one row older holds the same columns again. A candidate's
// rows arrive without gaps, and each set filters vertically only once it has
// written all the rows it needs, so rows of an earlier candidate are never
// used.

module filter_history #(
    parameter int FILTER_COLUMNS = 8
) (
    input  logic                                        clk,
    input  logic                                        rst,
    input  logic                                        scan_en,

    input  logic                                        luma_valid,
    input  logic [FILTER_COLUMNS*16-1:0]                luma_data,
    input  logic                                        half_valid,
    input  logic [FILTER_COLUMNS*16-1:0]                half_data,

    // row k back (1 to 7) in bits (k-1)*FILTER_COLUMNS*16 upwards
    output logic [7*FILTER_COLUMNS*16-1:0]              history
);

    localparam int PARTS = 16 / FILTER_COLUMNS;
    localparam int STAGES = 7 * PARTS;
    localparam int WIDTH = FILTER_COLUMNS * 16;

    // The gate opens only on a write, and the stages have no other enable.
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = luma_valid || half_valid || rst;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    logic [STAGES-1:0][WIDTH-1:0] stage;

    always_ff @(posedge gated_clk) begin
        stage[0] <= half_valid ? half_data : luma_data;
        for (int index = 1; index < STAGES; index++) begin
            stage[index] <= stage[index-1];
        end
    end

    for (genvar row = 1; row <= 7; row++) begin : g_row
        assign history[(row-1)*WIDTH +: WIDTH] = stage[row*PARTS-1];
    end

endmodule
