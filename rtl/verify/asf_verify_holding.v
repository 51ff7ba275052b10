// ==========================================================================
// asf_verify_holding.v : two-entry candidate holding buffer for one lane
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

    reg         spare_valid;
    reg [167:0] spare_data;

    // Two entries let a registered ready take one candidate every cycle.
    wire accept = cand_valid & cand_ready;
    wire head_free = ~hold_valid | hold_take;
    wire head_from_spare = head_free & spare_valid;
    wire head_from_input = head_free & ~spare_valid & accept;
    wire spare_from_input = accept & ~head_from_input;

    wire hold_valid_next = head_free ? (spare_valid | accept) : 1'b1;
    wire spare_valid_next = head_from_spare ? accept : (spare_valid | spare_from_input);

    // handshake state
    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid  <= 1'b0;
            spare_valid <= 1'b0;
            cand_ready  <= 1'b0;
        end else begin
            hold_valid  <= hold_valid_next;
            spare_valid <= spare_valid_next;
            cand_ready  <= ~(hold_valid_next & spare_valid_next);
        end
    end

    // head data
    wire head_clk;

    asf_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_from_spare | head_from_input),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        hold_data <= spare_valid ? spare_data : cand_data;
    end

    // spare data
    wire spare_clk;

    asf_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_from_input),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_data <= cand_data;
    end

endmodule
