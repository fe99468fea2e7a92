// Two-entry command queue in front of the block start

module command_queue (
    input  logic        clk,
    input  logic        port_rst_n,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [95:0] cmd_data,

    output logic        head_valid,
    output logic [95:0] head_data,
    input  logic        pop
);

    logic        push;
    logic        gated_clk;
    logic [1:0][95:0] entry;
    logic        write_slot;
    logic        read_slot;
    logic [1:0]  count;
    logic [1:0]  count_next;

    assign push = cmd_valid & cmd_ready;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (push | pop | rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // storage
    always_ff @(posedge gated_clk) begin
        if (push) begin
            entry[write_slot] <= cmd_data;
        end
    end

    // pointers
    always_comb begin
        count_next = count;
        if (push & ~pop) begin
            count_next = count + 2'd1;
        end else if (pop & ~push) begin
            count_next = count - 2'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            count <= 2'd0;
        end else begin
            write_slot <= write_slot ^ push;
            read_slot <= read_slot ^ pop;
            count <= count_next;
        end
    end

    // port handshake
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            cmd_ready <= 1'b0;
        end else if (rst) begin
            cmd_ready <= 1'b0;
        end else begin
            cmd_ready <= count_next != 2'd2;
        end
    end

    assign head_valid = count != 2'd0;
    assign head_data = entry[read_slot];

endmodule
