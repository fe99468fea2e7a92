// Enable and status crossings between ring_clk and core_clk
//
// The enable bit crosses into the core as a level. Status crosses the other
// way as a snapshot: the core loads its snapshot register and toggles a
// request, the ring copies the whole register in one cycle when it sees the
// toggle and echoes it as the acknowledge, and the core reloads only after
// the echo, so the register is stable whenever the ring copies it.

module ring_cdc (
    // core side
    input  logic        core_clk,
    input  logic        core_port_rst_n,
    input  logic        core_rst,
    input  logic        core_busy,
    input  logic [15:0] core_blocks,
    input  logic [15:0] core_stalls,
    output logic        core_enable,

    // ring side
    input  logic        ring_clk,
    input  logic        ring_port_rst_n,
    input  logic        ring_rst,
    input  logic        ring_enable,
    output logic        snap_busy,
    output logic        snap_enabled,
    output logic [15:0] snap_blocks,
    output logic [15:0] snap_stalls
);

    // enable into the core, at the control register's reset value
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_enable_sync (
        .clk   (core_clk),
        .rst_n (core_port_rst_n),
        .d     (ring_enable),
        .q     (core_enable)
    );

    // handshake crossings
    logic core_request;
    logic core_acknowledge;
    logic ring_request;
    logic ring_acknowledge;

    sync_cell u_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_port_rst_n),
        .d     (core_request),
        .q     (ring_request)
    );

    sync_cell u_acknowledge_sync (
        .clk   (core_clk),
        .rst_n (core_port_rst_n),
        .d     (ring_acknowledge),
        .q     (core_acknowledge)
    );

    // A core reset clears the request while the ring may still be answering
    // the one before. The core therefore waits 63 cycles, more than five
    // ring cycles, before it reloads the snapshot, so the ring has finished
    // any copy by then.
    logic [5:0] settle_count;
    logic       settled;
    logic       refresh;

    assign settled = &settle_count;
    assign refresh = settled && (core_acknowledge == core_request);

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            settle_count <= '0;
            core_request <= 1'b0;
        end else if (!settled) begin
            settle_count <= settle_count + 6'd1;
        end else if (refresh) begin
            core_request <= !core_request;
        end
    end

    // core snapshot
    logic        snapshot_busy;
    logic        snapshot_enabled;
    logic [15:0] snapshot_blocks;
    logic [15:0] snapshot_stalls;

    always_ff @(posedge core_clk) begin
        if (!core_rst && refresh) begin
            snapshot_busy <= core_busy;
            snapshot_enabled <= core_enable;
            snapshot_blocks <= core_blocks;
            snapshot_stalls <= core_stalls;
        end
    end

    // The first request after a ring reset may carry a snapshot taken while
    // the ring was held in reset, so it is acknowledged without a copy.
    logic primed;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_acknowledge <= 1'b0;
            primed <= 1'b0;
            snap_busy <= 1'b0;
            snap_enabled <= 1'b0;
            snap_blocks <= '0;
            snap_stalls <= '0;
        end else if (ring_request != ring_acknowledge) begin
            ring_acknowledge <= ring_request;
            primed <= 1'b1;
            if (primed) begin
                snap_busy <= snapshot_busy;
                snap_enabled <= snapshot_enabled;
                snap_blocks <= snapshot_blocks;
                snap_stalls <= snapshot_stalls;
            end
        end
    end

endmodule
