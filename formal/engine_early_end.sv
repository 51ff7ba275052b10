// ==========================================================================
// engine_early_end.sv : no early end before column 16, one engine
// ==========================================================================

module engine_early_end (
    input wire         clk,
    input wire         rst_n,
    input wire [89:0]  cfg_adapter,
    input wire [4:0]   cfg_threshold,
    input wire         load,
    input wire [127:0] load_context,
    input wire [5:0]   load_before,
    input wire [6:0]   load_after_start,
    input wire         load_mask_second,
    input wire [3:0]   load_slot,
    input wire         result_taken
);

    wire free;

    asf_verify_engine dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .cfg_adapter      (cfg_adapter),
        .cfg_threshold    (cfg_threshold),
        .load             (load),
        .load_context     (load_context),
        .load_before      (load_before),
        .load_after_start (load_after_start),
        .load_mask_second (load_mask_second),
        .load_slot        (load_slot),
        .free             (free),
        .free_next        (),
        .result_valid     (),
        .result_slot      (),
        .result_pass      (),
        .result_distance  (),
        .result_column    (),
        .result_taken     (result_taken)
    );

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // Verify's dispatch loads only a free engine, and only out of reset.
    // The configuration and every load field are left free in every cycle.
    always @(*) begin
        if (!started)
            assume (!rst_n);
        if (load)
            assume (free && rst_n);
        if (started && rst_n) begin
`ifdef CHECK_COLUMN
            assert (!(dut.u_score.s4_valid && dut.u_score.s4_column < `CHECK_COLUMN
                      && dut.u_score.s4_exceeds));
`else
            assert (!(dut.u_score.s4_valid && dut.u_score.s4_column < 6'd16
                      && dut.u_score.s4_exceeds));
`endif
            cover (dut.u_score.s4_valid && dut.u_score.s4_column == 6'd15
                   && cfg_threshold == 5'd0);
        end
    end

endmodule
