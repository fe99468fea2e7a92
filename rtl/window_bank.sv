// One window bank: a 64-word register file holding six 10-bit samples a word

module window_bank (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [5:0]  rd_addr,
    output logic [59:0] rd_data,
    input  logic        wr_en,
    input  logic [5:0]  wr_addr,
    input  logic [59:0] wr_data
);

    logic [63:0] word_out;

    // Write mask and spare bits are tied, so they need no timing
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (word_out),
        .wclk      (clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  ({4'b0000, wr_data}),
        .wmask_in  ({64{1'b1}})
    );

    assign rd_data = word_out[59:0];

endmodule
