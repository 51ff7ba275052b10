// ==========================================================================
// asf_lane_vring.v : ring of four V copies for pending hits
// ==========================================================================

module asf_lane_vring (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         transfer,
    input  wire [225:0] job_v,
    input  wire         job_tail,
    input  wire [1:0]   job_group,
    input  wire [15:0]  job_index,
    input  wire [7:0]   job_well,
    input  wire         insert_valid,
    input  wire [1:0]   insert_vidx,
    input  wire [2:0]   insert_count,
    input  wire         insert_last,
    input  wire         pop,
    input  wire [1:0]   read_vidx,
    output reg  [1:0]   alloc_vidx,
    output reg          vring_full,
    output wire         vring_full_next,
    output wire [225:0] read_v,
    output wire [20:0]  read_base,
    output wire         read_tail,
    output wire [1:0]   read_group,
    output wire [7:0]   read_well
);

    // Position of context base 8 for shift 0 (slot 0, offset 34), in the
    // coordinates of the k-mer's read: 16 x beats - 89. It is kept to 21 bits
    // so that its sign survives at the top of the 20-bit position range.
    wire [16:0] base_beats = {1'b0, job_index} + (job_tail ? {15'd0, job_group} + 17'd1 : 17'd0);
    wire [20:0] job_base   = {base_beats, 4'd0} - 21'd89;

    // Insert and pop counts reach the busy counters a cycle late. A copy then
    // stays busy a cycle longer, which is safe, and the counters stay off the
    // FIFO and shifter paths.
    reg       counted_insert;
    reg [1:0] counted_insert_vidx;
    reg [2:0] counted_insert_count;
    reg       counted_last;
    reg       counted_pop;
    reg [1:0] counted_pop_vidx;

    always @(posedge clk) begin
        if (!rst_n) begin
            counted_insert <= 1'b0;
            counted_pop    <= 1'b0;
        end else begin
            counted_insert <= insert_valid;
            counted_pop    <= pop;
        end
    end

    always @(posedge clk) begin
        counted_insert_vidx  <= insert_vidx;
        counted_insert_count <= insert_count;
        counted_last         <= insert_last;
        counted_pop_vidx     <= read_vidx;
    end

    wire [4*226-1:0] copy_v;
    wire [4*21-1:0]  copy_base;
    wire [3:0]       copy_tail;
    wire [4*2-1:0]   copy_group;
    wire [4*8-1:0]   copy_well;
    wire [3:0]       busy_next;

    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_copy
            localparam [1:0] INDEX = v;
            wire        copy_clk;
            wire        allocate = transfer & (alloc_vidx == INDEX);
            reg [225:0] data;
            reg [20:0]  base;
            reg         tail;
            reg [1:0]   group;
            reg [7:0]   well;
            reg         scanning;
            reg [4:0]   hits;

            asf_clock_gate u_gate (
                .clk         (clk),
                .enable      (allocate),
                .test_enable (scan_en),
                .gated_clk   (copy_clk)
            );

            always @(posedge copy_clk) begin
                data  <= job_v;
                base  <= job_base;
                tail  <= job_tail;
                group <= job_group;
                well  <= job_well;
            end

            // A copy is busy while its job scans and while hits using it
            // remain in the hit FIFO.
            wire [4:0] added   = (counted_insert & (counted_insert_vidx == INDEX)) ? {2'd0, counted_insert_count} : 5'd0;
            wire [4:0] removed = (counted_pop & (counted_pop_vidx == INDEX)) ? 5'd1 : 5'd0;

            wire       scanning_next = allocate | (scanning & ~(counted_insert & counted_last & (counted_insert_vidx == INDEX)));
            wire [4:0] hits_next     = hits + added - removed;

            always @(posedge clk) begin
                if (!rst_n) begin
                    scanning <= 1'b0;
                    hits     <= 5'd0;
                end else begin
                    scanning <= scanning_next;
                    hits     <= hits_next;
                end
            end

            assign copy_v[226*v +: 226]  = data;
            assign copy_base[21*v +: 21] = base;
            assign copy_tail[v]          = tail;
            assign copy_group[2*v +: 2]  = group;
            assign copy_well[8*v +: 8]   = well;
            assign busy_next[v]          = scanning_next | (hits_next != 5'd0);
        end
    endgenerate

    // The next job takes the lowest free copy. A copy whose beat had many
    // hits stays busy while they drain, and the beats behind it need not wait.
    wire [1:0] alloc_next = ~busy_next[0] ? 2'd0 :
                            ~busy_next[1] ? 2'd1 :
                            ~busy_next[2] ? 2'd2 : 2'd3;

    assign vring_full_next = &busy_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_vidx <= 2'd0;
            vring_full <= 1'b0;
        end else begin
            alloc_vidx <= alloc_next;
            vring_full <= vring_full_next;
        end
    end

    // read port
    assign read_v     = copy_v[226*read_vidx +: 226];
    assign read_base  = copy_base[21*read_vidx +: 21];
    assign read_tail  = copy_tail[read_vidx];
    assign read_group = copy_group[2*read_vidx +: 2];
    assign read_well  = copy_well[8*read_vidx +: 8];

endmodule
