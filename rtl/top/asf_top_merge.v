// ==========================================================================
// asf_top_merge.v : boundary merge table, results to records
// ==========================================================================

module asf_top_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        res_valid,
    output reg         res_ready,
    input  wire [56:0] res_data,
    input  wire [15:0] merge_age,
    input  wire        beat_tick,
    input  wire        flush_request,
    output reg         flush_busy,
    output reg         flush_done,
    input  wire        egress_full,
    output wire        record_push,
    output wire [61:0] record_data
);

    // The table holds a batch end at the rated spacing: the boundaries of
    // the last MERGE_AGE beats stay open while the last reads' tails and
    // the candidates still in flight open more.
    localparam ENTRIES = 80;
    localparam RANK_BITS = 7;
    localparam COUNT_BITS = 7;

    integer i;
    genvar  g;

    // Table: one open boundary at most for each well, ranked by age. The
    // end is kept as its distance from the start, which is 36 to 52 for a
    // passing result, so six bits hold it exactly.
    reg  [ENTRIES-1:0]            entry_valid;
    reg  [ENTRIES*RANK_BITS-1:0]  entry_rank;
    reg  [ENTRIES*2-1:0]          entry_epoch;
    wire [ENTRIES*10-1:0]         entry_well;
    wire [ENTRIES*20-1:0]         entry_start;
    wire [ENTRIES*6-1:0]          entry_span;
    wire [ENTRIES*5-1:0]          entry_distance;
    wire [ENTRIES*6-1:0]          entry_merged;
    wire [ENTRIES*16-1:0]         entry_stamp;
    reg  [COUNT_BITS-1:0]         count;

    // age timebase in accepted beats
    reg          beat;
    reg  [15:0]  now;
    reg          now_last;
    wire         wrap = beat & now_last;

    // operation pipeline: match, read, decide, write
    reg          stage1;
    reg          stage2;
    reg          stage3;
    reg          stage4;
    reg          drain;
    reg  [56:0]  result;
    wire [9:0]   result_well = result[9:0];
    wire [19:0]  result_start = result[29:10];
    wire [19:0]  result_end = result[49:30];
    wire [5:0]   result_span = result_end[5:0] - result_start[5:0];
    wire [4:0]   result_distance = result[54:50];
    wire         result_pass = result[55];
    wire         result_read_first = result[56];
    wire         accept = res_valid & res_ready;
    wire         inflight = stage1 | stage2 | stage3 | stage4;
    wire         stall = stage3 & egress_full;
    wire         drain_start;

    // stage 1: match by well
    reg  [ENTRIES-1:0]  match;
    reg  [ENTRIES-1:0]  oldest;
    wire [ENTRIES-1:0]  free = ~entry_valid & (entry_valid + {{(ENTRIES-1){1'b0}}, 1'b1});
    reg  [ENTRIES-1:0]  match_q;
    reg  [ENTRIES-1:0]  free_q;
    reg                 full_q;

    // stage 2: read the matching or the oldest entry
    wire                  hit = ~drain & (|match_q);
    wire [ENTRIES-1:0]    select = hit ? match_q : oldest;
    reg  [9:0]            read_well_next;
    reg  [19:0]           read_start_next;
    reg  [5:0]            read_span_next;
    reg  [4:0]            read_distance_next;
    reg  [5:0]            read_merged_next;
    reg  [RANK_BITS-1:0]  read_rank_next;
    reg                   read_aged_next;
    reg  [15:0]           oldest_stamp_next;
    reg  [1:0]            oldest_epoch_next;

    reg  [ENTRIES-1:0]    select_q;
    reg                   hit_q;
    reg  [9:0]            read_well;
    reg  [19:0]           read_start;
    reg  [5:0]            read_span;
    wire [19:0]           read_end = read_start + {14'd0, read_span};
    reg  [4:0]            read_distance;
    reg  [5:0]            read_merged;
    reg  [RANK_BITS-1:0]  read_rank;
    reg                   read_aged;

    // stage 3: decide
    // Positions wrap at 2^20, so the ranges are compared by the sign of
    // their 20-bit differences, not by the positions' own signs. The span
    // is added in the same sum, which keeps read_end's carry chain out of
    // the decision.
    wire   overlap = ($signed(read_start - result_start + {14'd0, read_span}) >= 20'sd0)
                         & ($signed(result_end - read_start) >= 20'sd0);
    wire                joins = overlap & ~read_aged;
    wire                better = result_distance < read_distance;
    wire                update = ~drain & hit_q & ~result_read_first & result_pass & joins;
    wire                open_new = ~drain & result_pass & ~update;
    wire                split = open_new & ~hit_q & full_q;
    wire                emit = drain | (hit_q & (result_read_first | (result_pass & ~joins))) | split;
    wire [ENTRIES-1:0]  write_select = (drain | hit_q | full_q) ? select_q : free_q;
    reg  [ENTRIES-1:0]  decrement;

    reg                   emit_q;
    reg                   split_q;
    reg                   open_q;
    reg                   update_q;
    reg                   better_q;
    reg  [ENTRIES-1:0]    write_q;
    reg  [ENTRIES-1:0]    decrement_q;
    reg  [RANK_BITS-1:0]  new_rank_q;

    // stage 4: write
    wire [ENTRIES-1:0]  data_enable = {ENTRIES{stage4 & (open_q | update_q)}} & write_q;
    wire [ENTRIES-1:0]  open_enable = {ENTRIES{stage4 & open_q}} & write_q;
    wire [ENTRIES-1:0]  close_enable = {ENTRIES{stage4 & emit_q & ~open_q}} & write_q;
    wire [19:0]         write_start = (open_q | better_q) ? result_start : read_start;
    wire [5:0]   write_span = (open_q | better_q) ? result_span : read_span;
    wire [4:0]   write_distance = (open_q | better_q) ? result_distance : read_distance;
    wire [5:0]   write_merged = open_q ? 6'd1 : ((read_merged == 6'd63) ? 6'd63 : read_merged + 6'd1);

    // age check of the oldest boundary
    reg  [15:0]  oldest_stamp;
    reg  [1:0]   oldest_epoch;
    reg          oldest_any;
    reg  [15:0]  age;
    reg          aged_out;
    reg          age_valid;
    reg          due_q;
    reg  [1:0]   settle;
    wire         due = due_q & (settle == 2'd0);
    wire         age_zero = (merge_age == 16'd0);

    // ----------------------------------------------------------------------
    // Entry storage
    // ----------------------------------------------------------------------

    generate
        for (g = 0; g < ENTRIES; g = g + 1) begin : g_entry
            wire        data_clk;
            wire        open_clk;
            reg  [9:0]  well;
            reg  [15:0] stamp;
            reg  [19:0] start_position;
            reg  [5:0]  span;
            reg  [4:0]  distance;
            reg  [5:0]  merged;

            asf_clock_gate u_data_gate (
                .clk         (clk),
                .enable      (data_enable[g]),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            asf_clock_gate u_open_gate (
                .clk         (clk),
                .enable      (open_enable[g]),
                .test_enable (scan_en),
                .gated_clk   (open_clk)
            );

            always @(posedge data_clk) begin
                start_position <= write_start;
                span           <= write_span;
                distance       <= write_distance;
                merged         <= write_merged;
            end

            always @(posedge open_clk) begin
                well  <= result_well;
                stamp <= now;
            end

            assign entry_well[g*10 +: 10]    = well;
            assign entry_stamp[g*16 +: 16]   = stamp;
            assign entry_start[g*20 +: 20]   = start_position;
            assign entry_span[g*6 +: 6]      = span;
            assign entry_distance[g*5 +: 5]  = distance;
            assign entry_merged[g*6 +: 6]    = merged;
        end
    endgenerate

    // valid, rank and epoch
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= {ENTRIES{1'b0}};
            count       <= {COUNT_BITS{1'b0}};
        end else begin
            entry_valid <= (entry_valid | open_enable) & ~close_enable;
            if (stage4)
                count <= count - {{(COUNT_BITS-1){1'b0}}, emit_q} + {{(COUNT_BITS-1){1'b0}}, open_q};
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (open_enable[i])
                entry_rank[i*RANK_BITS +: RANK_BITS] <= new_rank_q;
            else if (stage4 && decrement_q[i])
                entry_rank[i*RANK_BITS +: RANK_BITS] <= entry_rank[i*RANK_BITS +: RANK_BITS] - 1'b1;
        end
    end

    // The epoch counts wraps of the timebase since the boundary opened, so
    // an age past 65,535 beats is still seen when the record is held up.
    // Epoch 2 is due at any MERGE_AGE, so a boundary opened at MERGE_AGE 0
    // starts there, and stage 3 emits such a boundary instead of merging a
    // later result into it. The age check sees the boundary three cycles
    // after the write, too late to hold off a result taken meanwhile.
    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (open_enable[i])
                entry_epoch[i*2 +: 2] <= {age_zero, wrap & ~age_zero};
            else if (wrap && entry_epoch[i*2 +: 2] != 2'd2)
                entry_epoch[i*2 +: 2] <= entry_epoch[i*2 +: 2] + 2'd1;
        end
    end

    // The beat pulse is registered once more here, at the far end of the
    // slice from the ingress.
    always @(posedge clk) begin
        if (!rst_n) begin
            beat     <= 1'b0;
            now      <= 16'd0;
            now_last <= 1'b0;
        end else begin
            beat <= beat_tick;
            if (beat) begin
                now      <= now + 16'd1;
                now_last <= (now == 16'hFFFE);
            end
        end
    end

    // ----------------------------------------------------------------------
    // Scheduling: flush first, then an aged boundary, then a result
    // ----------------------------------------------------------------------

    assign drain_start = ~accept & ~inflight & (((count != {COUNT_BITS{1'b0}}) & flush_busy) | due);

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1    <= 1'b0;
            stage2    <= 1'b0;
            stage3    <= 1'b0;
            stage4    <= 1'b0;
            res_ready <= 1'b0;
        end else begin
            stage1    <= accept | drain_start;
            stage2    <= stage1;
            stage3    <= stage2 | stall;
            stage4    <= stage3 & ~stall;
            res_ready <= ~accept & ~drain_start & ~stage1 & ~stage2 & ~stall
                       & ~flush_busy & ~flush_request & ~due_q;
        end
    end

    always @(posedge clk) begin
        if (accept)
            result <= res_data;
        if (accept || drain_start)
            drain <= drain_start;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flush_busy <= 1'b0;
            flush_done <= 1'b0;
        end else begin
            flush_done <= 1'b0;
            if (flush_request) begin
                flush_busy <= 1'b1;
            end else if (flush_busy && count == {COUNT_BITS{1'b0}} && !inflight && !egress_full) begin
                flush_busy <= 1'b0;
                flush_done <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Stage 1
    // ----------------------------------------------------------------------

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            match[i]  = entry_valid[i] & (entry_well[i*10 +: 10] == result_well);
            oldest[i] = entry_valid[i] & (entry_rank[i*RANK_BITS +: RANK_BITS] == {RANK_BITS{1'b0}});
        end
    end

    always @(posedge clk) begin
        if (stage1) begin
            match_q <= match;
            free_q  <= free;
            full_q  <= (count == ENTRIES);
        end
    end

    // ----------------------------------------------------------------------
    // Stage 2
    // ----------------------------------------------------------------------

    always @(*) begin
        read_well_next     = 10'd0;
        read_start_next    = 20'd0;
        read_span_next     = 6'd0;
        read_distance_next = 5'd0;
        read_merged_next   = 6'd0;
        read_rank_next     = {RANK_BITS{1'b0}};
        read_aged_next     = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            read_well_next     = read_well_next     | ({10{select[i]}} & entry_well[i*10 +: 10]);
            read_start_next    = read_start_next    | ({20{select[i]}} & entry_start[i*20 +: 20]);
            read_span_next     = read_span_next     | ({6{select[i]}} & entry_span[i*6 +: 6]);
            read_distance_next = read_distance_next | ({5{select[i]}} & entry_distance[i*5 +: 5]);
            read_merged_next   = read_merged_next   | ({6{select[i]}} & entry_merged[i*6 +: 6]);
            read_rank_next     = read_rank_next     | ({RANK_BITS{select[i]}} & entry_rank[i*RANK_BITS +: RANK_BITS]);
            read_aged_next     = read_aged_next     | (select[i] & entry_epoch[i*2 + 1]);
        end
    end

    always @(posedge clk) begin
        if (stage2) begin
            select_q      <= select;
            hit_q         <= hit;
            read_well     <= read_well_next;
            read_start    <= read_start_next;
            read_span     <= read_span_next;
            read_distance <= read_distance_next;
            read_merged   <= read_merged_next;
            read_rank     <= read_rank_next;
            read_aged     <= read_aged_next;
        end
    end

    // ----------------------------------------------------------------------
    // Stage 3
    // ----------------------------------------------------------------------

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1)
            decrement[i] = emit & entry_valid[i] & (entry_rank[i*RANK_BITS +: RANK_BITS] > read_rank);
    end

    always @(posedge clk) begin
        if (stage3 && !stall) begin
            emit_q      <= emit;
            split_q     <= split;
            open_q      <= open_new;
            update_q    <= update;
            better_q    <= better;
            write_q     <= write_select;
            decrement_q <= decrement;
            new_rank_q  <= count[RANK_BITS-1:0] - {{(RANK_BITS-1){1'b0}}, emit};
        end
    end

    // ----------------------------------------------------------------------
    // Stage 4
    // ----------------------------------------------------------------------

    assign record_push = stage4 & emit_q;
    assign record_data = {split_q, read_merged, read_distance, read_end, read_start, read_well};

    // ----------------------------------------------------------------------
    // Age check
    // ----------------------------------------------------------------------

    always @(*) begin
        oldest_stamp_next = 16'd0;
        oldest_epoch_next = 2'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            oldest_stamp_next = oldest_stamp_next | ({16{oldest[i]}} & entry_stamp[i*16 +: 16]);
            oldest_epoch_next = oldest_epoch_next | ({2{oldest[i]}} & entry_epoch[i*2 +: 2]);
        end
    end

    always @(posedge clk) begin
        oldest_stamp <= oldest_stamp_next;
        oldest_epoch <= oldest_epoch_next;
    end

    always @(posedge clk) begin
        age      <= now - oldest_stamp;
        aged_out <= (oldest_epoch == 2'd2) | ((oldest_epoch == 2'd1) & (now >= oldest_stamp));
    end

    // The check takes three cycles, so it is trusted only three cycles
    // after the last write to the table. Results wait while the oldest
    // boundary looks due, or a steady stream of them would restart the wait
    // forever and aged boundaries would pile up into split records.
    always @(posedge clk) begin
        if (!rst_n) begin
            oldest_any <= 1'b0;
            age_valid  <= 1'b0;
            due_q      <= 1'b0;
            settle     <= 2'd0;
        end else begin
            oldest_any <= |entry_valid;
            age_valid  <= oldest_any;
            due_q      <= age_valid & (aged_out | (age >= merge_age));
            if (stage4)
                settle <= 2'd3;
            else if (settle != 2'd0)
                settle <= settle - 2'd1;
        end
    end

endmodule
