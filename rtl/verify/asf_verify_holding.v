// ==========================================================================
// asf_verify_holding.v : candidate holding register for one lane
// ==========================================================================

module asf_verify_holding (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cand_valid,
    output reg          cand_ready,
    input  wire [167:0] cand_data,
    output reg          hold_valid,
    output reg  [167:0] hold_data,
    input  wire         hold_take
);

    wire accept = cand_valid & cand_ready;
    wire hold_valid_next = accept | (hold_valid & ~hold_take);

    // handshake state
    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            cand_ready <= 1'b0;
        end else begin
            hold_valid <= hold_valid_next;
            cand_ready <= ~hold_valid_next;
        end
    end

    // candidate data
    wire data_clk;

    asf_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        hold_data <= cand_data;
    end

endmodule
