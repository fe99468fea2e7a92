// Result record, output register and the core-side figures for the ring.
// Each finished precision fills its fields of the record, and the record
// moves to the output register once the quarter entries are in the table and
// the register is empty. Two results fit (one in the record, one at the
// port), and no block starts while two are counted.

module result_out (
    input  logic         clk,
    input  logic         port_rst_n,
    input  logic         rst,
    input  logic         scan_en,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [127:0] res_data,

    // block accounting
    input  logic         start,
    output logic         result_slot_free,

    // bests of a finished precision
    input  logic         best_valid,
    input  logic [1:0]   best_precision,
    input  logic [7:0]   best_x,
    input  logic [7:0]   best_y,
    input  logic [19:0]  best_cost,
    input  logic [5:0]   back_position,
    input  logic [6:0]   back_start_x,
    input  logic [6:0]   back_start_y,
    input  logic         writes_done,

    // figures for the ring
    output logic         core_busy,
    output logic [15:0]  core_blocks,
    output logic [15:0]  core_stalls
);

    logic         gated_clk;
    logic         transfer;
    logic         stall;
    logic         load;
    logic [1:0]   outstanding;
    logic         record_ready;
    logic [125:0] record;
    logic [5:0]   offset_x;
    logic [5:0]   offset_y;
    logic [17:0]  saturated_cost;

    assign transfer = res_valid & res_ready;
    assign stall = res_valid & ~res_ready;
    assign load = record_ready & ~res_valid;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (best_valid | load | rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // record
    assign offset_x = 6'(best_x - {1'b0, back_start_x});
    assign offset_y = 6'(best_y - {1'b0, back_start_y});
    assign saturated_cost = (best_cost > 20'd262143) ? 18'h3ffff : best_cost[17:0];

    // Each precision's field is written under its own decoded enable. An
    // indexed part-select by best_precision would become a shift with a
    // negative base in the netlist that Yosys writes, which Verilator reads
    // as zeros.
    always_ff @(posedge gated_clk) begin
        if (best_valid) begin
            record[5:0] <= back_position;
        end
        for (int field = 0; field < 4; field++) begin
            if (best_valid && (best_precision == 2'(field))) begin
                record[6 + 30*field +: 30] <= {saturated_cost, offset_y, offset_x};
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (load) begin
            res_data <= {2'b00, record};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            record_ready <= 1'b0;
        end else if (writes_done) begin
            record_ready <= 1'b1;
        end else if (load) begin
            record_ready <= 1'b0;
        end
    end

    // output handshake
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            res_valid <= 1'b0;
        end else if (rst) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= load | (res_valid & ~res_ready);
        end
    end

    // blocks from start to transfer
    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding <= 2'd0;
        end else begin
            outstanding <= outstanding + 2'(start) - 2'(transfer);
        end
    end

    assign result_slot_free = outstanding != 2'd2;
    assign core_busy = outstanding != 2'd0;

    // ring figures
    // The handshake is registered before it is counted, because res_ready
    // arrives late in the cycle and a 16-bit increment behind it misses the
    // period. The counters then lag the port by one cycle.
    logic transfer_seen;
    logic stall_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            transfer_seen <= 1'b0;
            stall_seen <= 1'b0;
            core_blocks <= 16'd0;
            core_stalls <= 16'd0;
        end else begin
            transfer_seen <= transfer;
            stall_seen <= stall;
            core_blocks <= core_blocks + 16'(transfer_seen);
            core_stalls <= core_stalls + 16'(stall_seen);
        end
    end

endmodule
