// ==========================================================================
// asf_top_egress.v : record output register at the east edge
// ==========================================================================

module asf_top_egress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [61:0] push_data,
    output reg         rec_valid,
    input  wire        rec_ready,
    output wire [63:0] rec_data,
    output reg         record_sent,
    output reg         split_sent
);

    reg [61:0] record;

    // The merge stage pushes only while the register is empty.
    always @(posedge clk) begin
        if (!rst_n)
            rec_valid <= 1'b0;
        else if (push)
            rec_valid <= 1'b1;
        else if (rec_ready)
            rec_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (push)
            record <= push_data;
    end

    assign rec_data = {2'b00, record};

    // events
    always @(posedge clk) begin
        if (!rst_n) begin
            record_sent <= 1'b0;
            split_sent  <= 1'b0;
        end else begin
            record_sent <= rec_valid & rec_ready;
            split_sent  <= rec_valid & rec_ready & record[61];
        end
    end

endmodule
