// Reset synchronizer for one clock domain. The port output asserts as soon as
// the reset pin falls and clears the few handshake flops that face the ports.
// The logic output is resynchronized on both edges, so the rest of the domain
// sees a reset that is synchronous to its clock two cycles later.

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    output logic port_rst_n,
    output logic logic_rst
);

    logic release_stage1;
    logic release_stage2;
    logic assert_stage1;
    logic assert_stage2;

    // asynchronous assertion, release after two clocks
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            release_stage1 <= 1'b0;
            release_stage2 <= 1'b0;
        end else begin
            release_stage1 <= 1'b1;
            release_stage2 <= release_stage1;
        end
    end

    // The second pair samples the port reset like any foreign level, so that
    // no flop of the domain sees the reset change close to its clock edge.
    always_ff @(posedge clk) begin
        assert_stage1 <= ~release_stage2;
        assert_stage2 <= assert_stage1;
    end

    assign port_rst_n = release_stage2;
    assign logic_rst = assert_stage2;

endmodule
