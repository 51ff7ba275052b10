// ==========================================================================
// asf_lane_window.v : window read, merge and write-back
// ==========================================================================

module asf_lane_window (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [1:0]   phase,
    input  wire         read_job,
    input  wire [7:0]   read_well,
    input  wire         slot_job,
    input  wire         slot_beat,
    input  wire [7:0]   slot_well,
    input  wire [31:0]  slot_bases,
    input  wire [1:0]   idle_shift,
    output wire         window_enable,
    output wire         window_write,
    output wire [7:0]   window_address,
    output wire [127:0] window_lo_write,
    output wire [127:0] window_hi_write,
    input  wire [127:0] window_lo_read,
    input  wire [127:0] window_hi_read,
    output wire [225:0] job_v
);

    wire         load   = slot_job & (phase == 2'd2);
    wire         store  = slot_beat & (phase == 2'd3);
    wire [223:0] window = {window_hi_read, window_lo_read[127:32]};
    wire [255:0] merged;
    reg  [255:0] job_q;
    wire         job_clk;

    wire unused_window = |window_lo_read[31:0];

    // memory port
    assign window_enable   = read_job | store;
    assign window_write    = store;
    assign window_address  = (phase == 2'd1) ? read_well : slot_well;
    assign window_lo_write = job_q[127:0];
    assign window_hi_write = job_q[255:128];
    assign job_v           = job_q[255:30];

    // Merge V[16:143]. A beat appends its bases to the window. An idle slot
    // takes the window moved down by 16 bases per shift step, zero beyond.
    genvar x;
    generate
        for (x = 16; x < 144; x = x + 1) begin : g_base
            wire [1:0] from_beat;
            wire [1:0] shift0;
            wire [1:0] shift1;
            wire [1:0] shift2;

            if (x < 128) begin : g_old
                assign from_beat = window[2*(x-16) +: 2];
                assign shift0    = window[2*(x-16) +: 2];
            end else begin : g_new
                assign from_beat = slot_bases[2*(x-128) +: 2];
                assign shift0    = 2'b00;
            end

            if (x + 16 < 128) begin : g_one
                assign shift1 = window[2*x +: 2];
            end else begin : g_one_zero
                assign shift1 = 2'b00;
            end

            if (x + 32 < 128) begin : g_two
                assign shift2 = window[2*(x+16) +: 2];
            end else begin : g_two_zero
                assign shift2 = 2'b00;
            end

            assign merged[2*(x-16) +: 2] = slot_beat           ? from_beat :
                                           (idle_shift == 2'd0) ? shift0    :
                                           (idle_shift == 2'd1) ? shift1    :
                                                                  shift2;
        end
    endgenerate

    // merge register
    asf_clock_gate u_job_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    always @(posedge job_clk)
        job_q <= merged;

endmodule
