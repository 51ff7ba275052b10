// ==========================================================================
// asf_top_cdc_snapshot.v : fabric copies of the counter snapshot
// ==========================================================================

module asf_top_cdc_snapshot (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         scan_en,
    input  wire         load,
    input  wire [287:0] core_snapshot,
    output reg  [287:0] counters,
    output reg          counters_valid
);

    wire copy_clk;

    // The core snapshot is held from the acknowledge on, and load follows
    // the synchronized acknowledge, so the wide copy needs no synchronizer.
    asf_clock_gate u_copy_gate (
        .clk         (hclk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk)
        counters <= core_snapshot;

    // The copies read 0 until the first snapshot after hresetn, so the wide
    // register needs no reset of its own.
    always @(posedge hclk) begin
        if (!hresetn)
            counters_valid <= 1'b0;
        else if (load)
            counters_valid <= 1'b1;
    end

endmodule
