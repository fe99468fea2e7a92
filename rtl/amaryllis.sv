// Amaryllis-FME top: AMVR refinement of one 16x16 luma block at a time

module amaryllis #(
    parameter int FILTER_COLUMNS = 8
) (
    // clocks and resets
    input  logic         core_clk,
    input  logic         ring_clk,
    input  logic         core_rst_n,
    input  logic         ring_rst_n,

    // command
    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [95:0]  cmd_data,

    // window stream
    input  logic         win_tvalid,
    output logic         win_tready,
    input  logic [159:0] win_tdata,
    input  logic         win_tlast,

    // source stream
    input  logic         src_tvalid,
    output logic         src_tready,
    input  logic [159:0] src_tdata,
    input  logic         src_tlast,

    // result
    output logic         res_valid,
    input  logic         res_ready,
    output logic [127:0] res_data,

    // cost table read port
    input  logic         cost_req,
    input  logic [9:0]   cost_addr,
    output logic         cost_ack,
    output logic [63:0]  cost_data,

    // register ring
    input  logic         ring_in_valid,
    output logic         ring_in_ready,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    input  logic         ring_out_ready,
    output logic [31:0]  ring_out_data,

    // scan
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

endmodule
