// ==========================================================================
// asf_top_core_config.v : core copies, seed writes, commands, flags
// ==========================================================================

module asf_top_core_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_hresetn,
    input  wire         strobe,
    input  wire [3:0]   request_kind,
    input  wire [31:0]  request_data,
    input  wire [5:0]   request_index,
    output reg  [3:0]   lane_enable,
    output reg  [3:0]   seed_we,
    output reg  [23:0]  seed_addr,
    output reg  [111:0] seed_wdata,
    output reg  [89:0]  adapter,
    output reg  [4:0]   threshold,
    output reg  [15:0]  merge_age,
    output reg          ctrl_arrived,
    output wire         flush_request,
    output wire         snapshot_request,
    input  wire         event_framing,
    input  wire         event_split,
    input  wire         event_flush_done,
    input  wire [3:0]   event_tail_drop,
    output reg  [3:0]   irq_flags
);

    // request kinds, shared with the CSR block
    localparam KIND_CTRL      = 4'd0;
    localparam KIND_THRESHOLD = 4'd1;
    localparam KIND_AGE       = 4'd2;
    localparam KIND_ADAPTER0  = 4'd3;
    localparam KIND_ADAPTER1  = 4'd4;
    localparam KIND_ADAPTER2  = 4'd5;
    localparam KIND_SEED      = 4'd6;
    localparam KIND_COMMAND   = 4'd7;
    localparam KIND_IRQ_CLEAR = 4'd8;

    wire       write_ctrl      = strobe & (request_kind == KIND_CTRL);
    wire       write_threshold = strobe & (request_kind == KIND_THRESHOLD);
    wire       write_age       = strobe & (request_kind == KIND_AGE);
    wire       write_adapter0  = strobe & (request_kind == KIND_ADAPTER0);
    wire       write_adapter1  = strobe & (request_kind == KIND_ADAPTER1);
    wire       write_adapter2  = strobe & (request_kind == KIND_ADAPTER2);
    wire       write_seed      = strobe & (request_kind == KIND_SEED);
    wire       write_command   = strobe & (request_kind == KIND_COMMAND);
    wire       write_irq_clear = strobe & (request_kind == KIND_IRQ_CLEAR);
    wire [3:0] irq_set;
    wire [3:0] irq_clear;

    // Control copies, one enable register beside each lane. A fabric reset
    // clears ENABLE once the core sees it, so that beats taken during the
    // reset and the resend that follows it give no candidates.
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_enable  <= 4'd0;
            ctrl_arrived <= 1'b0;
        end else if (!core_hresetn) begin
            lane_enable  <= 4'd0;
        end else if (write_ctrl) begin
            lane_enable  <= {4{request_data[0]}};
            ctrl_arrived <= 1'b1;
        end
    end

    // verify and merge copies
    always @(posedge clk) begin
        if (!rst_n) begin
            threshold <= 5'd9;
            merge_age <= 16'd4608;
            adapter   <= 90'd0;
        end else begin
            if (write_threshold)
                threshold <= request_data[4:0];
            if (write_age)
                merge_age <= request_data[15:0];
            if (write_adapter0)
                adapter[31:0] <= request_data;
            if (write_adapter1)
                adapter[63:32] <= request_data;
            if (write_adapter2)
                adapter[89:64] <= request_data[25:0];
        end
    end

    // seed write, one register set beside each lane
    always @(posedge clk) begin
        if (!rst_n)
            seed_we <= 4'd0;
        else
            seed_we <= {4{write_seed}};
    end

    always @(posedge clk) begin
        if (write_seed) begin
            seed_addr  <= {4{request_index}};
            seed_wdata <= {4{request_data[27:0]}};
        end
    end

    // Commands act in the cycle of the acknowledge, so that the snapshot
    // is stable and FLUSH_BUSY is set before the fabric sees the acknowledge.
    assign flush_request    = write_command & request_data[0];
    assign snapshot_request = write_command & request_data[1];

    // sticky interrupt flags, a new event wins over a clear
    assign irq_set   = {|event_tail_drop, event_flush_done, event_split, event_framing};
    assign irq_clear = {4{write_irq_clear}} & request_data[3:0];

    always @(posedge clk) begin
        if (!rst_n)
            irq_flags <= 4'd0;
        else
            irq_flags <= irq_set | (irq_flags & ~irq_clear);
    end

endmodule
