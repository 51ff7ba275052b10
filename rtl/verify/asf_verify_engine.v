// ==========================================================================
// asf_verify_engine.v : banded edit distance column engine
// ==========================================================================

module asf_verify_engine #(
    parameter SLOT_BITS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire [89:0]          cfg_adapter,
    input  wire [4:0]           cfg_threshold,
    input  wire                 load,
    input  wire [127:0]         load_context,
    input  wire [5:0]           load_before,
    input  wire [6:0]           load_after_start,
    input  wire                 load_mask_second,
    input  wire [SLOT_BITS-1:0] load_slot,
    output wire                 free,
    output wire                 free_next,
    output wire                 result_valid,
    output wire [SLOT_BITS-1:0] result_slot,
    output wire                 result_pass,
    output wire [4:0]           result_distance,
    output wire [5:0]           result_column,
    input  wire                 result_taken
);

    reg                  busy;
    reg                  fresh;
    reg  [5:0]           column;
    reg  [5:0]           feed_index;
    reg  [16:1]          pv;
    reg  [16:0]          mv;
    reg  [16:0]          match;
    reg  [33:0]          window;
    reg  [14:0]          wild;
    reg  [1:0]           context_base;
    reg                  context_mask;
    reg  [127:0]         context_bases;
    reg  [5:0]           masked_before;
    reg  [6:0]           after_start;
    reg  [SLOT_BITS-1:0] slot;
    reg  [SLOT_BITS-1:0] final_slot;

    wire early_end;
    wire last_column = (column == 6'd60);

    assign free = ~busy;
    assign free_next = busy & (early_end | last_column);

    // run state
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            fresh <= 1'b0;
        end else begin
            if (load)
                busy <= 1'b1;
            else if (early_end | last_column)
                busy <= 1'b0;
            fresh <= busy & ~early_end;
        end
    end

    // candidate fields, written once at dispatch
    wire load_clk;

    asf_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always @(posedge load_clk) begin
        context_bases <= load_context;
        masked_before <= load_before;
        after_start <= load_after_start;
        slot <= load_slot;
    end

    // inputs of the column after next
    wire [127:0] adapter_padded = {38'd0, cfg_adapter};
    wire [1:0]   feed_adapter = adapter_padded[2 * feed_index +: 2];
    wire [1:0]   feed_context = context_bases[2 * feed_index +: 2];
    wire         feed_mask = (feed_index < masked_before) | ({1'b0, feed_index} >= after_start);

    // match vector of the next column, rows above the adapter match anything
    wire [16:0] match_next;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 17; bit_index = bit_index + 1) begin : g_match
            wire equal = context_mask | (window[2 * bit_index +: 2] == context_base);

            if (bit_index < 15) begin : g_wild
                assign match_next[bit_index] = wild[bit_index] | equal;
            end else begin : g_real
                assign match_next[bit_index] = equal;
            end
        end
    endgenerate

    // first two columns from the dispatched candidate
    wire load_mask_first = (load_before != 6'd0);
    wire load_match_bottom = load_mask_first | (cfg_adapter[1:0] == load_context[1:0]);

    // column update, the band moves down one row
    // The cell above the band is taken as one more than its diagonal neighbour
    // (the constant 1 into ph_shift), which leaves every minimum in the band unchanged.
    wire [15:0] pv_in = pv[16:1];
    wire [16:0] mv_in = {1'b0, mv[16:1]};
    wire [16:0] xv = match | mv_in;
    wire [15:0] carry_sum = (match[15:0] & pv_in) + pv_in;
    wire [15:0] xh = (carry_sum ^ pv_in) | match[15:0];
    wire [15:0] ph = mv_in[15:0] | ~(xh | pv_in);
    wire [15:0] mh = pv_in & xh;
    wire [16:0] ph_shift = {ph[15:0], 1'b1};
    wire [16:1] mh_shift = mh;
    wire [16:1] pv_next = mh_shift | ~(xv[16:1] | ph_shift[16:1]);
    wire [16:0] mv_next = ph_shift & xv;

    // column state, gated while idle
    wire core_clk;

    asf_clock_gate u_core_gate (
        .clk         (clk),
        .enable      (busy | load),
        .test_enable (scan_en),
        .gated_clk   (core_clk)
    );

    always @(posedge core_clk) begin
        if (load) begin
            column <= 6'd0;
            feed_index <= 6'd2;
            pv <= 16'd0;
            mv <= 17'd0;
            match <= {load_match_bottom, 16'hffff};
            window[33:30] <= cfg_adapter[3:0];
            wild <= 15'h7fff;
            context_base <= load_context[3:2];
            context_mask <= load_mask_second;
        end else begin
            column <= column + 6'd1;
            feed_index <= feed_index + 6'd1;
            pv <= pv_next;
            mv <= mv_next;
            match <= match_next;
            window[33:30] <= {feed_adapter, window[33:32]};
            wild <= {1'b0, wild[14:1]};
            context_base <= feed_context;
            context_mask <= feed_mask;
        end
        window[29:0] <= window[31:2];
        if (busy & last_column)
            final_slot <= slot;
    end

    // score tracking and result
    asf_verify_score #(
        .SLOT_BITS (SLOT_BITS)
    ) u_score (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_threshold   (cfg_threshold),
        .fresh           (fresh),
        .column          (column),
        .pv              (pv),
        .mv              (mv),
        .slot            (slot),
        .final_slot      (final_slot),
        .early_end       (early_end),
        .result_valid    (result_valid),
        .result_slot     (result_slot),
        .result_pass     (result_pass),
        .result_distance (result_distance),
        .result_column   (result_column),
        .result_taken    (result_taken)
    );

endmodule
