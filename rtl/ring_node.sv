// Register ring node
//
// A flit is taken into a one-flit register on ring_clk, where the node either
// lowers its hop count, leaves a response as it is, or performs the register
// access and turns the flit into a response. The register drives ring_out
// directly, and ring_in stays closed while it is full, so flits leave in
// arrival order at up to one every two cycles.

module ring_node (
    input  logic        clk,
    input  logic        port_rst_n,
    input  logic        rst,
    input  logic        scan_en,

    // flits
    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    input  logic        ring_out_ready,
    output logic [31:0] ring_out_data,

    // registers
    output logic        control_enable,
    input  logic        snap_busy,
    input  logic        snap_enabled,
    input  logic [15:0] snap_blocks,
    input  logic [15:0] snap_stalls
);

    localparam logic [15:0] IDENTITY = 16'h4146;

    // flit fields
    logic [5:0]  hops;
    logic        response;
    logic        write;
    logic [7:0]  address;
    logic        write_value;

    assign hops = ring_in_data[31:26];
    assign response = ring_in_data[25];
    assign write = ring_in_data[24];
    assign address = ring_in_data[23:16];
    assign write_value = ring_in_data[0];

    logic take;
    logic access;

    assign take = ring_in_valid && ring_in_ready;
    assign access = !response && (hops == 6'd0);

    // Only the two handshake flops clear asynchronously, so no flit is taken
    // or offered from the edge where the ring reset asserts.
    logic full_next;

    assign full_next = take || (ring_out_valid && !ring_out_ready);

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            ring_in_ready <= 1'b0;
            ring_out_valid <= 1'b0;
        end else if (rst) begin
            ring_in_ready <= 1'b0;
            ring_out_valid <= 1'b0;
        end else begin
            ring_in_ready <= !full_next;
            ring_out_valid <= full_next;
        end
    end

    // unit clock gate
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = take || rst;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // control register
    logic control_write;

    assign control_write = access && write && (address == 8'h01);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            control_enable <= 1'b1;
        end else if (control_write) begin
            control_enable <= write_value;
        end
    end

    // register value after the access
    logic [15:0] register_value;

    always_comb begin
        case (address)
            8'h00: register_value = IDENTITY;
            8'h01: register_value = {15'd0, control_write ? write_value : control_enable};
            8'h02: register_value = {13'd0, snap_enabled, 1'b0, snap_busy};
            8'h03: register_value = snap_blocks;
            8'h04: register_value = snap_stalls;
            default: register_value = '0;
        endcase
    end

    // outgoing flit
    always_ff @(posedge gated_clk) begin
        if (response) begin
            ring_out_data <= ring_in_data;
        end else if (!access) begin
            ring_out_data <= {hops - 6'd1, ring_in_data[25:0]};
        end else begin
            ring_out_data <= {hops, 1'b1, write, address, register_value};
        end
    end

endmodule
