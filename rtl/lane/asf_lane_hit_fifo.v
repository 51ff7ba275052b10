// ==========================================================================
// asf_lane_hit_fifo.v : 32-entry hit FIFO and first-hit flags
// ==========================================================================

module asf_lane_hit_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        insert_valid,
    input  wire [3:0]  insert_hit,
    input  wire [23:0] insert_shift,
    input  wire [1:0]  insert_vidx,
    input  wire [7:0]  insert_well,
    input  wire        insert_first,
    input  wire        insert_ends_read,
    input  wire        insert_current,
    input  wire [2:0]  reserve_count,
    input  wire [2:0]  release_count,
    input  wire        pop,
    output reg         head_valid,
    output reg  [1:0]  head_vidx,
    output reg  [5:0]  head_shift,
    output reg         head_first,
    output reg         credit_low,
    output wire        credit_low_next
);

    localparam DEPTH = 32;

    // First-hit flags, in job order. A job that is not a current-read job
    // can only hit in tail slots, so its hits claim the tail-first flag.
    reg  [255:0] read_first;
    reg  [255:0] tail_first;
    wire         read_flag  = read_first[insert_well];
    wire         tail_flag  = tail_first[insert_well];
    wire         any_hit    = insert_valid & (|insert_hit);
    wire         claim      = any_hit & insert_current;
    wire         tail_claim = any_hit & ~insert_current;
    wire         flag       = insert_current ? read_flag : tail_flag;

    always @(posedge clk) begin
        if (!rst_n)
            read_first <= 256'd0;
        else if (insert_valid & insert_first)
            read_first[insert_well] <= 1'b1;
        else if (claim)
            read_first[insert_well] <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            tail_first <= 256'd0;
        else if (insert_valid & insert_ends_read)
            tail_first[insert_well] <= read_flag & ~claim;
        else if (tail_claim)
            tail_first[insert_well] <= 1'b0;
    end

    // compaction of up to four hits
    wire [3:0] leading = insert_hit & ~{insert_hit[2:0], 1'b0} & ~{insert_hit[1:0], 2'b0} &
                         ~{insert_hit[0], 3'b0};
    wire [2:0] prefix1 = {2'd0, insert_hit[0]};
    wire [2:0] prefix2 = prefix1 + {2'd0, insert_hit[1]};
    wire [2:0] prefix3 = prefix2 + {2'd0, insert_hit[2]};
    wire [2:0] count   = prefix3 + {2'd0, insert_hit[3]};

    reg  [5:0] write_pointer;
    reg  [5:0] read_pointer;
    reg  [8:0] entry [0:DEPTH-1];

    wire [4:0] target0 = write_pointer[4:0];
    wire [4:0] target1 = write_pointer[4:0] + {2'd0, prefix1};
    wire [4:0] target2 = write_pointer[4:0] + {2'd0, prefix2};
    wire [4:0] target3 = write_pointer[4:0] + {2'd0, prefix3};

    wire [8:0] data0 = {insert_vidx, insert_shift[5:0],   flag & leading[0]};
    wire [8:0] data1 = {insert_vidx, insert_shift[11:6],  flag & leading[1]};
    wire [8:0] data2 = {insert_vidx, insert_shift[17:12], flag & leading[2]};
    wire [8:0] data3 = {insert_vidx, insert_shift[23:18], flag & leading[3]};

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            localparam [4:0] INDEX = e;
            wire select0 = insert_valid & insert_hit[0] & (target0 == INDEX);
            wire select1 = insert_valid & insert_hit[1] & (target1 == INDEX);
            wire select2 = insert_valid & insert_hit[2] & (target2 == INDEX);
            wire select3 = insert_valid & insert_hit[3] & (target3 == INDEX);

            always @(posedge clk) begin
                if (select0 | select1 | select2 | select3)
                    entry[e] <= ({9{select0}} & data0) | ({9{select1}} & data1) |
                                ({9{select2}} & data2) | ({9{select3}} & data3);
            end
        end
    endgenerate

    // The head register takes the oldest entry, so the shifter starts from
    // a register. A hit leaves the FIFO when the shifter takes the head.
    wire stored    = (write_pointer != read_pointer);
    wire head_load = stored & (~head_valid | pop);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
            head_valid    <= 1'b0;
        end else begin
            if (insert_valid)
                write_pointer <= write_pointer + {3'd0, count};
            if (head_load)
                read_pointer <= read_pointer + 6'd1;
            if (head_load)
                head_valid <= 1'b1;
            else if (pop)
                head_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (head_load)
            {head_vidx, head_shift, head_first} <= entry[read_pointer[4:0]];
    end

    // Credits count entries neither filled nor reserved by a lookup in
    // flight, so the compare and insert stages never wait.
    reg  [5:0] credits;
    wire [5:0] credits_next = credits - {3'd0, reserve_count} + {3'd0, release_count} + {5'd0, head_load};

    assign credit_low_next = (credits_next < 6'd8);

    always @(posedge clk) begin
        if (!rst_n) begin
            credits    <= 6'd32;
            credit_low <= 1'b0;
        end else begin
            credits    <= credits_next;
            credit_low <= credit_low_next;
        end
    end

endmodule
