// ==========================================================================
// asf_top_counters.v : event counters and their snapshot
// ==========================================================================

module asf_top_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         event_beat,
    input  wire         event_drop,
    input  wire [3:0]   event_candidate,
    input  wire         event_result,
    input  wire         event_pass,
    input  wire         event_record,
    input  wire         event_split,
    input  wire [3:0]   event_tail_drop,
    input  wire [3:0]   event_stall,
    input  wire         snapshot,
    output reg  [287:0] snapshot_data
);

    wire       snapshot_clk;

    reg        beat;
    reg        drop;
    reg  [2:0] candidates;
    reg        result;
    reg        pass;
    reg        record;
    reg        split;
    reg  [2:0] tail_drops;
    reg  [2:0] stalls;
    reg [31:0] count_beats;
    reg [31:0] count_dropped;
    reg [31:0] count_candidates;
    reg [31:0] count_results;
    reg [31:0] count_passed;
    reg [31:0] count_records;
    reg [31:0] count_splits;
    reg [31:0] count_tail_drops;
    reg [31:0] count_stalls;

    // registered events, lane pulses summed
    always @(posedge clk) begin
        if (!rst_n) begin
            beat       <= 1'b0;
            drop       <= 1'b0;
            candidates <= 3'd0;
            result     <= 1'b0;
            pass       <= 1'b0;
            record     <= 1'b0;
            split      <= 1'b0;
            tail_drops <= 3'd0;
            stalls     <= 3'd0;
        end else begin
            beat       <= event_beat;
            drop       <= event_drop;
            candidates <= {2'b00, event_candidate[0]} + {2'b00, event_candidate[1]}
                        + {2'b00, event_candidate[2]} + {2'b00, event_candidate[3]};
            result     <= event_result;
            pass       <= event_pass;
            record     <= event_record;
            split      <= event_split;
            tail_drops <= {2'b00, event_tail_drop[0]} + {2'b00, event_tail_drop[1]}
                        + {2'b00, event_tail_drop[2]} + {2'b00, event_tail_drop[3]};
            stalls     <= {2'b00, event_stall[0]} + {2'b00, event_stall[1]}
                        + {2'b00, event_stall[2]} + {2'b00, event_stall[3]};
        end
    end

    // counters
    always @(posedge clk) begin
        if (!rst_n) begin
            count_beats      <= 32'd0;
            count_dropped    <= 32'd0;
            count_candidates <= 32'd0;
            count_results    <= 32'd0;
            count_passed     <= 32'd0;
            count_records    <= 32'd0;
            count_splits     <= 32'd0;
            count_tail_drops <= 32'd0;
            count_stalls     <= 32'd0;
        end else begin
            count_beats      <= count_beats + {31'd0, beat};
            count_dropped    <= count_dropped + {31'd0, drop};
            count_candidates <= count_candidates + {29'd0, candidates};
            count_results    <= count_results + {31'd0, result};
            count_passed     <= count_passed + {31'd0, pass};
            count_records    <= count_records + {31'd0, record};
            count_splits     <= count_splits + {31'd0, split};
            count_tail_drops <= count_tail_drops + {29'd0, tail_drops};
            count_stalls     <= count_stalls + {29'd0, stalls};
        end
    end

    // snapshot, held until the next SNAPSHOT command
    asf_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot_data <= {count_stalls, count_tail_drops, count_splits,
                          count_records, count_passed, count_results,
                          count_candidates, count_dropped, count_beats};
    end

endmodule
