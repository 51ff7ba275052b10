// ==========================================================================
// asf_lane_shifter.v : context select and zeroing, two stages
// ==========================================================================

module asf_lane_shifter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         head_valid,
    input  wire [5:0]   head_shift,
    input  wire         head_first,
    input  wire [225:0] copy_v,
    input  wire [20:0]  copy_base,
    input  wire         copy_tail,
    input  wire [1:0]   copy_group,
    input  wire [7:0]   copy_well,
    output wire         pop,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [167:0] out_data
);

    reg         stage_valid;
    reg [141:0] stage_bases;
    reg [2:0]   stage_fine;
    reg [19:0]  stage_position;
    reg [5:0]   stage_ahead;
    reg [5:0]   stage_after;
    reg         stage_before;
    reg         stage_first;
    reg [7:0]   stage_well;
    wire        stage_clk;

    wire advance = ~stage_valid | out_ready;

    assign pop       = head_valid & advance;
    assign out_valid = stage_valid;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else if (advance)
            stage_valid <= head_valid;
    end

    // Stage 1: shifts of 32, 16 and 8 bases. copy_v holds V[31:143], so the
    // shift relative to it is s - o - 39, from 0 to 49.
    wire [189:0] by32 = head_shift[5] ? {28'd0, copy_v[225:64]} : copy_v[189:0];
    wire [157:0] by16 = head_shift[4] ? by32[189:32]           : by32[157:0];
    wire [141:0] by8  = head_shift[3] ? by16[157:16]           : by16[141:0];

    // Bases past the end of an ended read
    wire [7:0] past_end = {2'b00, copy_group, 4'b0000} + {2'b00, head_shift} - 8'd33;
    wire [5:0] behind_count = (copy_tail & ~past_end[7] & (past_end != 8'd0)) ? past_end[5:0] : 6'd0;

    asf_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // Bases before the read's start, from the position (-34 to 7 gives 42 to 1).
    // The sign, bit 20, leaves as before_start.
    wire [20:0] position    = copy_base + {15'd0, head_shift};
    wire        early_read  = position[20] | (position[19:3] == 17'd0);
    wire [5:0]  ahead_count = early_read ? (6'd8 - position[5:0]) : 6'd0;

    always @(posedge stage_clk) begin
        stage_bases    <= by8;
        stage_fine     <= head_shift[2:0];
        stage_position <= position[19:0];
        stage_ahead    <= ahead_count;
        stage_after    <= behind_count;
        stage_before   <= position[20];
        stage_first    <= head_first;
        stage_well     <= copy_well;
    end

    // Stage 2: shifts of 4, 2 and 1 bases
    wire [133:0] by4 = stage_fine[2] ? stage_bases[141:8]        : stage_bases[133:0];
    wire [129:0] by2 = stage_fine[1] ? by4[133:4]                : by4[129:0];
    wire [127:0] by1 = stage_fine[0] ? by2[129:2]                : by2[127:0];

    wire [127:0] context_bases;

    genvar k;
    generate
        for (k = 0; k < 64; k = k + 1) begin : g_context
            localparam [6:0] INDEX = k;
            wire keep = (INDEX >= {1'b0, stage_ahead}) & ((INDEX + {1'b0, stage_after}) < 7'd64);
            assign context_bases[2*k +: 2] = keep ? by1[2*k +: 2] : 2'b00;
        end
    endgenerate

    assign out_data = {stage_after, 4'd0, stage_before, stage_first, stage_well, stage_position, context_bases};

endmodule
