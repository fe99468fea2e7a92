// The window packer turns 16-sample beats into 6-sample bank words in the ping
// or pong buffer. Word L = 8 * row + group goes to bank L mod 6 at address
// L div 6, so a beat writes two or three words into distinct banks. The row's
// first word (row_address, row_bank) is tracked incrementally, and the
// samples that straddle two beats wait in a carry register.

module window_write (
    input  logic         clk,
    input  logic         port_rst_n,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         win_tvalid,
    output logic         win_tready,
    input  logic [159:0] win_tdata,

    // buffer hand-over
    output logic         window_ready,
    output logic         window_buffer,
    input  logic         start,
    input  logic         release_valid,
    input  logic         release_buffer,

    // bank write ports, one address and data word per ping/pong pair
    output logic [11:0]  bank_wr_en,
    output logic [35:0]  bank_wr_addr,
    output logic [359:0] bank_wr_data
);

    logic         accept;
    logic         last_beat;
    logic         gated_clk;
    logic         fill_buffer;
    logic [1:0]   full;
    logic [1:0]   full_next;
    logic         fill_next;
    logic [1:0]   beat_phase;
    logic [5:0]   row_address;
    logic [2:0]   row_bank;

    logic         in_valid;
    logic [159:0] in_data;
    logic [1:0]   in_phase;
    logic [5:0]   in_address;
    logic [2:0]   in_bank;
    logic         in_buffer;
    logic [39:0]  carry;

    logic [5:0][59:0] slot_word;
    logic [5:0]   slot_used;
    logic [5:0]   slot_high;

    assign accept = win_tvalid & win_tready;

    // Row 47 starts at word 376, which is address 62 of bank 4
    assign last_beat = accept & (beat_phase == 2'd2) & (row_address == 6'd62) & (row_bank == 3'd4);

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (accept | in_valid | rst),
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
            full_next[release_buffer] = 1'b0;
        end
    end

    assign fill_next = fill_buffer ^ last_beat;

    always_ff @(posedge clk) begin
        if (rst) begin
            full <= 2'b00;
            fill_buffer <= 1'b0;
            window_buffer <= 1'b0;
        end else begin
            full <= full_next;
            fill_buffer <= fill_next;
            window_buffer <= window_buffer ^ start;
        end
    end

    assign window_ready = full[window_buffer];

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            win_tready <= 1'b0;
        end else if (rst) begin
            win_tready <= 1'b0;
        end else begin
            win_tready <= ~full_next[fill_next];
        end
    end

    // beat position
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_phase <= 2'd0;
            row_address <= 6'd0;
            row_bank <= 3'd0;
        end else if (last_beat) begin
            beat_phase <= 2'd0;
            row_address <= 6'd0;
            row_bank <= 3'd0;
        end else if (accept) begin
            if (beat_phase != 2'd2) begin
                beat_phase <= beat_phase + 2'd1;
            end else begin
                beat_phase <= 2'd0;
                if (row_bank == 3'd4) begin
                    row_address <= row_address + 6'd2;
                    row_bank <= 3'd0;
                end else begin
                    row_address <= row_address + 6'd1;
                    row_bank <= row_bank + 3'd2;
                end
            end
        end
    end

    // input register
    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (accept) begin
            in_data <= win_tdata;
            in_phase <= beat_phase;
            in_address <= row_address;
            in_bank <= row_bank;
            in_buffer <= fill_buffer;
        end
    end

    // samples that straddle two beats
    always_ff @(posedge gated_clk) begin
        if (in_valid & (in_phase == 2'd0)) begin
            carry <= in_data[159:120];
        end else if (in_valid & (in_phase == 2'd1)) begin
            carry[19:0] <= in_data[159:140];
        end
    end

    // words of this beat, by group modulo 6
    assign slot_word[0] = (in_phase == 2'd0) ? in_data[59:0] : in_data[99:40];
    assign slot_word[1] = (in_phase == 2'd0) ? in_data[119:60] : in_data[159:100];
    assign slot_word[2] = {in_data[19:0], carry[39:0]};
    assign slot_word[3] = in_data[79:20];
    assign slot_word[4] = in_data[139:80];
    assign slot_word[5] = {in_data[39:0], carry[19:0]};

    always_comb begin
        case (in_phase)
            2'd0: slot_used = 6'b000011;
            2'd1: slot_used = 6'b011100;
            default: slot_used = 6'b100011;
        endcase
    end

    assign slot_high = (in_phase == 2'd2) ? 6'b000011 : 6'b000000;

    // bank write registers
    for (genvar bank = 0; bank < 6; bank++) begin : g_bank
        logic [2:0] slot;

        // row_bank is always even
        always_comb begin
            case (in_bank)
                3'd0: slot = 3'(bank);
                3'd2: slot = 3'((bank + 4) % 6);
                default: slot = 3'((bank + 2) % 6);
            endcase
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                bank_wr_en[bank] <= 1'b0;
                bank_wr_en[bank + 6] <= 1'b0;
            end else begin
                bank_wr_en[bank] <= in_valid & slot_used[slot] & ~in_buffer;
                bank_wr_en[bank + 6] <= in_valid & slot_used[slot] & in_buffer;
            end
        end

        always_ff @(posedge gated_clk) begin
            if (in_valid) begin
                bank_wr_data[60*bank +: 60] <= slot_word[slot];
                bank_wr_addr[6*bank +: 6] <= in_address + 6'((3'(bank) < in_bank) | slot_high[slot]);
            end
        end
    end

endmodule
