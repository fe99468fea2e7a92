// Source block store with four banks, ping and pong, and the row read for the
// SATD. Bank k holds columns 4k to 4k+3 of a row at address buffer * 16 + row. A
// buffer is released by the SATD of its block's last candidate, because the
// residual reads the source until then.

module source_buffer (
    input  logic         clk,
    input  logic         port_rst_n,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         src_tvalid,
    output logic         src_tready,
    input  logic [159:0] src_tdata,

    // buffer hand-over
    output logic         source_ready,
    output logic         source_buffer,
    input  logic         start,
    input  logic         satd_valid,
    input  logic [5:0]   satd_seq,
    input  logic         satd_source_buffer,

    // row read for the residual
    input  logic         src_rd_valid,
    input  logic         src_rd_buffer,
    input  logic [3:0]   src_rd_row,
    output logic [159:0] src_rd_data
);

    logic         accept;
    logic         last_beat;
    logic         release_valid;
    logic         gated_clk;
    logic         fill_buffer;
    logic [1:0]   full;
    logic [1:0]   full_next;
    logic         fill_next;
    logic [3:0]   beat_row;

    logic         in_valid;
    logic [159:0] in_data;
    logic [4:0]   in_address;

    logic         read_enable;
    logic [4:0]   read_address;
    logic         data_pending;
    logic [159:0] bank_data;

    assign accept = src_tvalid & src_tready;
    assign last_beat = accept & (beat_row == 4'd15);
    assign release_valid = satd_valid & (satd_seq == 6'd35);

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (accept | src_rd_valid | read_enable | data_pending | rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // buffer state
    always_comb begin
        full_next = full;
        if (last_beat) begin
            full_next[fill_buffer] = 1'b1;
        end
        if (release_valid) begin
            full_next[satd_source_buffer] = 1'b0;
        end
    end

    assign fill_next = fill_buffer ^ last_beat;

    always_ff @(posedge clk) begin
        if (rst) begin
            full <= 2'b00;
            fill_buffer <= 1'b0;
            source_buffer <= 1'b0;
            beat_row <= 4'd0;
            in_valid <= 1'b0;
        end else begin
            full <= full_next;
            fill_buffer <= fill_next;
            source_buffer <= source_buffer ^ start;
            beat_row <= beat_row + 4'(accept);
            in_valid <= accept;
        end
    end

    assign source_ready = full[source_buffer];

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            src_tready <= 1'b0;
        end else if (rst) begin
            src_tready <= 1'b0;
        end else begin
            src_tready <= ~full_next[fill_next];
        end
    end

    // input register, written straight into the banks
    always_ff @(posedge gated_clk) begin
        if (accept) begin
            in_data <= src_tdata;
            in_address <= {fill_buffer, beat_row};
        end
    end

    // row read, data three cycles after the request
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            read_enable <= 1'b0;
            data_pending <= 1'b0;
        end else begin
            read_enable <= src_rd_valid;
            data_pending <= read_enable;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (src_rd_valid) begin
            read_address <= {src_rd_buffer, src_rd_row};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (data_pending) begin
            src_rd_data <= bank_data;
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        source_bank u_bank (
            .clk     (clk),
            .rd_en   (read_enable),
            .rd_addr (read_address),
            .rd_data (bank_data[40*bank +: 40]),
            .wr_en   (in_valid),
            .wr_addr (in_address),
            .wr_data (in_data[40*bank +: 40])
        );
    end

endmodule
