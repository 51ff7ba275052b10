// ==========================================================================
// asf_lane_kmer.v : k-mer hash, seed lookup and compare
// ==========================================================================

module asf_lane_kmer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         stall,
    input  wire         job_load,
    input  wire [51:0]  job_kmers,
    input  wire [15:0]  job_mask,
    input  wire         job_current,
    input  wire         job_first,
    input  wire         job_ends_read,
    input  wire [7:0]   job_well,
    input  wire [1:0]   alloc_vidx,
    output wire         transfer,
    output wire         path_free_next,
    output wire [3:0]   lookup_enable,
    output wire [23:0]  lookup_bucket,
    output wire [2:0]   reserve_count,
    input  wire [111:0] seed_read_data,
    output wire [2:0]   release_count,
    output reg          insert_valid,
    output reg  [3:0]   insert_hit,
    output reg  [23:0]  insert_shift,
    output reg  [1:0]   insert_vidx,
    output reg  [7:0]   insert_well,
    output reg          insert_first,
    output reg          insert_ends_read,
    output reg          insert_current,
    output reg          insert_last,
    output wire [2:0]   insert_count
);

    // scan job
    reg        job_waiting;
    reg        scan_active;
    reg [1:0]  scan_group;
    reg [51:0] scan_kmers;
    reg [15:0] scan_mask;
    reg [1:0]  scan_vidx;
    reg [7:0]  scan_well;
    reg        scan_first;
    reg        scan_ends_read;
    reg        scan_current;
    wire       scan_clk;

    wire lookup = scan_active & ~stall;

    assign transfer = job_waiting & ~stall & (~scan_active | (scan_group == 2'd3));

    always @(posedge clk) begin
        if (!rst_n)
            job_waiting <= 1'b0;
        else if (job_load)
            job_waiting <= 1'b1;
        else if (transfer)
            job_waiting <= 1'b0;
    end

    // Whether a waiting job could leave in the next cycle, for beat_ready
    wire       waiting_next = job_load | (job_waiting & ~transfer);
    wire       active_next  = transfer | (scan_active & ~(lookup & (scan_group == 2'd3)));
    wire [1:0] group_next   = transfer ? 2'd0 : lookup ? scan_group + 2'd1 : scan_group;

    assign path_free_next = ~waiting_next | ~active_next | (group_next == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            scan_active <= 1'b0;
            scan_group  <= 2'd0;
        end else if (transfer) begin
            scan_active <= 1'b1;
            scan_group  <= 2'd0;
        end else if (lookup) begin
            scan_active <= (scan_group != 2'd3);
            scan_group  <= scan_group + 2'd1;
        end
    end

    asf_clock_gate u_scan_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (scan_clk)
    );

    always @(posedge scan_clk) begin
        scan_kmers     <= job_kmers;
        scan_mask      <= job_mask;
        scan_vidx      <= alloc_vidx;
        scan_well      <= job_well;
        scan_first     <= job_first;
        scan_ends_read <= job_ends_read;
        scan_current   <= job_current;
    end

    // lookup: four k-mers of the group, copy j serves slot 4g+j
    wire [87:0] kmers;
    wire [3:0]  group_mask = scan_mask[4*scan_group +: 4];

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_lookup
            assign kmers[22*j +: 22] = (scan_group == 2'd0) ? scan_kmers[2*j      +: 22] :
                                       (scan_group == 2'd1) ? scan_kmers[2*(4+j)  +: 22] :
                                       (scan_group == 2'd2) ? scan_kmers[2*(8+j)  +: 22] :
                                                              scan_kmers[2*(12+j) +: 22];

            asf_lane_hash u_hash (
                .kmer   (kmers[22*j +: 22]),
                .bucket (lookup_bucket[6*j +: 6])
            );
        end
    endgenerate

    assign lookup_enable = lookup ? group_mask : 4'd0;
    assign reserve_count = {2'd0, lookup_enable[0]} + {2'd0, lookup_enable[1]} +
                           {2'd0, lookup_enable[2]} + {2'd0, lookup_enable[3]};

    // compare stage
    reg        compare_valid;
    reg [87:0] compare_kmers;
    reg [3:0]  compare_enable;
    reg [1:0]  compare_group;
    reg [1:0]  compare_vidx;
    reg [7:0]  compare_well;
    reg        compare_first;
    reg        compare_ends_read;
    reg        compare_current;

    always @(posedge clk) begin
        if (!rst_n)
            compare_valid <= 1'b0;
        else
            compare_valid <= lookup;
    end

    always @(posedge clk) begin
        if (lookup) begin
            compare_kmers     <= kmers;
            compare_enable    <= group_mask;
            compare_group     <= scan_group;
            compare_vidx      <= scan_vidx;
            compare_well      <= scan_well;
            compare_first     <= scan_first & (scan_group == 2'd0);
            compare_ends_read <= scan_ends_read & (scan_group == 2'd3);
            compare_current   <= scan_current;
        end
    end

    // The seed outputs are compared and captured in the cycle after the read
    // whether or not the lane is stalled, since a seed write in this cycle
    // would change them.
    wire [3:0]  hit;
    wire [23:0] shift;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_compare
            wire [21:0] seed   = seed_read_data[28*j      +: 22];
            wire [5:0]  offset = seed_read_data[28*j + 22 +: 6];
            wire [5:0]  slot   = {2'b00, compare_group, 2'b00} + j;

            assign hit[j] = compare_valid & compare_enable[j] &
                            (seed == compare_kmers[22*j +: 22]) & (offset <= 6'd34);
            assign shift[6*j +: 6] = 6'd34 + slot - offset;
        end
    endgenerate

    // insert stage
    always @(posedge clk) begin
        if (!rst_n)
            insert_valid <= 1'b0;
        else
            insert_valid <= compare_valid;
    end

    reg [3:0] insert_enable;

    always @(posedge clk) begin
        if (compare_valid) begin
            insert_enable    <= compare_enable;
            insert_hit       <= hit;
            insert_shift     <= shift;
            insert_vidx      <= compare_vidx;
            insert_well      <= compare_well;
            insert_first     <= compare_first;
            insert_ends_read <= compare_ends_read;
            insert_current   <= compare_current;
            insert_last      <= (compare_group == 2'd3);
        end
    end

    // Lookups that missed give their reservation back here, a cycle after
    // the compare, to keep the seed read data off the credit counter.
    wire [3:0] miss = insert_valid ? (insert_enable & ~insert_hit) : 4'd0;

    assign release_count = {2'd0, miss[0]} + {2'd0, miss[1]} + {2'd0, miss[2]} + {2'd0, miss[3]};

    assign insert_count = insert_valid ? ({2'd0, insert_hit[0]} + {2'd0, insert_hit[1]} +
                                          {2'd0, insert_hit[2]} + {2'd0, insert_hit[3]}) : 3'd0;

endmodule
