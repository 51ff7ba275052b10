// ==========================================================================
// lane_fifo_count.sv : lane FIFO against its count without reset
// ==========================================================================

module lane_fifo_count (
    input wire        step,
    input wire        rst_n_next,
    input wire        scan_en_next,
    input wire        push_next,
    input wire [61:0] push_data_next,
    input wire        beat_ready_next
);

`ifndef MIN_RESET
`define MIN_RESET 4
`endif

    // clock and inputs
    // The script moves the registers on step to the solver's own clock, so
    // clk toggles every step. The inputs change at the falling edge only,
    // which gives every rising edge and every clock gate's latch one value
    // for the whole cycle.
    reg        clk = 1'b0;
    reg        rst_n;
    reg        scan_en;
    reg        push;
    reg [61:0] push_data;
    reg        beat_ready;

    always @(posedge step) begin
        clk <= !clk;
        if (clk) begin
            rst_n      <= rst_n_next;
            scan_en    <= scan_en_next;
            push       <= push_next;
            push_data  <= push_data_next;
            beat_ready <= beat_ready_next;
        end
    end

    // original and mutant
    wire        valid_original;
    wire        valid_mutant;
    wire [61:0] data_original;
    wire [61:0] data_mutant;
    wire        pop_original;
    wire        pop_mutant;

    asf_top_lane_fifo u_original (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (push_data),
        .beat_valid (valid_original),
        .beat_ready (beat_ready),
        .beat_data  (data_original),
        .pop        (pop_original)
    );

    asf_top_lane_fifo_mutant u_mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (push_data),
        .beat_valid (valid_mutant),
        .beat_ready (beat_ready),
        .beat_data  (data_mutant),
        .pop        (pop_mutant)
    );

    // reset length in rising edges
    reg       started = 1'b0;
    reg [2:0] reset_edges = 3'd0;
    reg       reset_seen = 1'b0;

    always @(posedge step) begin
        started <= 1'b1;
        if (!clk) begin
            if (rst_n)
                reset_edges <= 3'd0;
            else if (reset_edges != 3'd7)
                reset_edges <= reset_edges + 3'd1;
            if (!rst_n)
                reset_seen <= 1'b1;
        end
    end

    always @(*) begin
        // equal start state
        if (!started) begin
            assume (u_original.ring0 == u_mutant.ring0);
            assume (u_original.ring1 == u_mutant.ring1);
            assume (u_original.ring2 == u_mutant.ring2);
            assume (u_original.write_pointer == u_mutant.write_pointer);
            assume (u_original.read_pointer == u_mutant.read_pointer);
            assume (u_original.ring_count == u_mutant.ring_count);
            assume (u_original.beat_valid == u_mutant.beat_valid);
            assume (u_original.beat_data == u_mutant.beat_data);
            assume (u_original.pop == u_mutant.pop);
            assume (u_original.u_ring0_gate.u_cell.enable_latch
                    == u_mutant.u_ring0_gate.u_cell.enable_latch);
            assume (u_original.u_ring1_gate.u_cell.enable_latch
                    == u_mutant.u_ring1_gate.u_cell.enable_latch);
            assume (u_original.u_ring2_gate.u_cell.enable_latch
                    == u_mutant.u_ring2_gate.u_cell.enable_latch);
        end

        // core reset and ingress
        // The ingress is reset by the same core reset, so its head is
        // empty after the first reset edge and it pushes nothing more.
        if (reset_edges != 3'd0 && reset_edges < `MIN_RESET)
            assume (!rst_n);
        if (push)
            assume (rst_n || reset_edges == 3'd0);

        // outputs
        valid_equal: assert (valid_original == valid_mutant);
        pop_equal: assert (pop_original == pop_mutant);
        if (valid_original)
            data_equal: assert (data_original == data_mutant);
        if (rst_n)
            count_equal: assert (u_original.ring_count == u_mutant.ring_count);

        // state the induction needs
        assert (u_original.ring0 == u_mutant.ring0);
        assert (u_original.ring1 == u_mutant.ring1);
        assert (u_original.ring2 == u_mutant.ring2);
        assert (u_original.write_pointer == u_mutant.write_pointer);
        assert (u_original.read_pointer == u_mutant.read_pointer);

        // reach
        fill: cover (reset_seen && rst_n && u_original.ring_count == 2'd3
                     && valid_original);
        apart: cover (!rst_n && u_mutant.ring_count != u_original.ring_count);
    end

endmodule
