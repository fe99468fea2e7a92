// Source block store with four banks, ping and pong, and the row read for the
// SATD. Bank k holds columns 4k to 4k+3 of a row at address buffer * 16 + row. A
// buffer is released by the SATD of its block's last candidate, because the
// residual reads the source until then. A beat is registered as it arrives
// and written a cycle later, so src_tready is decided without the beat that
// may be arriving.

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

    logic         last_beat;
    logic         release_valid;
    logic         gated_clk;
    logic         fill_buffer;
    logic [1:0]   full;
    logic [1:0]   full_next;
    logic         fill_next;
    logic [3:0]   beat_row;
    logic [3:0]   row_next;
    logic         arriving_last;
    logic         ready_buffer;
    logic [1:0]   ready_full;

    logic         in_valid;
    logic [159:0] in_data;

    logic         read_enable;
    logic [4:0]   read_address;
    logic         data_pending;
    logic [159:0] bank_data;

    assign last_beat = in_valid & (beat_row == 4'd15);
    assign release_valid = satd_valid & (satd_seq == 6'd35);

    // The gate follows src_tready rather than the port's valid, so the
    // clock gate's enable never waits for an input.
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (src_tready | in_valid | src_rd_valid | read_enable | data_pending | rst),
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
    assign row_next = beat_row + 4'(in_valid);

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
            beat_row <= row_next;
            in_valid <= src_tvalid & src_tready;
        end
    end

    assign source_ready = full[source_buffer];

    // Ready for the next cycle assumes that a beat arrives in this one
    // whenever src_tready is 1, so a missing beat can only drop ready early
    // for a cycle.
    always_comb begin
        arriving_last = src_tready & (row_next == 4'd15);
        ready_buffer = fill_next ^ arriving_last;
        ready_full = full_next;
        if (arriving_last) begin
            ready_full[fill_next] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            src_tready <= 1'b0;
        end else if (rst) begin
            src_tready <= 1'b0;
        end else begin
            src_tready <= ~ready_full[ready_buffer];
        end
    end

    // Input register, loaded whenever the gated clock runs. The clock runs
    // while src_tready is 1, so every beat is caught, and in_valid marks it.
    always_ff @(posedge gated_clk) begin
        in_data <= src_tdata;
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
            .wr_addr ({fill_buffer, beat_row}),
            .wr_data (in_data[40*bank +: 40])
        );
    end

endmodule
