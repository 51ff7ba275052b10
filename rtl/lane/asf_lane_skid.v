// ==========================================================================
// asf_lane_skid.v : two-entry skid buffer, registered outputs
// ==========================================================================

module asf_lane_skid #(
    parameter WIDTH = 168
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             out_full;
    reg             spare_full;
    reg [WIDTH-1:0] out_q;
    reg [WIDTH-1:0] spare_q;
    wire            out_clk;
    wire            spare_clk;

    wire out_open   = ~out_full | out_ready;
    wire take       = in_valid & ~spare_full;
    wire load_out   = out_open & (spare_full | take);
    wire load_spare = ~out_open & take;

    assign in_ready  = ~spare_full;
    assign out_valid = out_full;
    assign out_data  = out_q;

    // occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            out_full   <= 1'b0;
            spare_full <= 1'b0;
        end else begin
            if (out_open)
                out_full <= spare_full | take;
            if (out_open)
                spare_full <= 1'b0;
            else if (take)
                spare_full <= 1'b1;
        end
    end

    // data registers
    asf_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load_out),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    asf_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (load_spare),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge out_clk)
        out_q <= spare_full ? spare_q : in_data;

    always @(posedge spare_clk)
        spare_q <= in_data;

endmodule
