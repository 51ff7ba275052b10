// ==========================================================================
// asf_top_lane_fifo.v : four-entry beat FIFO beside a lane
// ==========================================================================

module asf_top_lane_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [61:0] push_data,
    output reg         beat_valid,
    input  wire        beat_ready,
    output reg  [61:0] beat_data,
    output reg         pop
);

    // The head register drives the lane's pins, three more entries sit
    // behind it in a ring.
    reg  [61:0] ring0;
    reg  [61:0] ring1;
    reg  [61:0] ring2;
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [1:0]  ring_count;

    wire        take = beat_valid & beat_ready;
    wire        head_free = ~beat_valid | take;
    wire        ring_empty = (ring_count == 2'd0);
    wire        ring_read = head_free & ~ring_empty;
    wire        bypass = head_free & ring_empty & push;
    wire        ring_write = push & ~bypass;
    wire [2:0]  ring_enable = {3{ring_write}} & write_pointer;
    wire [61:0] ring_data = ({62{read_pointer[0]}} & ring0)
                          | ({62{read_pointer[1]}} & ring1)
                          | ({62{read_pointer[2]}} & ring2);
    wire [2:0]  ring_clk;

    // ring entries, one clock gate each
    asf_clock_gate u_ring0_gate (
        .clk         (clk),
        .enable      (ring_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (ring_clk[0])
    );

    asf_clock_gate u_ring1_gate (
        .clk         (clk),
        .enable      (ring_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (ring_clk[1])
    );

    asf_clock_gate u_ring2_gate (
        .clk         (clk),
        .enable      (ring_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (ring_clk[2])
    );

    always @(posedge ring_clk[0])
        ring0 <= push_data;

    always @(posedge ring_clk[1])
        ring1 <= push_data;

    always @(posedge ring_clk[2])
        ring2 <= push_data;

    // pointers, one-hot
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'b001;
            read_pointer  <= 3'b001;
            ring_count    <= 2'd0;
        end else begin
            if (ring_write)
                write_pointer <= {write_pointer[1:0], write_pointer[2]};
            if (ring_read)
                read_pointer <= {read_pointer[1:0], read_pointer[2]};
            ring_count <= ring_count + {1'b0, ring_write} - {1'b0, ring_read};
        end
    end

    // head register
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            pop        <= 1'b0;
        end else begin
            if (head_free)
                beat_valid <= ~ring_empty | push;
            pop <= take;
        end
    end

    always @(posedge clk) begin
        if (ring_read)
            beat_data <= ring_data;
        else if (bypass)
            beat_data <= push_data;
    end

endmodule
