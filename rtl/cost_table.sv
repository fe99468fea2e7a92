// The cost table holds one bank per precision, the engine's write queue and
// the read port for mode decision. The four quadrant entries of a finished precision
// are written on consecutive cycles and take the bank ahead of a read, which
// then tries again. The port's request is registered, so in the acknowledge
// cycle and the one after it the register still holds the answered request.

module cost_table (
    input  logic             clk,
    input  logic             port_rst_n,
    input  logic             rst,
    input  logic             scan_en,

    // read port
    input  logic             cost_req,
    input  logic [9:0]       cost_addr,
    output logic             cost_ack,
    output logic [63:0]      cost_data,

    // bests of a finished precision
    input  logic             best_valid,
    input  logic [1:0]       best_precision,
    input  logic [3:0][17:0] quad_cost,
    input  logic [3:0][7:0]  quad_x,
    input  logic [3:0][7:0]  quad_y,
    input  logic [3:0][5:0]  quad_length,
    input  logic [5:0]       back_position,
    input  logic [6:0]       back_window_x,
    input  logic [6:0]       back_window_y,

    // the quarter entries of a block are in the table
    output logic             writes_done
);

    typedef enum logic [1:0] {
        READ_IDLE,
        READ_DATA,
        READ_ACK,
        READ_HOLD
    } read_state_t;

    logic             gated_clk;

    logic [3:0][49:0] entry_data;
    logic [3:0][7:0]  entry_unit;
    logic [2:0]       entry_count;
    logic [1:0]       entry_precision;
    logic             writing;

    logic             request;
    logic [9:0]       request_addr;
    read_state_t      read_state;
    logic [1:0]       read_bank;
    logic             read_issue;

    logic [3:0]       bank_enable;
    logic [3:0]       bank_write;
    logic [3:0][7:0]  bank_addr;
    logic [3:0][63:0] bank_data;

    assign writing = entry_count != 3'd0;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (best_valid | writing | (read_state == READ_DATA) | rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // write queue
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            entry_count <= 3'd0;
        end else if (best_valid) begin
            entry_count <= 3'd4;
        end else if (writing) begin
            entry_count <= entry_count - 3'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (best_valid) begin
            entry_precision <= best_precision;
            for (int quadrant = 0; quadrant < 4; quadrant++) begin
                entry_data[quadrant] <= {quad_length[quadrant],
                                         13'({back_window_y, 6'b000000}) + 13'(quad_y[quadrant]),
                                         13'({back_window_x, 6'b000000}) + 13'(quad_x[quadrant]),
                                         quad_cost[quadrant]};
                entry_unit[quadrant] <= {back_position[5:3], 1'(quadrant / 2), back_position[2:0], 1'(quadrant % 2)};
            end
        end else if (writing) begin
            for (int quadrant = 0; quadrant < 3; quadrant++) begin
                entry_data[quadrant] <= entry_data[quadrant + 1];
                entry_unit[quadrant] <= entry_unit[quadrant + 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            writes_done <= 1'b0;
        end else begin
            writes_done <= (entry_count == 3'd1) & (entry_precision == 2'd3);
        end
    end

    // read port
    always_ff @(posedge clk) begin
        if (rst) begin
            request <= 1'b0;
        end else begin
            request <= cost_req;
        end
    end

    always_ff @(posedge clk) begin
        request_addr <= cost_addr;
    end

    assign read_issue = (read_state == READ_IDLE) & request & ~(writing & (entry_precision == request_addr[9:8]));

    always_ff @(posedge clk) begin
        if (rst) begin
            read_state <= READ_IDLE;
        end else begin
            case (read_state)
                READ_IDLE: begin
                    if (read_issue) begin
                        read_state <= READ_DATA;
                    end
                end
                READ_DATA: read_state <= READ_ACK;
                READ_ACK: read_state <= READ_HOLD;
                default: read_state <= READ_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            read_bank <= request_addr[9:8];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (read_state == READ_DATA) begin
            cost_data <= bank_data[read_bank];
        end
    end

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            cost_ack <= 1'b0;
        end else if (rst) begin
            cost_ack <= 1'b0;
        end else begin
            cost_ack <= read_state == READ_DATA;
        end
    end

    // banks, engine writes first
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign bank_write[bank] = writing & (entry_precision == 2'(bank));
        assign bank_enable[bank] = bank_write[bank] | (read_issue & (request_addr[9:8] == 2'(bank)));
        assign bank_addr[bank] = bank_write[bank] ? entry_unit[0] : request_addr[7:0];

        cost_bank u_bank (
            .clk     (clk),
            .enable  (bank_enable[bank]),
            .write   (bank_write[bank]),
            .addr    (bank_addr[bank]),
            .wr_data ({14'd0, entry_data[0]}),
            .rd_data (bank_data[bank])
        );
    end

endmodule
