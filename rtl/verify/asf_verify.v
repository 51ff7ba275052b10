// ==========================================================================
// asf_verify.v : verify partition, queue, engines and reorder
// ==========================================================================

module asf_verify #(
    parameter ENGINES = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire         cand0_valid,
    output wire         cand0_ready,
    input  wire [167:0] cand0_data,
    input  wire         cand1_valid,
    output wire         cand1_ready,
    input  wire [167:0] cand1_data,
    input  wire         cand2_valid,
    output wire         cand2_ready,
    input  wire [167:0] cand2_data,
    input  wire         cand3_valid,
    output wire         cand3_ready,
    input  wire [167:0] cand3_data,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [56:0]  res_data,
    input  wire [89:0]  cfg_adapter,
    input  wire [4:0]   cfg_threshold,
    output wire         stat_result,
    output wire         stat_pass,
    output wire [8:0]   stat_queue_level,
    output wire [3:0]   engine_count
);

    localparam SLOTS = 2 * ENGINES;
    localparam SLOT_BITS = (SLOTS > 16) ? 5 : (SLOTS > 8) ? 4 : 3;
    localparam RESULT_BITS = SLOT_BITS + 12;

    // scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Constant, so the top can report the engine count without a parameter
    assign engine_count = ENGINES;

    wire [3:0] unused_scan_in = scan_in;

    // holding registers
    wire [3:0]   cand_valid = {cand3_valid, cand2_valid, cand1_valid, cand0_valid};
    wire [671:0] cand_data = {cand3_data, cand2_data, cand1_data, cand0_data};
    wire [3:0]   cand_ready;
    wire [3:0]   hold_valid;
    wire [671:0] hold_data;
    wire [3:0]   hold_take;

    assign cand0_ready = cand_ready[0];
    assign cand1_ready = cand_ready[1];
    assign cand2_ready = cand_ready[2];
    assign cand3_ready = cand_ready[3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            asf_verify_holding u_holding (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .cand_valid (cand_valid[lane]),
                .cand_ready (cand_ready[lane]),
                .cand_data  (cand_data[168 * lane +: 168]),
                .hold_valid (hold_valid[lane]),
                .hold_data  (hold_data[168 * lane +: 168]),
                .hold_take  (hold_take[lane])
            );
        end
    endgenerate

    // queue
    wire         buffer_valid;
    wire [127:0] buffer_context;
    wire [19:0]  buffer_position;
    wire [7:0]   buffer_well;
    wire         buffer_first;
    wire [1:0]   buffer_lane;
    wire [5:0]   buffer_before;
    wire [6:0]   buffer_after_start;
    wire         buffer_mask_second;
    wire         buffer_take;
    wire         dispatch_ready;

    asf_verify_queue u_queue (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .hold_valid         (hold_valid),
        .hold_data          (hold_data),
        .hold_take          (hold_take),
        .buffer_valid       (buffer_valid),
        .buffer_context     (buffer_context),
        .buffer_position    (buffer_position),
        .buffer_well        (buffer_well),
        .buffer_first       (buffer_first),
        .buffer_lane        (buffer_lane),
        .buffer_before      (buffer_before),
        .buffer_after_start (buffer_after_start),
        .buffer_mask_second (buffer_mask_second),
        .dispatch_ready     (dispatch_ready),
        .level              (stat_queue_level)
    );

    // dispatch target, the lowest engine free in the next cycle
    wire [ENGINES-1:0]   engine_free;
    wire [ENGINES-1:0]   engine_free_next;
    wire [ENGINES-1:0]   engine_load;
    wire [ENGINES-1:0]   candidate_free = (engine_free & ~engine_load) | engine_free_next;
    wire [ENGINES-1:0]   lower_free;
    reg  [ENGINES-1:0]   target;
    reg                  target_any;
    wire [SLOT_BITS-1:0] rob_tail;
    wire                 rob_space;

    assign lower_free[0] = 1'b0;

    genvar engine;
    generate
        for (engine = 1; engine < ENGINES; engine = engine + 1) begin : g_lower
            assign lower_free[engine] = lower_free[engine - 1] | candidate_free[engine - 1];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            target <= {ENGINES{1'b0}};
            target_any <= 1'b0;
        end else begin
            target <= candidate_free & ~lower_free;
            target_any <= |candidate_free;
        end
    end

    assign dispatch_ready = rob_space & target_any;

    assign buffer_take = buffer_valid & dispatch_ready;
    assign engine_load = buffer_take ? target : {ENGINES{1'b0}};

    // engines
    wire [ENGINES-1:0]             result_valid;
    wire [ENGINES*RESULT_BITS-1:0] result_data;
    wire [ENGINES-1:0]             result_taken;

    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : g_engine
            asf_verify_engine #(
                .SLOT_BITS (SLOT_BITS)
            ) u_engine (
                .clk              (clk),
                .rst_n            (rst_n),
                .scan_en          (scan_en),
                .cfg_adapter      (cfg_adapter),
                .cfg_threshold    (cfg_threshold),
                .load             (engine_load[engine]),
                .load_context     (buffer_context),
                .load_before      (buffer_before),
                .load_after_start (buffer_after_start),
                .load_mask_second (buffer_mask_second),
                .load_slot        (rob_tail),
                .free             (engine_free[engine]),
                .free_next        (engine_free_next[engine]),
                .result_valid     (result_valid[engine]),
                .result_slot      (result_data[RESULT_BITS * engine + 12 +: SLOT_BITS]),
                .result_pass      (result_data[RESULT_BITS * engine + 11]),
                .result_distance  (result_data[RESULT_BITS * engine + 6 +: 5]),
                .result_column    (result_data[RESULT_BITS * engine +: 6]),
                .result_taken     (result_taken[engine])
            );
        end
    endgenerate

    // reorder buffer
    asf_verify_rob #(
        .ENGINES   (ENGINES),
        .SLOT_BITS (SLOT_BITS)
    ) u_rob (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .allocate      (buffer_take),
        .allocate_data ({buffer_first, buffer_position, buffer_well, buffer_lane}),
        .tail          (rob_tail),
        .space         (rob_space),
        .engine_valid  (result_valid),
        .engine_result (result_data),
        .engine_taken  (result_taken),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .stat_result   (stat_result),
        .stat_pass     (stat_pass)
    );

endmodule
