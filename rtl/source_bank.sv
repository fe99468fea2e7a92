// One source bank: a 32-word register file holding four 10-bit samples a word

module source_bank (
    input  logic        clk,
    input  logic        rd_en,
    input  logic [4:0]  rd_addr,
    output logic [39:0] rd_data,
    input  logic        wr_en,
    input  logic [4:0]  wr_addr,
    input  logic [39:0] wr_data
);

    logic [45:0] word_out;

    // Write mask and spare bits are tied, so they need no timing
    fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (word_out),
        .wclk      (clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  ({6'b000000, wr_data}),
        .wmask_in  ({46{1'b1}})
    );

    assign rd_data = word_out[39:0];

endmodule
