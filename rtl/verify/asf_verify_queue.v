// ==========================================================================
// asf_verify_queue.v : candidate arbiter, SRAM queue and prefetch buffer
// ==========================================================================

module asf_verify_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   hold_valid,
    input  wire [671:0] hold_data,
    output wire [3:0]   hold_take,
    output reg          buffer_valid,
    output reg  [127:0] buffer_context,
    output reg  [19:0]  buffer_position,
    output reg  [7:0]   buffer_well,
    output reg          buffer_first,
    output reg  [1:0]   buffer_lane,
    output reg  [5:0]   buffer_before,
    output reg  [6:0]   buffer_after_start,
    output reg          buffer_mask_second,
    input  wire         dispatch_ready,
    output reg  [8:0]   level
);

    reg  [1:0] first_lane;
    reg  [7:0] write_pointer;
    reg  [7:0] read_pointer;
    reg        read_pending;
    reg        queue_empty;
    reg        queue_deep;

    // round-robin pick, first_lane has the highest priority
    wire [1:0] second_lane = first_lane + 2'd1;
    wire [1:0] third_lane = first_lane + 2'd2;
    wire [2:0] request = {hold_valid[third_lane], hold_valid[second_lane], hold_valid[first_lane]};

    reg  [1:0] pick_offset;

    always @(*) begin
        if (request[0])
            pick_offset = 2'd0;
        else if (request[1])
            pick_offset = 2'd1;
        else if (request[2])
            pick_offset = 2'd2;
        else
            pick_offset = 2'd3;
    end

    wire [1:0] pick_lane = first_lane + pick_offset;
    wire [3:0] pick_onehot = 4'b0001 << pick_lane;

    // The memories have one port. An enqueue goes first, so that a burst of
    // hits moves into the queue at one a cycle, except when the prefetch
    // buffer has run dry with 16 or more queued. That dequeue refills the
    // buffer for the next engine to come free, which would otherwise wait for
    // the end of the burst. One beat's hits (16 at most) into an empty queue
    // still pass at full rate.
    wire refill = queue_deep & ~buffer_valid & ~read_pending;
    wire buffer_take = buffer_valid & dispatch_ready;
    wire enqueue = (|hold_valid) & ~level[8] & ~refill;
    wire dequeue = ~queue_empty & ~read_pending & (~buffer_valid | dispatch_ready) & ~enqueue;

    assign hold_take = enqueue ? pick_onehot : 4'b0000;

    // selected candidate with its lane number
    reg [167:0] pick_data;
    integer lane;

    always @(*) begin
        pick_data = 168'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (pick_onehot[lane])
                pick_data = pick_data | hold_data[168 * lane +: 168];
        end
    end

    wire [191:0] write_word = {22'd0, pick_lane, pick_data};
    wire [191:0] read_word;
    wire         sram_enable = enqueue | dequeue;
    wire [7:0]   sram_address = dequeue ? read_pointer : write_pointer;

    // pointers and level
    wire [8:0] level_next = enqueue ? level + 9'd1 :
                            dequeue ? level - 9'd1 : level;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_lane <= 2'd0;
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            level <= 9'd0;
            queue_empty <= 1'b1;
            queue_deep <= 1'b0;
            read_pending <= 1'b0;
            buffer_valid <= 1'b0;
        end else begin
            if (enqueue) begin
                first_lane <= pick_lane + 2'd1;
                write_pointer <= write_pointer + 8'd1;
            end
            if (dequeue)
                read_pointer <= read_pointer + 8'd1;
            level <= level_next;
            queue_empty <= (level_next == 9'd0);
            queue_deep <= (level_next[8:4] != 5'd0);
            read_pending <= dequeue;
            buffer_valid <= read_pending | (buffer_valid & ~buffer_take);
        end
    end

    // queue memories, one 192-bit word at one address
    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
            asf_sram_256x64 u_sram (
                .clk         (clk),
                .test_enable (scan_en),
                .enable      (sram_enable),
                .write       (enqueue),
                .address     (sram_address),
                .write_data  (write_word[64 * bank +: 64]),
                .read_data   (read_word[64 * bank +: 64])
            );
        end
    endgenerate

    // bases outside the read, from the read data so that dispatch only copies registers
    // A hit before its read's start comes with before_start set. The position
    // alone cannot tell it, because a read of 2^20 bases ends at 0xFFFFF.
    wire [19:0] read_position = read_word[147:128];
    wire        read_before_start = read_word[157];
    wire [5:0]  read_after = read_word[167:162];
    wire        position_low = (read_position[19:3] == 17'd0);
    wire [5:0]  read_before = (read_before_start | position_low) ? (6'd8 - read_position[5:0]) : 6'd0;

    // prefetch buffer, captured the cycle after the read
    wire buffer_clk;

    asf_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_context <= read_word[127:0];
        buffer_position <= read_position;
        buffer_well <= read_word[155:148];
        buffer_first <= read_word[156];
        buffer_lane <= read_word[169:168];
        buffer_before <= read_before;
        buffer_after_start <= 7'd64 - {1'b0, read_after};
        buffer_mask_second <= (read_before > 6'd1) | (read_after == 6'd63);
    end

    wire [26:0] unused_read_word = {read_word[191:170], read_word[161:158], read_word[162]};

endmodule
