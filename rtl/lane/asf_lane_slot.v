// ==========================================================================
// asf_lane_slot.v : four-cycle slot control and beat admission
// ==========================================================================

module asf_lane_slot (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        beat_valid,
    output reg         beat_ready,
    input  wire [61:0] beat_data,
    input  wire        cfg_enable,
    input  wire        seed_we,
    input  wire        seed_write,
    input  wire        credit_low,
    input  wire        credit_low_next,
    input  wire        vring_full,
    input  wire        vring_full_next,
    input  wire        path_free_next,
    input  wire        idle_valid,
    input  wire [7:0]  idle_choice,
    output reg  [1:0]  phase,
    output wire        stall,
    output wire        read_job,
    output reg  [7:0]  read_well,
    output reg         slot_job,
    output reg         slot_beat,
    output reg  [7:0]  slot_well,
    output reg  [15:0] slot_index,
    output reg         slot_first,
    output reg         slot_last,
    output reg  [31:0] slot_bases,
    output reg         stat_stall
);

    reg slot_idle;

    // A slot opens in cycle 0 when the lane is not stalled and the previous
    // job leaves its merge register in this cycle at the latest, since that
    // register is loaded again in cycle 2. The condition is formed from the
    // next-state values in cycle 3, so beat_ready comes from a register.
    wire stall_next = seed_we | credit_low_next | vring_full_next;
    wire open_next  = (phase == 2'd3) & ~stall_next & path_free_next;
    wire slot_open  = beat_ready;

    assign stall = seed_write | credit_low | vring_full;

    always @(posedge clk) begin
        if (!rst_n)
            beat_ready <= 1'b0;
        else
            beat_ready <= open_next;
    end

    // Beats are 16-base aligned, so position[3:0] is not kept
    wire unused_position = |beat_data[43:40];

    // slot counter
    always @(posedge clk) begin
        if (!rst_n)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    // cycle 0: beat register
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_beat <= 1'b0;
            slot_idle <= 1'b0;
        end else if (phase == 2'd0) begin
            slot_beat <= slot_open & beat_valid;
            slot_idle <= slot_open & ~beat_valid & cfg_enable;
        end
    end

    // An idle slot takes the lowest pending well, found over cycles 3 and 0
    always @(posedge clk) begin
        if (phase == 2'd0) begin
            read_well  <= beat_valid ? beat_data[39:32] : idle_choice;
            slot_index <= beat_data[59:44];
            slot_first <= beat_data[61];
            slot_last  <= beat_data[60];
            slot_bases <= beat_data[31:0];
        end
    end

    // cycle 1: window and per-well read
    assign read_job = (phase == 2'd1) & (slot_beat | (slot_idle & idle_valid));

    always @(posedge clk) begin
        if (!rst_n)
            slot_job <= 1'b0;
        else if (phase == 2'd1)
            slot_job <= read_job;
    end

    always @(posedge clk) begin
        if (phase == 2'd1)
            slot_well <= read_well;
    end

    // A disabled lane's stall, such as a seed write during the table load,
    // costs no lookup and is not counted.
    always @(posedge clk) begin
        if (!rst_n)
            stat_stall <= 1'b0;
        else
            stat_stall <= stall & cfg_enable;
    end

endmodule
