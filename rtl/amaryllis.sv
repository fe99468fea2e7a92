// Amaryllis-FME top: AMVR refinement of one 16x16 luma block at a time

module amaryllis #(
    parameter int FILTER_COLUMNS = 8
) (
    // clocks and resets
    input  logic         core_clk,
    input  logic         ring_clk,
    input  logic         core_rst_n,
    input  logic         ring_rst_n,

    // command
    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [95:0]  cmd_data,

    // window stream
    input  logic         win_tvalid,
    output logic         win_tready,
    input  logic [159:0] win_tdata,
    input  logic         win_tlast,

    // source stream
    input  logic         src_tvalid,
    output logic         src_tready,
    input  logic [159:0] src_tdata,
    input  logic         src_tlast,

    // result
    output logic         res_valid,
    input  logic         res_ready,
    output logic [127:0] res_data,

    // cost table read port
    input  logic         cost_req,
    input  logic [9:0]   cost_addr,
    output logic         cost_ack,
    output logic [63:0]  cost_data,

    // register ring
    input  logic         ring_in_valid,
    output logic         ring_in_ready,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    input  logic         ring_out_ready,
    output logic [31:0]  ring_out_data,

    // scan
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int PART_BITS = $clog2(16 / FILTER_COLUMNS);

    // resets
    logic                          core_port_rst_n;
    logic                          core_rst;
    logic                          ring_port_rst_n;
    logic                          ring_rst;

    // block start and contexts
    logic                          head_valid;
    logic [95:0]                   head_data;
    logic                          start;
    logic                          core_enable;
    logic                          result_slot_free;
    logic                          window_ready;
    logic                          window_buffer;
    logic                          source_ready;
    logic                          source_buffer;
    logic [9:0]                    front_lambda;
    logic [27:0]                   front_predictor_a;
    logic [27:0]                   front_predictor_b;
    logic [5:0]                    front_position;
    logic [6:0]                    front_start_x;
    logic [6:0]                    front_start_y;
    logic [6:0]                    front_window_x;
    logic [6:0]                    front_window_y;
    logic [5:0]                    back_position;
    logic [6:0]                    back_start_x;
    logic [6:0]                    back_start_y;
    logic [6:0]                    back_window_x;
    logic [6:0]                    back_window_y;

    // candidates
    logic                          cand_valid;
    logic [7:0]                    cand_x;
    logic [7:0]                    cand_y;
    logic [5:0]                    cand_seq;
    logic                          cand_half;
    logic                          cand_parity;
    logic                          cand_window_buffer;
    logic                          cand_source_buffer;
    logic                          cand_take;
    logic                          rate_space;
    logic                          reads_done;
    logic                          reads_done_buffer;

    // window banks
    logic [11:0]                   bank_wr_en;
    logic [35:0]                   bank_wr_addr;
    logic [359:0]                  bank_wr_data;
    logic [11:0]                   bank_rd_en;
    logic [35:0]                   bank_rd_addr;
    logic [719:0]                  bank_rd_data;

    // segment bundle
    logic                          seg_valid;
    logic [239:0]                  seg_luma8;
    logic [239:0]                  seg_half6;
    logic                          seg_set;
    logic [PART_BITS-1:0]          seg_part;
    logic [4:0]                    seg_row;
    logic                          seg_last;
    logic [1:0]                    seg_phase_x;
    logic [1:0]                    seg_phase_y;
    logic [7:0]                    seg_tag;

    // filters
    logic                          luma_h_valid;
    logic [FILTER_COLUMNS*16-1:0]  luma_h_data;
    logic                          half_h_valid;
    logic [FILTER_COLUMNS*16-1:0]  half_h_data;
    logic [7*FILTER_COLUMNS*16-1:0] history;
    logic [FILTER_COLUMNS*10-1:0]  luma_pred;
    logic [FILTER_COLUMNS*10-1:0]  half_pred;

    // source rows and SATD
    logic                          src_rd_valid;
    logic                          src_rd_buffer;
    logic [3:0]                    src_rd_row;
    logic [159:0]                  src_rd_data;
    logic                          satd_valid;
    logic [16:0]                   satd_quad0;
    logic [16:0]                   satd_quad1;
    logic [16:0]                   satd_quad2;
    logic [16:0]                   satd_quad3;
    logic [7:0]                    satd_tag;

    // rate and compare
    logic [15:0]                   rate;
    logic [5:0]                    rate_length;
    logic [7:0]                    rate_x;
    logic [7:0]                    rate_y;
    logic                          best_valid;
    logic [1:0]                    best_precision;
    logic [7:0]                    best_x;
    logic [7:0]                    best_y;
    logic [19:0]                   best_cost;
    logic [3:0][17:0]              quad_cost;
    logic [3:0][7:0]               quad_x;
    logic [3:0][7:0]               quad_y;
    logic [3:0][5:0]               quad_length;
    logic                          block_done;
    logic                          writes_done;

    // ring
    logic                          core_busy;
    logic [15:0]                   core_blocks;
    logic [15:0]                   core_stalls;
    logic                          control_enable;
    logic                          snap_busy;
    logic                          snap_enabled;
    logic [15:0]                   snap_blocks;
    logic [15:0]                   snap_stalls;

    // The chains are stitched after placement, and the engine counts beats
    // instead of reading tlast
    logic                          unused_inputs;
    logic                          unused_satd_parity;

    assign scan_out = 16'd0;
    assign unused_inputs = ^{scan_in, scan_mode, win_tlast, src_tlast};
    assign unused_satd_parity = satd_tag[6];

    // resets
    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_in_n   (core_rst_n),
        .port_rst_n (core_port_rst_n),
        .logic_rst  (core_rst)
    );

    reset_sync u_ring_reset (
        .clk        (ring_clk),
        .rst_in_n   (ring_rst_n),
        .port_rst_n (ring_port_rst_n),
        .logic_rst  (ring_rst)
    );

    // input side
    command_queue u_command_queue (
        .clk        (core_clk),
        .port_rst_n (core_port_rst_n),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .cmd_valid  (cmd_valid),
        .cmd_ready  (cmd_ready),
        .cmd_data   (cmd_data),
        .head_valid (head_valid),
        .head_data  (head_data),
        .pop        (start)
    );

    window_write u_window_write (
        .clk            (core_clk),
        .port_rst_n     (core_port_rst_n),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .win_tvalid     (win_tvalid),
        .win_tready     (win_tready),
        .win_tdata      (win_tdata),
        .window_ready   (window_ready),
        .window_buffer  (window_buffer),
        .start          (start),
        .release_valid  (reads_done),
        .release_buffer (reads_done_buffer),
        .bank_wr_en     (bank_wr_en),
        .bank_wr_addr   (bank_wr_addr),
        .bank_wr_data   (bank_wr_data)
    );

    source_buffer u_source_buffer (
        .clk                (core_clk),
        .port_rst_n         (core_port_rst_n),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .src_tvalid         (src_tvalid),
        .src_tready         (src_tready),
        .src_tdata          (src_tdata),
        .source_ready       (source_ready),
        .source_buffer      (source_buffer),
        .start              (start),
        .satd_valid         (satd_valid),
        .satd_seq           (satd_tag[5:0]),
        .satd_source_buffer (satd_tag[7]),
        .src_rd_valid       (src_rd_valid),
        .src_rd_buffer      (src_rd_buffer),
        .src_rd_row         (src_rd_row),
        .src_rd_data        (src_rd_data)
    );

    // window banks, a ping/pong pair sharing its addresses and write data
    for (genvar bank = 0; bank < 12; bank++) begin : g_window_bank
        window_bank u_bank (
            .clk     (core_clk),
            .rd_en   (bank_rd_en[bank]),
            .rd_addr (bank_rd_addr[6*(bank % 6) +: 6]),
            .rd_data (bank_rd_data[60*bank +: 60]),
            .wr_en   (bank_wr_en[bank]),
            .wr_addr (bank_wr_addr[6*(bank % 6) +: 6]),
            .wr_data (bank_wr_data[60*(bank % 6) +: 60])
        );
    end

    // search and reads
    search_control u_search_control (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .head_valid         (head_valid),
        .head_data          (head_data),
        .window_ready       (window_ready),
        .window_buffer      (window_buffer),
        .source_ready       (source_ready),
        .source_buffer      (source_buffer),
        .core_enable        (core_enable),
        .result_slot_free   (result_slot_free),
        .reads_done         (reads_done),
        .start              (start),
        .front_lambda       (front_lambda),
        .front_predictor_a  (front_predictor_a),
        .front_predictor_b  (front_predictor_b),
        .front_position     (front_position),
        .front_start_x      (front_start_x),
        .front_start_y      (front_start_y),
        .front_window_x     (front_window_x),
        .front_window_y     (front_window_y),
        .best_valid         (best_valid),
        .best_precision     (best_precision),
        .best_x             (best_x),
        .best_y             (best_y),
        .cand_valid         (cand_valid),
        .cand_x             (cand_x),
        .cand_y             (cand_y),
        .cand_seq           (cand_seq),
        .cand_half          (cand_half),
        .cand_parity        (cand_parity),
        .cand_window_buffer (cand_window_buffer),
        .cand_source_buffer (cand_source_buffer),
        .cand_take          (cand_take)
    );

    window_read #(
        .FILTER_COLUMNS (FILTER_COLUMNS)
    ) u_window_read (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .cand_valid         (cand_valid),
        .cand_x             (cand_x),
        .cand_y             (cand_y),
        .cand_seq           (cand_seq),
        .cand_half          (cand_half),
        .cand_parity        (cand_parity),
        .cand_window_buffer (cand_window_buffer),
        .cand_source_buffer (cand_source_buffer),
        .rate_space         (rate_space),
        .cand_take          (cand_take),
        .reads_done         (reads_done),
        .reads_done_buffer  (reads_done_buffer),
        .bank_rd_en         (bank_rd_en),
        .bank_rd_addr       (bank_rd_addr),
        .bank_rd_data       (bank_rd_data),
        .seg_valid          (seg_valid),
        .seg_luma8          (seg_luma8),
        .seg_half6          (seg_half6),
        .seg_set            (seg_set),
        .seg_part           (seg_part),
        .seg_row            (seg_row),
        .seg_last           (seg_last),
        .seg_phase_x        (seg_phase_x),
        .seg_phase_y        (seg_phase_y),
        .seg_tag            (seg_tag)
    );

    // filters and SATD
    interp_luma8 #(
        .FILTER_COLUMNS (FILTER_COLUMNS)
    ) u_interp_luma8 (
        .clk         (core_clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .seg_valid   (seg_valid),
        .seg_luma8   (seg_luma8),
        .seg_set     (seg_set),
        .seg_phase_x (seg_phase_x),
        .seg_phase_y (seg_phase_y),
        .h_valid     (luma_h_valid),
        .h_data      (luma_h_data),
        .history     (history),
        .pred        (luma_pred)
    );

    interp_half6 #(
        .FILTER_COLUMNS (FILTER_COLUMNS)
    ) u_interp_half6 (
        .clk         (core_clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .seg_valid   (seg_valid),
        .seg_half6   (seg_half6),
        .seg_set     (seg_set),
        .seg_phase_x (seg_phase_x),
        .seg_phase_y (seg_phase_y),
        .h_valid     (half_h_valid),
        .h_data      (half_h_data),
        .history     (history),
        .pred        (half_pred)
    );

    filter_history #(
        .FILTER_COLUMNS (FILTER_COLUMNS)
    ) u_filter_history (
        .clk        (core_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .luma_valid (luma_h_valid),
        .luma_data  (luma_h_data),
        .half_valid (half_h_valid),
        .half_data  (half_h_data),
        .history    (history)
    );

    residual_satd #(
        .FILTER_COLUMNS (FILTER_COLUMNS)
    ) u_residual_satd (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .seg_valid     (seg_valid),
        .seg_set       (seg_set),
        .seg_part      (seg_part),
        .seg_row       (seg_row),
        .seg_last      (seg_last),
        .seg_phase_y   (seg_phase_y),
        .seg_tag       (seg_tag),
        .luma_pred     (luma_pred),
        .half_pred     (half_pred),
        .src_rd_valid  (src_rd_valid),
        .src_rd_buffer (src_rd_buffer),
        .src_rd_row    (src_rd_row),
        .src_rd_data   (src_rd_data),
        .satd_valid    (satd_valid),
        .satd_quad0    (satd_quad0),
        .satd_quad1    (satd_quad1),
        .satd_quad2    (satd_quad2),
        .satd_quad3    (satd_quad3),
        .satd_tag      (satd_tag)
    );

    // rate, compare, table and result
    rate_estimate u_rate_estimate (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .cand_push         (cand_take),
        .cand_x            (cand_x),
        .cand_y            (cand_y),
        .cand_seq          (cand_seq),
        .cand_parity       (cand_parity),
        .rate_space        (rate_space),
        .front_lambda      (front_lambda),
        .front_predictor_a (front_predictor_a),
        .front_predictor_b (front_predictor_b),
        .front_position    (front_position),
        .front_start_x     (front_start_x),
        .front_start_y     (front_start_y),
        .front_window_x    (front_window_x),
        .front_window_y    (front_window_y),
        .block_done        (block_done),
        .back_position     (back_position),
        .back_start_x      (back_start_x),
        .back_start_y      (back_start_y),
        .back_window_x     (back_window_x),
        .back_window_y     (back_window_y),
        .satd_valid        (satd_valid),
        .rate              (rate),
        .rate_length       (rate_length),
        .rate_x            (rate_x),
        .rate_y            (rate_y)
    );

    cost_compare u_cost_compare (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .satd_valid     (satd_valid),
        .satd_quad0     (satd_quad0),
        .satd_quad1     (satd_quad1),
        .satd_quad2     (satd_quad2),
        .satd_quad3     (satd_quad3),
        .satd_seq       (satd_tag[5:0]),
        .rate           (rate),
        .rate_length    (rate_length),
        .rate_x         (rate_x),
        .rate_y         (rate_y),
        .best_valid     (best_valid),
        .best_precision (best_precision),
        .best_x         (best_x),
        .best_y         (best_y),
        .best_cost      (best_cost),
        .quad_cost      (quad_cost),
        .quad_x         (quad_x),
        .quad_y         (quad_y),
        .quad_length    (quad_length),
        .block_done     (block_done)
    );

    cost_table u_cost_table (
        .clk            (core_clk),
        .port_rst_n     (core_port_rst_n),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .cost_req       (cost_req),
        .cost_addr      (cost_addr),
        .cost_ack       (cost_ack),
        .cost_data      (cost_data),
        .best_valid     (best_valid),
        .best_precision (best_precision),
        .quad_cost      (quad_cost),
        .quad_x         (quad_x),
        .quad_y         (quad_y),
        .quad_length    (quad_length),
        .back_position  (back_position),
        .back_window_x  (back_window_x),
        .back_window_y  (back_window_y),
        .writes_done    (writes_done)
    );

    result_out u_result_out (
        .clk              (core_clk),
        .port_rst_n       (core_port_rst_n),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_data         (res_data),
        .start            (start),
        .result_slot_free (result_slot_free),
        .best_valid       (best_valid),
        .best_precision   (best_precision),
        .best_x           (best_x),
        .best_y           (best_y),
        .best_cost        (best_cost),
        .back_position    (back_position),
        .back_start_x     (back_start_x),
        .back_start_y     (back_start_y),
        .writes_done      (writes_done),
        .core_busy        (core_busy),
        .core_blocks      (core_blocks),
        .core_stalls      (core_stalls)
    );

    // register ring
    ring_cdc u_ring_cdc (
        .core_clk        (core_clk),
        .core_port_rst_n (core_port_rst_n),
        .core_rst        (core_rst),
        .core_busy       (core_busy),
        .core_blocks     (core_blocks),
        .core_stalls     (core_stalls),
        .core_enable     (core_enable),
        .ring_clk        (ring_clk),
        .ring_port_rst_n (ring_port_rst_n),
        .ring_rst        (ring_rst),
        .ring_enable     (control_enable),
        .snap_busy       (snap_busy),
        .snap_enabled    (snap_enabled),
        .snap_blocks     (snap_blocks),
        .snap_stalls     (snap_stalls)
    );

    ring_node u_ring_node (
        .clk            (ring_clk),
        .port_rst_n     (ring_port_rst_n),
        .rst            (ring_rst),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_data  (ring_out_data),
        .control_enable (control_enable),
        .snap_busy      (snap_busy),
        .snap_enabled   (snap_enabled),
        .snap_blocks    (snap_blocks),
        .snap_stalls    (snap_stalls)
    );

    // The next precision's first bank read issues within six cycles of the
    // previous precision's last SATD. A core reset in those six cycles aborts
    // the block, so a window that spans one is not checked.
    assert property (@(posedge core_clk) disable iff (core_rst)
        !($past(satd_valid & ((satd_tag[5:0] == 6'd8) | (satd_tag[5:0] == 6'd17) | (satd_tag[5:0] == 6'd26)), 6)
          && !$past(core_rst, 6) && !$past(core_rst, 5) && !$past(core_rst, 4)
          && !$past(core_rst, 3) && !$past(core_rst, 2) && !$past(core_rst, 1)
          && !$past(|bank_rd_en, 5) && !$past(|bank_rd_en, 4) && !$past(|bank_rd_en, 3)
          && !$past(|bank_rd_en, 2) && !$past(|bank_rd_en, 1) && !(|bank_rd_en)));

endmodule
