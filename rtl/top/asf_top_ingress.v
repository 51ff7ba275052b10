// ==========================================================================
// asf_top_ingress.v : base-call skid buffer, framing check, steering
// ==========================================================================

module asf_top_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bc_valid,
    output reg         bc_ready,
    input  wire [63:0] bc_data,
    input  wire        ctrl_arrived,
    input  wire [3:0]  lane_pop,
    output wire [3:0]  lane_push,
    output wire [61:0] lane_data,
    output reg         beat_accepted,
    output reg         beat_dropped
);

    reg  [61:0] head_data;
    reg         head_valid;
    reg         head_formed;
    reg  [3:0]  head_select;
    reg  [61:0] spare_data;
    reg         spare_valid;
    reg         spare_formed;
    reg  [3:0]  spare_select;
    reg  [2:0]  credit0;
    reg  [2:0]  credit1;
    reg  [2:0]  credit2;
    reg  [2:0]  credit3;

    wire        take = bc_valid & bc_ready;
    wire        input_first = bc_data[63];
    wire [19:0] input_position = bc_data[61:42];
    wire        input_formed = (input_first == (input_position == 20'd0)) & (input_position[3:0] == 4'd0);
    wire [3:0]  input_select = 4'b0001 << bc_data[33:32];
    wire [61:0] input_beat = {bc_data[63:42], bc_data[41:34], bc_data[31:0]};
    wire [3:0]  credit_free;
    wire        leave;
    wire        head_valid_next;
    wire        spare_valid_next;

    // Framing and steering. The check is made as a beat enters the skid
    // buffer, so that only the steering lies on the path to the lane FIFOs.
    assign credit_free = {credit3 != 3'd0, credit2 != 3'd0, credit1 != 3'd0, credit0 != 3'd0};
    assign lane_push   = {4{head_valid & head_formed}} & head_select & credit_free;
    assign leave       = head_valid & (~head_formed | (|(head_select & credit_free)));
    assign lane_data   = head_data;

    // Two-entry skid buffer. bc_ready is high only while the spare entry
    // is empty, so a taken beat never finds both entries full.
    assign head_valid_next  = (head_valid & ~leave) | spare_valid | take;
    assign spare_valid_next = (head_valid & ~leave) & (spare_valid | take);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            bc_ready    <= 1'b0;
        end else begin
            head_valid  <= head_valid_next;
            spare_valid <= spare_valid_next;
            bc_ready    <= ctrl_arrived & ~spare_valid_next;
        end
    end

    always @(posedge clk) begin
        if (!head_valid || leave) begin
            head_data   <= spare_valid ? spare_data : input_beat;
            head_formed <= spare_valid ? spare_formed : input_formed;
            head_select <= spare_valid ? spare_select : input_select;
        end
        if (head_valid && !leave && take) begin
            spare_data   <= input_beat;
            spare_formed <= input_formed;
            spare_select <= input_select;
        end
    end

    // lane FIFO credits
    always @(posedge clk) begin
        if (!rst_n) begin
            credit0 <= 3'd4;
            credit1 <= 3'd4;
            credit2 <= 3'd4;
            credit3 <= 3'd4;
        end else begin
            credit0 <= credit0 - {2'b00, lane_push[0]} + {2'b00, lane_pop[0]};
            credit1 <= credit1 - {2'b00, lane_push[1]} + {2'b00, lane_pop[1]};
            credit2 <= credit2 - {2'b00, lane_push[2]} + {2'b00, lane_pop[2]};
            credit3 <= credit3 - {2'b00, lane_push[3]} + {2'b00, lane_pop[3]};
        end
    end

    // events
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_accepted <= 1'b0;
            beat_dropped  <= 1'b0;
        end else begin
            beat_accepted <= take;
            beat_dropped  <= head_valid & ~head_formed;
        end
    end

endmodule
