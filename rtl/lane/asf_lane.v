// ==========================================================================
// asf_lane.v : adapter-finder lane partition
// ==========================================================================

module asf_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [61:0]  beat_data,
    input  wire         cfg_enable,
    input  wire         seed_we,
    input  wire [5:0]   seed_addr,
    input  wire [27:0]  seed_wdata,
    output wire         cand_valid,
    input  wire         cand_ready,
    output wire [167:0] cand_data,
    output reg          stat_candidate,
    output wire         stat_stall,
    output wire         stat_tail_drop
);

    // Chains are stitched after placement
    assign scan_out = 2'b00;

    wire unused_scan = |scan_in;

    // ----------------------------------------------------------------------
    // Slot control
    // ----------------------------------------------------------------------

    wire [1:0]  phase;
    wire        stall;
    wire        read_job;
    wire [7:0]  read_well;
    wire        transfer;
    wire        slot_job;
    wire        slot_beat;
    wire [7:0]  slot_well;
    wire [15:0] slot_index;
    wire        slot_first;
    wire        slot_last;
    wire [31:0] slot_bases;
    wire        seed_write;
    wire        credit_low;
    wire        credit_low_next;
    wire        vring_full;
    wire        vring_full_next;
    wire        path_free_next;
    wire        idle_valid;
    wire [7:0]  idle_choice;

    asf_lane_slot u_slot (
        .clk           (clk),
        .rst_n         (rst_n),
        .beat_valid    (beat_valid),
        .beat_ready    (beat_ready),
        .beat_data     (beat_data),
        .cfg_enable    (cfg_enable),
        .seed_we         (seed_we),
        .seed_write      (seed_write),
        .credit_low      (credit_low),
        .credit_low_next (credit_low_next),
        .vring_full      (vring_full),
        .vring_full_next (vring_full_next),
        .path_free_next  (path_free_next),
        .idle_valid    (idle_valid),
        .idle_choice   (idle_choice),
        .phase         (phase),
        .stall         (stall),
        .read_job      (read_job),
        .read_well     (read_well),
        .slot_job      (slot_job),
        .slot_beat     (slot_beat),
        .slot_well     (slot_well),
        .slot_index    (slot_index),
        .slot_first    (slot_first),
        .slot_last     (slot_last),
        .slot_bases    (slot_bases),
        .stat_stall    (stat_stall)
    );

    // ----------------------------------------------------------------------
    // Window path
    // ----------------------------------------------------------------------

    wire         window_enable;
    wire         window_write;
    wire [7:0]   window_address;
    wire [127:0] window_lo_write;
    wire [127:0] window_hi_write;
    wire [127:0] window_lo_read;
    wire [127:0] window_hi_read;
    wire [1:0]   idle_shift;
    wire [225:0] job_v;

    asf_lane_window u_window (
        .clk             (clk),
        .scan_en         (scan_en),
        .phase           (phase),
        .read_job        (read_job),
        .read_well       (read_well),
        .slot_job        (slot_job),
        .slot_beat       (slot_beat),
        .slot_well       (slot_well),
        .slot_bases      (slot_bases),
        .idle_shift      (idle_shift),
        .window_enable   (window_enable),
        .window_write    (window_write),
        .window_address  (window_address),
        .window_lo_write (window_lo_write),
        .window_hi_write (window_hi_write),
        .window_lo_read  (window_lo_read),
        .window_hi_read  (window_hi_read),
        .job_v           (job_v)
    );

    asf_sram_256x128 u_window_lo (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (window_enable),
        .write       (window_write),
        .address     (window_address),
        .write_data  (window_lo_write),
        .read_data   (window_lo_read)
    );

    asf_sram_256x128 u_window_hi (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (window_enable),
        .write       (window_write),
        .address     (window_address),
        .write_data  (window_hi_write),
        .read_data   (window_hi_read)
    );

    // ----------------------------------------------------------------------
    // Tail state and slot masks
    // ----------------------------------------------------------------------

    wire [15:0] job_mask;
    wire        job_current;
    wire        job_tail;
    wire [1:0]  job_group;
    wire [15:0] job_index;
    wire        job_first;
    wire        job_ends_read;
    wire [7:0]  job_well;

    asf_lane_tail u_tail (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .phase          (phase),
        .cfg_enable     (cfg_enable),
        .read_well      (read_well),
        .slot_job       (slot_job),
        .slot_beat      (slot_beat),
        .slot_well      (slot_well),
        .slot_index     (slot_index),
        .slot_first     (slot_first),
        .slot_last      (slot_last),
        .idle_valid     (idle_valid),
        .idle_choice    (idle_choice),
        .idle_shift     (idle_shift),
        .job_mask       (job_mask),
        .job_current    (job_current),
        .job_tail       (job_tail),
        .job_group      (job_group),
        .job_index      (job_index),
        .job_first      (job_first),
        .job_ends_read  (job_ends_read),
        .job_well       (job_well),
        .stat_tail_drop (stat_tail_drop)
    );

    // ----------------------------------------------------------------------
    // K-mer path
    // ----------------------------------------------------------------------

    wire [1:0]   alloc_vidx;
    wire [3:0]   lookup_enable;
    wire [23:0]  lookup_bucket;
    wire [2:0]   reserve_count;
    wire [2:0]   release_count;
    wire [111:0] seed_read_data;
    wire         insert_valid;
    wire [3:0]   insert_hit;
    wire [23:0]  insert_shift;
    wire [1:0]   insert_vidx;
    wire [7:0]   insert_well;
    wire         insert_first;
    wire         insert_ends_read;
    wire         insert_current;
    wire         insert_last;
    wire [2:0]   insert_count;

    asf_lane_kmer u_kmer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .stall          (stall),
        .job_load       (slot_job & (phase == 2'd2)),
        .job_kmers      (job_v[135:84]),
        .job_mask       (job_mask),
        .job_current    (job_current),
        .job_first      (job_first),
        .job_ends_read  (job_ends_read),
        .job_well       (job_well),
        .alloc_vidx     (alloc_vidx),
        .transfer       (transfer),
        .path_free_next (path_free_next),
        .lookup_enable  (lookup_enable),
        .lookup_bucket  (lookup_bucket),
        .reserve_count  (reserve_count),
        .seed_read_data (seed_read_data),
        .release_count  (release_count),
        .insert_valid   (insert_valid),
        .insert_hit     (insert_hit),
        .insert_shift   (insert_shift),
        .insert_vidx    (insert_vidx),
        .insert_well    (insert_well),
        .insert_first   (insert_first),
        .insert_ends_read (insert_ends_read),
        .insert_current (insert_current),
        .insert_last    (insert_last),
        .insert_count   (insert_count)
    );

    // seed memories, one copy a k-mer of the group
    wire [3:0]  seed_enable;
    wire [23:0] seed_address;
    wire [27:0] seed_write_data;

    asf_lane_seed u_seed (
        .clk               (clk),
        .rst_n             (rst_n),
        .seed_we           (seed_we),
        .seed_addr         (seed_addr),
        .seed_wdata        (seed_wdata),
        .lookup_enable     (lookup_enable),
        .lookup_bucket     (lookup_bucket),
        .seed_write        (seed_write),
        .memory_enable     (seed_enable),
        .memory_address    (seed_address),
        .memory_write_data (seed_write_data)
    );

    asf_sram_64x28 u_seed0 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (seed_enable[0]),
        .write       (seed_write),
        .address     (seed_address[5:0]),
        .write_data  (seed_write_data),
        .read_data   (seed_read_data[27:0])
    );

    asf_sram_64x28 u_seed1 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (seed_enable[1]),
        .write       (seed_write),
        .address     (seed_address[11:6]),
        .write_data  (seed_write_data),
        .read_data   (seed_read_data[55:28])
    );

    asf_sram_64x28 u_seed2 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (seed_enable[2]),
        .write       (seed_write),
        .address     (seed_address[17:12]),
        .write_data  (seed_write_data),
        .read_data   (seed_read_data[83:56])
    );

    asf_sram_64x28 u_seed3 (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (seed_enable[3]),
        .write       (seed_write),
        .address     (seed_address[23:18]),
        .write_data  (seed_write_data),
        .read_data   (seed_read_data[111:84])
    );

    // ----------------------------------------------------------------------
    // V ring, hit FIFO and candidate output
    // ----------------------------------------------------------------------

    wire         pop;
    wire         head_valid;
    wire [1:0]   head_vidx;
    wire [5:0]   head_shift;
    wire         head_first;
    wire [225:0] copy_v;
    wire [20:0]  copy_base;
    wire         copy_tail;
    wire [1:0]   copy_group;
    wire [7:0]   copy_well;

    asf_lane_vring u_vring (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .transfer     (transfer),
        .job_v        (job_v),
        .job_tail     (job_tail),
        .job_group    (job_group),
        .job_index    (job_index),
        .job_well     (job_well),
        .insert_valid (insert_valid),
        .insert_vidx  (insert_vidx),
        .insert_count (insert_count),
        .insert_last  (insert_last),
        .pop          (pop),
        .read_vidx    (head_vidx),
        .alloc_vidx   (alloc_vidx),
        .vring_full   (vring_full),
        .vring_full_next (vring_full_next),
        .read_v       (copy_v),
        .read_base    (copy_base),
        .read_tail    (copy_tail),
        .read_group   (copy_group),
        .read_well    (copy_well)
    );

    asf_lane_hit_fifo u_hit_fifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .insert_valid   (insert_valid),
        .insert_hit     (insert_hit),
        .insert_shift   (insert_shift),
        .insert_vidx    (insert_vidx),
        .insert_well    (insert_well),
        .insert_first   (insert_first),
        .insert_ends_read (insert_ends_read),
        .insert_current (insert_current),
        .reserve_count  (reserve_count),
        .release_count  (release_count),
        .pop            (pop),
        .head_valid     (head_valid),
        .head_vidx      (head_vidx),
        .head_shift     (head_shift),
        .head_first     (head_first),
        .credit_low     (credit_low),
        .credit_low_next (credit_low_next)
    );

    wire         stage_valid;
    wire         stage_ready;
    wire [167:0] stage_data;

    asf_lane_shifter u_shifter (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .head_valid (head_valid),
        .head_shift (head_shift),
        .head_first (head_first),
        .copy_v     (copy_v),
        .copy_base  (copy_base),
        .copy_tail  (copy_tail),
        .copy_group (copy_group),
        .copy_well  (copy_well),
        .pop        (pop),
        .out_valid  (stage_valid),
        .out_ready  (stage_ready),
        .out_data   (stage_data)
    );

    asf_lane_skid #(
        .WIDTH (168)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (stage_valid),
        .in_ready  (stage_ready),
        .in_data   (stage_data),
        .out_valid (cand_valid),
        .out_ready (cand_ready),
        .out_data  (cand_data)
    );

    always @(posedge clk) begin
        if (!rst_n)
            stat_candidate <= 1'b0;
        else
            stat_candidate <= cand_valid & cand_ready;
    end

endmodule
