// ==========================================================================
// asf_lane_tail.v : per-well tail state and idle-slot search
// ==========================================================================

module asf_lane_tail (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  phase,
    input  wire        cfg_enable,
    input  wire [7:0]  read_well,
    input  wire        slot_job,
    input  wire        slot_beat,
    input  wire [7:0]  slot_well,
    input  wire [15:0] slot_index,
    input  wire        slot_first,
    input  wire        slot_last,
    output reg         idle_valid,
    output wire [7:0]  idle_choice,
    output wire [1:0]  idle_shift,
    output reg  [15:0] job_mask,
    output reg         job_current,
    output reg         job_tail,
    output reg  [1:0]  job_group,
    output reg  [15:0] job_index,
    output reg         job_first,
    output reg         job_ends_read,
    output reg  [7:0]  job_well,
    output reg         stat_tail_drop
);

    localparam WELLS = 256;

    wire                 update = slot_job & (phase == 2'd2);
    wire [1:0]           next_state;
    wire [15:0]          next_length;
    wire [1:0]           next_since;
    wire [WELLS*2-1:0]   state_flat;
    wire [WELLS*16-1:0]  length_flat;
    wire [WELLS*2-1:0]   since_flat;
    wire [WELLS-1:0]     pending;

    // Per-well arrays: tail state, ended read length in beats less one, and
    // beats of the next read written since that read ended or the reset.
    genvar w;
    generate
        for (w = 0; w < WELLS; w = w + 1) begin : g_well
            localparam [7:0] INDEX = w;
            wire       entry_clk;
            reg [1:0]  entry_state;
            reg [15:0] entry_length;
            reg [1:0]  entry_since;

            asf_clock_gate u_gate (
                .clk         (clk),
                .enable      (~rst_n | (update & (slot_well == INDEX))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!rst_n)
                    entry_state <= 2'd3;
                else
                    entry_state <= next_state;
            end

            always @(posedge entry_clk) begin
                entry_length <= next_length;
                entry_since  <= next_since;
            end

            assign state_flat[2*w +: 2]    = entry_state;
            assign length_flat[16*w +: 16] = entry_length;
            assign since_flat[2*w +: 2]    = entry_since;
            assign pending[w]              = ~&entry_state;
        end
    endgenerate

    // Entry read in cycle 1 at the slot's well. The entry is written at the
    // end of cycle 2, so the next slot reads the new value. Every entry is
    // clocked during reset and takes its length and count from this copy,
    // so the copy is reset. After two reset cycles no entry is unknown, and
    // every count is 0, which marks each well's read in progress as cut.
    reg [1:0]  state;
    reg [15:0] length;
    reg [1:0]  since;

    always @(posedge clk) begin
        if (!rst_n) begin
            state  <= 2'd3;
            length <= 16'd0;
            since  <= 2'd0;
        end else if (phase == 2'd1) begin
            state  <= state_flat[2*read_well +: 2];
            length <= length_flat[16*read_well +: 16];
            since  <= since_flat[2*read_well +: 2];
        end
    end

    // beat rules
    wire [15:0] index      = slot_index;
    wire        early      = (index[15:2] == 14'd0) & (index[1:0] != 2'd3);
    wire        scan_tail  = early & (state == index[1:0]);
    wire        ahead      = early & (state > index[1:0]);
    wire        lose_beat  = (state != 2'd3) & ~scan_tail & ~ahead;
    wire [1:0]  state_step = (state == 2'd2) ? 2'd3 : state + 2'd1;
    wire [1:0]  beat_state = scan_tail ? state_step : lose_beat ? 2'd3 : state;
    wire [1:0]  since_step = (since == 2'd3) ? 2'd3 : since + 2'd1;

    // A beat that is not a first beat and finds neither a tail pending nor a
    // beat counted belongs to a read cut by the reset. Its count stays 0, it
    // scans nothing, and its last beat leaves no tail pending.
    wire        started    = slot_first | (since != 2'd0) | (state != 2'd3);

    // Idle rule. A well whose next read has already written more beats than
    // the pending group allows has lost that group.
    wire        behind     = since > state;
    wire [1:0]  idle_state = behind ? 2'd3 : state_step;

    assign idle_shift  = state - since;
    assign next_state  = !slot_beat ? idle_state           :
                         slot_last  ? {~started, ~started} :
                                      beat_state;
    assign next_length = (slot_beat & slot_last) ? index : length;
    assign next_since  = !slot_beat             ? since :
                         (slot_last | ~started) ? 2'd0  :
                                                  since_step;

    wire drop = slot_beat ? (lose_beat | (slot_last & (beat_state != 2'd3))) : behind;

    // slot masks
    wire [1:0]  group        = slot_beat ? index[1:0] : state;
    wire        short_read   = (length[15:2] == 14'd0) & (length[1:0] != 2'd3);
    wire [2:0]  reach        = {1'b0, length[1:0]} + {1'b0, group};
    wire [15:0] tail_mask;
    wire [15:0] current_mask;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_slot
            wire inside_tail  = (group != 2'd2) | (i <= 12);
            wire inside_read  = ~short_read | (reach >= 3'd3) | ((reach == 3'd2) & (i >= 7));
            assign tail_mask[i]    = inside_tail & inside_read;
            assign current_mask[i] = (index[15:2] != 14'd0) | ((index[1:0] == 2'd3) & (i >= 7));
        end
    endgenerate

    wire [15:0] mask = !cfg_enable ? 16'd0        :
                       !slot_beat  ? (behind ? 16'd0 : tail_mask) :
                       !started    ? 16'd0        :
                       scan_tail   ? tail_mask    :
                       early       ? 16'd0        :
                                     current_mask;

    // job registers
    always @(posedge clk) begin
        if (update) begin
            job_mask      <= mask;
            job_current   <= slot_beat & ~early;
            job_tail      <= slot_beat ? scan_tail : 1'b1;
            job_group     <= group;
            job_index     <= (slot_beat & ~scan_tail) ? index : length;
            job_first     <= slot_beat & slot_first;
            job_ends_read <= slot_beat & slot_last;
            job_well      <= slot_well;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            stat_tail_drop <= 1'b0;
        else
            stat_tail_drop <= update & drop;
    end

    // Lowest pending well, in cycles 3 and 0. Tail states change only at
    // the end of cycle 2, so the result holds for the next slot's cycle 1.
    function [3:0] lowest;
        input [15:0] bits;
        integer b;
        begin
            lowest = 4'd0;
            for (b = 15; b >= 0; b = b - 1)
                if (bits[b])
                    lowest = b[3:0];
        end
    endfunction

    reg [15:0] group_any;
    reg [63:0] group_low;

    integer q;
    always @(posedge clk) begin
        if (!rst_n)
            group_any <= 16'd0;
        else if (phase == 2'd3) begin
            for (q = 0; q < 16; q = q + 1)
                group_any[q] <= |pending[16*q +: 16];
        end
    end

    always @(posedge clk) begin
        if (phase == 2'd3) begin
            for (q = 0; q < 16; q = q + 1)
                group_low[4*q +: 4] <= lowest(pending[16*q +: 16]);
        end
    end

    wire [3:0] first_group = lowest(group_any);

    always @(posedge clk) begin
        if (!rst_n)
            idle_valid <= 1'b0;
        else if (phase == 2'd0)
            idle_valid <= |group_any;
    end

    assign idle_choice = {first_group, group_low[4*first_group +: 4]};

endmodule
