// ==========================================================================
// asf_verify_rob.v : reorder buffer and result register
// ==========================================================================

module asf_verify_rob #(
    parameter ENGINES   = 8,
    parameter SLOT_BITS = 4
) (
    input  wire                              clk,
    input  wire                              rst_n,
    input  wire                              scan_en,
    input  wire                              allocate,
    input  wire [30:0]                       allocate_data,
    output reg  [SLOT_BITS-1:0]              tail,
    output reg                               space,
    input  wire [ENGINES-1:0]                engine_valid,
    input  wire [ENGINES*(SLOT_BITS+12)-1:0] engine_result,
    output wire [ENGINES-1:0]                engine_taken,
    output reg                               res_valid,
    input  wire                              res_ready,
    output reg  [56:0]                       res_data,
    output reg                               stat_result,
    output reg                               stat_pass
);

    localparam SLOTS = 2 * ENGINES;
    localparam WIDTH = SLOT_BITS + 12;
    localparam integer LAST = SLOTS - 1;
    localparam integer COUNT = SLOTS;

    wire [SLOT_BITS-1:0] last_slot = LAST[SLOT_BITS-1:0];
    wire [5:0]           slot_count = COUNT[5:0];

    // one engine result a cycle, lowest index first
    // An engine waits at most ENGINES - 1 cycles here, and its next result comes
    // at least 17 cycles later, so a result register is never overwritten.
    wire [ENGINES-1:0] lower_valid;
    reg  [WIDTH-1:0]   write_result;
    integer            engine;

    assign lower_valid[0] = 1'b0;

    genvar index;
    generate
        for (index = 1; index < ENGINES; index = index + 1) begin : g_lower
            assign lower_valid[index] = lower_valid[index - 1] | engine_valid[index - 1];
        end
    endgenerate

    assign engine_taken = engine_valid & ~lower_valid;

    always @(*) begin
        write_result = {WIDTH{1'b0}};
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin
            if (engine_taken[engine])
                write_result = write_result | engine_result[WIDTH * engine +: WIDTH];
        end
    end

    wire                 write_any = |engine_valid;
    wire [SLOT_BITS-1:0] write_slot = write_result[WIDTH-1:12];
    wire [11:0]          write_outcome = write_result[11:0];

    // slots
    reg  [SLOT_BITS-1:0] head;
    reg  [5:0]           count;
    wire [SLOTS-1:0]     done;
    wire [SLOTS*31-1:0]  all_fields;
    wire [SLOTS*12-1:0]  all_outcomes;

    wire out_free = ~res_valid | res_ready;
    wire retire = done[head] & out_free;

    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
            wire   allocate_here = allocate & (tail == index);
            wire   write_here = write_any & (write_slot == index);
            wire   fields_clk;
            wire   outcome_clk;
            reg    slot_done;
            reg    [30:0] fields;
            reg    [11:0] outcome;

            asf_clock_gate u_fields_gate (
                .clk         (clk),
                .enable      (allocate_here),
                .test_enable (scan_en),
                .gated_clk   (fields_clk)
            );

            asf_clock_gate u_outcome_gate (
                .clk         (clk),
                .enable      (write_here),
                .test_enable (scan_en),
                .gated_clk   (outcome_clk)
            );

            always @(posedge fields_clk) begin
                fields <= allocate_data;
            end

            always @(posedge outcome_clk) begin
                outcome <= write_outcome;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    slot_done <= 1'b0;
                else if (write_here)
                    slot_done <= 1'b1;
                else if (allocate_here | (retire & (head == index)))
                    slot_done <= 1'b0;
            end

            assign done[index] = slot_done;
            assign all_fields[31 * index +: 31] = fields;
            assign all_outcomes[12 * index +: 12] = outcome;
        end
    endgenerate

    // pointers
    wire [5:0] count_next = count + {5'd0, allocate} - {5'd0, retire};

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= {SLOT_BITS{1'b0}};
            tail <= {SLOT_BITS{1'b0}};
            count <= 6'd0;
            space <= 1'b0;
        end else begin
            if (allocate)
                tail <= (tail == last_slot) ? {SLOT_BITS{1'b0}} : tail + 1'b1;
            if (retire)
                head <= (head == last_slot) ? {SLOT_BITS{1'b0}} : head + 1'b1;
            count <= count_next;
            space <= (count_next < slot_count);
        end
    end

    // result register
    wire [30:0] head_fields = all_fields[31 * head +: 31];
    wire [11:0] head_outcome = all_outcomes[12 * head +: 12];
    wire [19:0] head_start = head_fields[29:10];
    wire [19:0] head_offset = {14'd0, head_outcome[5:0]} - 20'd9;
    wire [19:0] head_end = head_start + head_offset;

    always @(posedge clk) begin
        if (!rst_n)
            res_valid <= 1'b0;
        else if (out_free)
            res_valid <= retire;
    end

    wire result_clk;

    asf_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (retire),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        res_data <= {head_fields[30], head_outcome[11:6], head_end, head_start, head_fields[9:0]};
    end

    // retire pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_result <= 1'b0;
            stat_pass <= 1'b0;
        end else begin
            stat_result <= res_valid & res_ready;
            stat_pass <= res_valid & res_ready & res_data[55];
        end
    end

endmodule
