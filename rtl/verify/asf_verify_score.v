// ==========================================================================
// asf_verify_score.v : column scores, early end and engine result
// ==========================================================================

module asf_verify_score #(
    parameter SLOT_BITS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [4:0]           cfg_threshold,
    input  wire                 fresh,
    input  wire [5:0]           column,
    input  wire [16:1]          pv,
    input  wire [16:0]          mv,
    input  wire [SLOT_BITS-1:0] slot,
    input  wire [SLOT_BITS-1:0] final_slot,
    output wire                 early_end,
    output reg                  result_valid,
    output reg  [SLOT_BITS-1:0] result_slot,
    output reg                  result_pass,
    output reg  [4:0]           result_distance,
    output reg  [5:0]           result_column,
    input  wire                 result_taken
);

    genvar k;

    // rows below the adapter's last row add nothing
    wire [5:0]  keep_limit = 6'd61 - column;
    wire [16:1] keep;
    wire signed [1:0] delta [1:16];
    wire signed [1:0] delta_min [1:16];

    generate
        for (k = 1; k < 17; k = k + 1) begin : g_leaf
            assign keep[k] = (k <= keep_limit);
            assign delta[k] = keep[k] ? {mv[k], pv[k] | mv[k]} : 2'b00;
            assign delta_min[k] = keep[k] ? {mv[k], mv[k]} : 2'b00;
        end
    endgenerate

    // pairs
    wire signed [2:0] pair_sum [0:7];
    wire signed [2:0] pair_min [0:7];

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_pair
            wire signed [2:0] low = {delta[2 * k + 1][1], delta[2 * k + 1]};
            wire signed [2:0] low_min = {delta_min[2 * k + 1][1], delta_min[2 * k + 1]};
            wire signed [2:0] high = {delta[2 * k + 2][1], delta[2 * k + 2]};
            wire signed [2:0] high_min = {delta_min[2 * k + 2][1], delta_min[2 * k + 2]};
            wire signed [2:0] joined = low + high_min;
            assign pair_sum[k] = low + high;
            assign pair_min[k] = (joined < low_min) ? joined : low_min;
        end
    endgenerate

    // groups of four
    wire signed [3:0] quad_sum [0:3];
    wire signed [3:0] quad_min [0:3];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_quad
            wire signed [3:0] low = {pair_sum[2 * k][2], pair_sum[2 * k]};
            wire signed [3:0] low_min = {pair_min[2 * k][2], pair_min[2 * k]};
            wire signed [3:0] high = {pair_sum[2 * k + 1][2], pair_sum[2 * k + 1]};
            wire signed [3:0] high_min = {pair_min[2 * k + 1][2], pair_min[2 * k + 1]};
            wire signed [3:0] joined = low + high_min;
            assign quad_sum[k] = low + high;
            assign quad_min[k] = (joined < low_min) ? joined : low_min;
        end
    endgenerate

    // stage 1: top cell of the band and four partial sums
    reg               s1_valid;
    reg  [5:0]        s1_column;
    reg  [5:0]        s1_top;
    reg  signed [3:0] s1_sum [0:3];
    reg  signed [3:0] s1_min [0:3];

    wire [5:0] top_base = (column == 6'd1) ? 6'd0 : s1_top;
    wire [5:0] top_step = {5'd0, ~mv[0]};
    integer    group;

    always @(posedge clk) begin
        if (fresh)
            s1_top <= top_base + top_step;
        s1_column <= column;
        for (group = 0; group < 4; group = group + 1) begin
            s1_sum[group] <= quad_sum[group];
            s1_min[group] <= quad_min[group];
        end
    end

    // stage 2: halves
    reg               s2_valid;
    reg  [5:0]        s2_column;
    reg  [5:0]        s2_top;
    reg  signed [4:0] s2_sum [0:1];
    reg  signed [4:0] s2_min [0:1];

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_half
            wire signed [4:0] low = {s1_sum[2 * k][3], s1_sum[2 * k]};
            wire signed [4:0] low_min = {s1_min[2 * k][3], s1_min[2 * k]};
            wire signed [4:0] high = {s1_sum[2 * k + 1][3], s1_sum[2 * k + 1]};
            wire signed [4:0] high_min = {s1_min[2 * k + 1][3], s1_min[2 * k + 1]};
            wire signed [4:0] joined = low + high_min;

            always @(posedge clk) begin
                s2_sum[k] <= low + high;
                s2_min[k] <= (joined < low_min) ? joined : low_min;
            end
        end
    endgenerate

    always @(posedge clk) begin
        s2_column <= s1_column;
        s2_top <= s1_top;
    end

    // stage 3: whole column
    reg               s3_valid;
    reg  [5:0]        s3_column;
    reg  [5:0]        s3_top;
    reg  signed [5:0] s3_sum;
    reg  signed [5:0] s3_min;

    wire signed [5:0] whole_low = {s2_sum[0][4], s2_sum[0]};
    wire signed [5:0] whole_low_min = {s2_min[0][4], s2_min[0]};
    wire signed [5:0] whole_high = {s2_sum[1][4], s2_sum[1]};
    wire signed [5:0] whole_high_min = {s2_min[1][4], s2_min[1]};
    wire signed [5:0] whole_joined = whole_low + whole_high_min;

    always @(posedge clk) begin
        s3_column <= s2_column;
        s3_top <= s2_top;
        s3_sum <= whole_low + whole_high;
        s3_min <= (whole_joined < whole_low_min) ? whole_joined : whole_low_min;
    end

    // stage 4: bottom row value and threshold compares
    reg       s4_valid;
    reg [5:0] s4_column;
    reg [5:0] s4_bottom;
    reg       s4_bottom_pass;
    reg       s4_exceeds;

    wire [5:0] threshold = {1'b0, cfg_threshold};
    wire [5:0] bottom_value = s3_top + s3_sum;
    wire [5:0] least_value = s3_top + s3_min;

    always @(posedge clk) begin
        s4_column <= s3_column;
        s4_bottom <= bottom_value;
        s4_bottom_pass <= (bottom_value <= threshold);
        s4_exceeds <= (least_value > threshold);
    end

    // stage valid bits, cleared by an early end
    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            s1_valid <= fresh & ~early_end;
            s2_valid <= s1_valid & ~early_end;
            s3_valid <= s2_valid & ~early_end;
            s4_valid <= s3_valid & ~early_end;
        end
    end

    // decisions
    wire check_column = (s4_column >= 6'd16) & (s4_column <= 6'd44);
    wire bottom_column = (s4_column >= 6'd45);
    wire last_column = (s4_column == 6'd61);

    assign early_end = s4_valid & check_column & s4_exceeds;

    reg  [5:0] best;
    reg  [5:0] best_column;
    reg        best_pass;

    // Distances saturate at 31, so a threshold of 31 passes every result.
    wire       pass_all = &cfg_threshold;
    wire       better = (s4_column == 6'd45) | (s4_bottom < best);
    wire       final_pass = pass_all | (better ? s4_bottom_pass : best_pass);
    wire [5:0] final_least = better ? s4_bottom : best;
    wire [4:0] final_distance = final_least[5] ? 5'd31 : final_least[4:0];
    wire [5:0] final_column = better ? s4_column : best_column;

    always @(posedge clk) begin
        if (s4_valid & bottom_column & better) begin
            best <= s4_bottom;
            best_column <= s4_column;
            best_pass <= s4_bottom_pass;
        end
    end

    // result, failing results end 44 bases after the start
    always @(posedge clk) begin
        if (!rst_n)
            result_valid <= 1'b0;
        else if (early_end | (s4_valid & last_column))
            result_valid <= 1'b1;
        else if (result_taken)
            result_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (early_end) begin
            result_slot <= slot;
            result_pass <= 1'b0;
            result_distance <= 5'd31;
            result_column <= 6'd53;
        end else if (s4_valid & last_column) begin
            result_slot <= final_slot;
            result_pass <= final_pass;
            result_distance <= final_pass ? final_distance : 5'd31;
            result_column <= final_pass ? final_column : 6'd53;
        end
    end

endmodule
