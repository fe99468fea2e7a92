// Four-state reset check: no handshake output of amaryllis is X or Z after
// reset, and scan_out's value in every core_clk cycle from the start

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 0.84175;
    localparam real RING_PERIOD = 10.0;
    localparam int RESET_RING_CYCLES = 8;
    localparam int RUN_RING_CYCLES = 48;
    localparam int SYNC_CYCLES = 2;
    localparam int CORE_OUTPUTS = 5;
    localparam int RING_OUTPUTS = 2;

    logic         core_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         core_rst_n;
    logic         ring_rst_n;
    logic         cmd_valid;
    logic         cmd_ready;
    logic [95:0]  cmd_data;
    logic         win_tvalid;
    logic         win_tready;
    logic [159:0] win_tdata;
    logic         win_tlast;
    logic         src_tvalid;
    logic         src_tready;
    logic [159:0] src_tdata;
    logic         src_tlast;
    logic         res_valid;
    logic         res_ready;
    logic [127:0] res_data;
    logic         cost_req;
    logic [9:0]   cost_addr;
    logic         cost_ack;
    logic [63:0]  cost_data;
    logic         ring_in_valid;
    logic         ring_in_ready;
    logic [31:0]  ring_in_data;
    logic         ring_out_valid;
    logic         ring_out_ready;
    logic [31:0]  ring_out_data;
    logic         scan_en;
    logic         scan_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    amaryllis dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_data       (cmd_data),
        .win_tvalid     (win_tvalid),
        .win_tready     (win_tready),
        .win_tdata      (win_tdata),
        .win_tlast      (win_tlast),
        .src_tvalid     (src_tvalid),
        .src_tready     (src_tready),
        .src_tdata      (src_tdata),
        .src_tlast      (src_tlast),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .cost_req       (cost_req),
        .cost_addr      (cost_addr),
        .cost_ack       (cost_ack),
        .cost_data      (cost_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // Outputs under check, bit i named by core_name(i) or ring_name(i)
    logic [CORE_OUTPUTS-1:0] core_outputs;
    logic [RING_OUTPUTS-1:0] ring_outputs;
    assign core_outputs = {cost_ack, res_valid, src_tready, win_tready, cmd_ready};
    assign ring_outputs = {ring_out_valid, ring_in_ready};

    function automatic string core_name(input int index);
        case (index)
            0: return "cmd_ready";
            1: return "win_tready";
            2: return "src_tready";
            3: return "res_valid";
            default: return "cost_ack";
        endcase
    endfunction

    function automatic string ring_name(input int index);
        return index == 0 ? "ring_in_ready" : "ring_out_valid";
    endfunction

    // Sampled mid-cycle, once each domain's synchronizer has released
    logic core_checking = 1'b0;
    logic ring_checking = 1'b0;
    int core_checked = 0;
    int ring_checked = 0;
    int core_unknown [CORE_OUTPUTS];
    int ring_unknown [RING_OUTPUTS];
    real core_first [CORE_OUTPUTS];
    real ring_first [RING_OUTPUTS];

    initial begin
        for (int i = 0; i < CORE_OUTPUTS; i++) begin
            core_unknown[i] = 0;
        end
        for (int i = 0; i < RING_OUTPUTS; i++) begin
            ring_unknown[i] = 0;
        end
    end

    always @(negedge core_clk) begin
        if (core_checking) begin
            core_checked++;
            for (int i = 0; i < CORE_OUTPUTS; i++) begin
                if (core_outputs[i] !== 1'b0 && core_outputs[i] !== 1'b1) begin
                    if (core_unknown[i] == 0) begin
                        core_first[i] = $realtime;
                    end
                    core_unknown[i]++;
                end
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checking) begin
            ring_checked++;
            for (int i = 0; i < RING_OUTPUTS; i++) begin
                if (ring_outputs[i] !== 1'b0 && ring_outputs[i] !== 1'b1) begin
                    if (ring_unknown[i] == 0) begin
                        ring_first[i] = $realtime;
                    end
                    ring_unknown[i]++;
                end
            end
        end
    end

    // scan_out in every core_clk cycle from the first edge, reset included:
    // the RTL ties it to 0 until the chains are stitched, while a stitched
    // netlist gives the chains' last flops there, which the script does not
    // judge
    int scan_checked = 0;
    int scan_nonzero = 0;
    real scan_first = 0.0;
    logic [15:0] scan_first_value = '0;

    always @(negedge core_clk) begin
        scan_checked++;
        if (scan_out !== 16'h0000) begin
            if (scan_nonzero == 0) begin
                scan_first = $realtime;
                scan_first_value = scan_out;
            end
            scan_nonzero++;
        end
    end

    task automatic report(input string name, input string clock, input int checked, input int unknown,
                          input real first);
        if (unknown > 0) begin
            $display("PORT %s %s checked %0d unknown %0d first_ns %.3f", name, clock, checked, unknown, first);
        end else begin
            $display("PORT %s %s checked %0d unknown 0 first_ns none", name, clock, checked);
        end
    endtask

    // Idle inputs, both resets held, then released together between edges.
    // The sinks' readies are low for the first half of the run and high for
    // the second, so that a handshake flop holding its own X shows either way.
    initial begin
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        cmd_valid = 1'b0;
        cmd_data = '0;
        win_tvalid = 1'b0;
        win_tdata = '0;
        win_tlast = 1'b0;
        src_tvalid = 1'b0;
        src_tdata = '0;
        src_tlast = 1'b0;
        res_ready = 1'b0;
        cost_req = 1'b0;
        cost_addr = '0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        ring_out_ready = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;

        repeat (RESET_RING_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("RELEASE %.3f", $realtime);

        fork
            begin
                repeat (SYNC_CYCLES) @(posedge core_clk);
                core_checking = 1'b1;
            end
            begin
                repeat (SYNC_CYCLES) @(posedge ring_clk);
                ring_checking = 1'b1;
            end
        join

        repeat (RUN_RING_CYCLES / 2) @(posedge ring_clk);
        res_ready = 1'b1;
        ring_out_ready = 1'b1;
        repeat (RUN_RING_CYCLES / 2) @(posedge ring_clk);

        for (int i = 0; i < CORE_OUTPUTS; i++) begin
            report(core_name(i), "core_clk", core_checked, core_unknown[i], core_first[i]);
        end
        for (int i = 0; i < RING_OUTPUTS; i++) begin
            report(ring_name(i), "ring_clk", ring_checked, ring_unknown[i], ring_first[i]);
        end
        if (scan_nonzero > 0) begin
            $display("SCAN_OUT checked %0d other_than_zero %0d first_ns %.3f first_value %b", scan_checked,
                     scan_nonzero, scan_first, scan_first_value);
        end else begin
            $display("SCAN_OUT checked %0d other_than_zero 0 first_ns none first_value none", scan_checked);
        end
        $display("END %.3f", $realtime);
        $finish;
    end

endmodule
