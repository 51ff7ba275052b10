// ==========================================================================
// asf_top_reset.v : core reset pipelines and reset synchronizers
// ==========================================================================

module asf_top_reset (
    input  wire       clk,
    input  wire       hclk,
    input  wire       rst_n,
    input  wire       hresetn,
    input  wire       test_mode,
    output wire [3:0] lane_rst_n,
    output wire       verify_rst_n,
    output wire       core_rst_n,
    output wire       core_write_ok,
    output wire       core_hresetn,
    output wire       core_in_reset
);

    wire       rst_sync_n;
    reg        assert_stage1;
    reg        assert_stage2;
    reg  [3:0] lane_stage3;
    reg        verify_stage3;
    reg        top_stage3;
    reg        fabric_rst_n;
    wire       hresetn_sync;
    wire       core_rst_sync_n;
    reg        core_rst_fabric_n;

    // core reset synchronizer
    asf_reset_sync u_rst_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_sync_n)
    );

    // rst_sync_n falls at any point of the cycle, so one two-flop stage
    // pair samples it for every pipeline. Separate first stages could
    // resolve on different edges and reset one partition a cycle early.
    always @(posedge clk) begin
        assert_stage1 <= rst_sync_n;
        assert_stage2 <= assert_stage1;
    end

    // Partition and top registers, so that lane, verify and the top enter
    // and leave reset in the same core cycle. The lanes' and verify's stay
    // here, because synthesis maps a reset only from a port, and a stage
    // inside the lane made its reset plain data.
    always @(posedge clk) begin
        lane_stage3   <= {4{assert_stage2}};
        verify_stage3 <= assert_stage2;
        top_stage3    <= assert_stage2;
    end

    assign lane_rst_n   = lane_stage3 | {4{test_mode}};
    assign verify_rst_n = verify_stage3 | test_mode;
    assign core_rst_n   = top_stage3 | test_mode;

    // A seed write takes two core cycles to reach a lane's memories, and
    // its registers are reset. The core therefore takes a write only while
    // the second stage shows no reset, which the lanes see a cycle later.
    // The first stage feeds nothing but the second, as a synchronizer's
    // stage must.
    assign core_write_ok = assert_stage2 | test_mode;

    // fabric reset seen by the core
    // The pin arrives late in the hclk cycle, so the crossing starts from an
    // hclk flop to keep it inside the clk-side bound.
    always @(posedge hclk)
        fabric_rst_n <= hresetn;

    asf_sync u_hresetn_sync (
        .clk      (clk),
        .async_in (fabric_rst_n),
        .sync_out (hresetn_sync)
    );

    assign core_hresetn = hresetn_sync | test_mode;

    // core reset seen by the fabric
    asf_sync u_core_reset_sync (
        .clk      (hclk),
        .async_in (top_stage3),
        .sync_out (core_rst_sync_n)
    );

    // A write's acknowledge can rise two core cycles before the reset, less
    // than an hclk cycle. Its synchronizer may resolve one hclk cycle late,
    // so the reset's start takes one more flop and is never seen before
    // that acknowledge. The release is seen as before.
    always @(posedge hclk)
        core_rst_fabric_n <= core_rst_sync_n;

    assign core_in_reset = ~core_rst_sync_n & ~core_rst_fabric_n;

endmodule
