// ==========================================================================
// asf_top_cdc_request.v : four-phase request handshake, hclk to clk
// ==========================================================================

module asf_top_cdc_request (
    input  wire hclk,
    input  wire hresetn,
    input  wire start,
    input  wire abort,
    output wire idle,
    output wire done,
    input  wire clk,
    input  wire core_rst_n,
    input  wire core_write_ok,
    input  wire core_hresetn,
    output wire strobe
);

    reg  request;
    reg  acknowledge;
    wire request_core;
    wire acknowledge_fabric;

    // fabric side
    always @(posedge hclk) begin
        if (!hresetn)
            request <= 1'b0;
        else if (abort)
            request <= 1'b0;
        else if (start)
            request <= 1'b1;
        else if (acknowledge_fabric)
            request <= 1'b0;
    end

    asf_sync u_acknowledge_sync (
        .clk      (hclk),
        .async_in (acknowledge),
        .sync_out (acknowledge_fabric)
    );

    assign idle = ~request & ~acknowledge_fabric;
    assign done = request & acknowledge_fabric;

    // core side
    asf_sync u_request_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_core)
    );

    // No write is taken during a core reset or in the two cycles before it
    // reaches the partitions. One taken earlier keeps its acknowledge until
    // the request falls, so the fabric answers OKAY.
    assign strobe = request_core & ~acknowledge & core_hresetn & core_rst_n & core_write_ok;

    always @(posedge clk) begin
        if (!core_hresetn)
            acknowledge <= 1'b0;
        else if (strobe)
            acknowledge <= 1'b1;
        else if (!request_core)
            acknowledge <= 1'b0;
    end

endmodule
