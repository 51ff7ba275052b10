// ==========================================================================
// asf_top.v : Viridian-ASF slice top level
// ==========================================================================

module asf_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bc_valid,
    output wire        bc_ready,
    input  wire [63:0] bc_data,
    output wire        rec_valid,
    input  wire        rec_ready,
    output wire [63:0] rec_data,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire [31:0] hrdata,
    output wire        hreadyout,
    output wire        hresp,
    output wire        irq,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [13:0] scan_in,
    output wire [13:0] scan_out
);

    // resets
    wire [3:0]   lane_rst_n;
    wire         verify_rst_n;
    wire         core_rst_n;
    wire         core_write_ok;
    wire         core_hresetn;
    wire         core_in_reset;

    // ingress and lane FIFOs
    wire [3:0]   lane_push;
    wire [61:0]  lane_data;
    wire [3:0]   lane_pop;
    wire         beat_accepted;
    wire         beat_dropped;
    wire [3:0]   beat_valid;
    wire [3:0]   beat_ready;
    wire [247:0] beat_data;

    // lanes to verify
    wire [3:0]   cand_valid;
    wire [3:0]   cand_ready;
    wire [671:0] cand_data;
    wire [3:0]   stat_candidate;
    wire [3:0]   stat_stall;
    wire [3:0]   stat_tail_drop;

    // verify to merge
    wire         res_valid;
    wire         res_ready;
    wire [56:0]  res_data;
    wire         stat_result;
    wire         stat_pass;
    wire [8:0]   stat_queue_level;
    wire [3:0]   engine_count;

    // merge and egress
    wire         flush_busy;
    wire         flush_done;
    wire         record_push;
    wire [61:0]  record_data;
    wire         record_sent;
    wire         split_sent;

    // configuration and requests
    wire [3:0]   lane_enable;
    wire [3:0]   seed_we;
    wire [23:0]  seed_addr;
    wire [111:0] seed_wdata;
    wire [89:0]  adapter;
    wire [4:0]   threshold;
    wire [15:0]  merge_age;
    wire         ctrl_arrived;
    wire         flush_request;
    wire         snapshot_request;
    wire [3:0]   irq_flags;
    wire [287:0] core_snapshot;
    wire [287:0] counters;
    wire         counters_valid;
    wire         snapshot_load;
    wire         request_start;
    wire         request_abort;
    wire         request_idle;
    wire         request_done;
    wire         request_strobe;
    wire [3:0]   request_kind;
    wire [31:0]  request_data;
    wire [5:0]   request_index;

    // The flow stitches the top's own chains after placement.
    assign scan_out[13:12] = 2'b00;

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    asf_top_reset u_reset (
        .clk           (clk),
        .hclk          (hclk),
        .rst_n         (rst_n),
        .hresetn       (hresetn),
        .test_mode     (test_mode),
        .lane_rst_n    (lane_rst_n),
        .verify_rst_n  (verify_rst_n),
        .core_rst_n    (core_rst_n),
        .core_write_ok (core_write_ok),
        .core_hresetn  (core_hresetn),
        .core_in_reset (core_in_reset)
    );

    // ----------------------------------------------------------------------
    // Ingress and lane FIFOs
    // ----------------------------------------------------------------------

    asf_top_ingress u_ingress (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .bc_valid      (bc_valid),
        .bc_ready      (bc_ready),
        .bc_data       (bc_data),
        .ctrl_arrived  (ctrl_arrived),
        .lane_pop      (lane_pop),
        .lane_push     (lane_push),
        .lane_data     (lane_data),
        .beat_accepted (beat_accepted),
        .beat_dropped  (beat_dropped)
    );

    asf_top_lane_fifo u_fifo0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .push       (lane_push[0]),
        .push_data  (lane_data),
        .beat_valid (beat_valid[0]),
        .beat_ready (beat_ready[0]),
        .beat_data  (beat_data[61:0]),
        .pop        (lane_pop[0])
    );

    asf_top_lane_fifo u_fifo1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .push       (lane_push[1]),
        .push_data  (lane_data),
        .beat_valid (beat_valid[1]),
        .beat_ready (beat_ready[1]),
        .beat_data  (beat_data[123:62]),
        .pop        (lane_pop[1])
    );

    asf_top_lane_fifo u_fifo2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .push       (lane_push[2]),
        .push_data  (lane_data),
        .beat_valid (beat_valid[2]),
        .beat_ready (beat_ready[2]),
        .beat_data  (beat_data[185:124]),
        .pop        (lane_pop[2])
    );

    asf_top_lane_fifo u_fifo3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .push       (lane_push[3]),
        .push_data  (lane_data),
        .beat_valid (beat_valid[3]),
        .beat_ready (beat_ready[3]),
        .beat_data  (beat_data[247:186]),
        .pop        (lane_pop[3])
    );

    // ----------------------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------------------

    asf_lane u_lane0 (
        .clk            (clk),
        .rst_n          (lane_rst_n[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1:0]),
        .scan_out       (scan_out[1:0]),
        .beat_valid     (beat_valid[0]),
        .beat_ready     (beat_ready[0]),
        .beat_data      (beat_data[61:0]),
        .cfg_enable     (lane_enable[0]),
        .seed_we        (seed_we[0]),
        .seed_addr      (seed_addr[5:0]),
        .seed_wdata     (seed_wdata[27:0]),
        .cand_valid     (cand_valid[0]),
        .cand_ready     (cand_ready[0]),
        .cand_data      (cand_data[167:0]),
        .stat_candidate (stat_candidate[0]),
        .stat_stall     (stat_stall[0]),
        .stat_tail_drop (stat_tail_drop[0])
    );

    asf_lane u_lane1 (
        .clk            (clk),
        .rst_n          (lane_rst_n[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:2]),
        .scan_out       (scan_out[3:2]),
        .beat_valid     (beat_valid[1]),
        .beat_ready     (beat_ready[1]),
        .beat_data      (beat_data[123:62]),
        .cfg_enable     (lane_enable[1]),
        .seed_we        (seed_we[1]),
        .seed_addr      (seed_addr[11:6]),
        .seed_wdata     (seed_wdata[55:28]),
        .cand_valid     (cand_valid[1]),
        .cand_ready     (cand_ready[1]),
        .cand_data      (cand_data[335:168]),
        .stat_candidate (stat_candidate[1]),
        .stat_stall     (stat_stall[1]),
        .stat_tail_drop (stat_tail_drop[1])
    );

    asf_lane u_lane2 (
        .clk            (clk),
        .rst_n          (lane_rst_n[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5:4]),
        .scan_out       (scan_out[5:4]),
        .beat_valid     (beat_valid[2]),
        .beat_ready     (beat_ready[2]),
        .beat_data      (beat_data[185:124]),
        .cfg_enable     (lane_enable[2]),
        .seed_we        (seed_we[2]),
        .seed_addr      (seed_addr[17:12]),
        .seed_wdata     (seed_wdata[83:56]),
        .cand_valid     (cand_valid[2]),
        .cand_ready     (cand_ready[2]),
        .cand_data      (cand_data[503:336]),
        .stat_candidate (stat_candidate[2]),
        .stat_stall     (stat_stall[2]),
        .stat_tail_drop (stat_tail_drop[2])
    );

    asf_lane u_lane3 (
        .clk            (clk),
        .rst_n          (lane_rst_n[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:6]),
        .scan_out       (scan_out[7:6]),
        .beat_valid     (beat_valid[3]),
        .beat_ready     (beat_ready[3]),
        .beat_data      (beat_data[247:186]),
        .cfg_enable     (lane_enable[3]),
        .seed_we        (seed_we[3]),
        .seed_addr      (seed_addr[23:18]),
        .seed_wdata     (seed_wdata[111:84]),
        .cand_valid     (cand_valid[3]),
        .cand_ready     (cand_ready[3]),
        .cand_data      (cand_data[671:504]),
        .stat_candidate (stat_candidate[3]),
        .stat_stall     (stat_stall[3]),
        .stat_tail_drop (stat_tail_drop[3])
    );

    // ----------------------------------------------------------------------
    // Verify
    // ----------------------------------------------------------------------

    asf_verify u_verify (
        .clk              (clk),
        .rst_n            (verify_rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8]),
        .cand0_valid      (cand_valid[0]),
        .cand0_ready      (cand_ready[0]),
        .cand0_data       (cand_data[167:0]),
        .cand1_valid      (cand_valid[1]),
        .cand1_ready      (cand_ready[1]),
        .cand1_data       (cand_data[335:168]),
        .cand2_valid      (cand_valid[2]),
        .cand2_ready      (cand_ready[2]),
        .cand2_data       (cand_data[503:336]),
        .cand3_valid      (cand_valid[3]),
        .cand3_ready      (cand_ready[3]),
        .cand3_data       (cand_data[671:504]),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_data         (res_data),
        .cfg_adapter      (adapter),
        .cfg_threshold    (threshold),
        .stat_result      (stat_result),
        .stat_pass        (stat_pass),
        .stat_queue_level (stat_queue_level),
        .engine_count     (engine_count)
    );

    // ----------------------------------------------------------------------
    // Merge and egress
    // ----------------------------------------------------------------------

    asf_top_merge u_merge (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .merge_age     (merge_age),
        .beat_tick     (beat_accepted),
        .flush_request (flush_request),
        .flush_busy    (flush_busy),
        .flush_done    (flush_done),
        .egress_full   (rec_valid),
        .record_push   (record_push),
        .record_data   (record_data)
    );

    asf_top_egress u_egress (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .push        (record_push),
        .push_data   (record_data),
        .rec_valid   (rec_valid),
        .rec_ready   (rec_ready),
        .rec_data    (rec_data),
        .record_sent (record_sent),
        .split_sent  (split_sent)
    );

    // ----------------------------------------------------------------------
    // Core side of the registers
    // ----------------------------------------------------------------------

    asf_top_core_config u_core_config (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .core_hresetn     (core_hresetn),
        .strobe           (request_strobe),
        .request_kind     (request_kind),
        .request_data     (request_data),
        .request_index    (request_index),
        .lane_enable      (lane_enable),
        .seed_we          (seed_we),
        .seed_addr        (seed_addr),
        .seed_wdata       (seed_wdata),
        .adapter          (adapter),
        .threshold        (threshold),
        .merge_age        (merge_age),
        .ctrl_arrived     (ctrl_arrived),
        .flush_request    (flush_request),
        .snapshot_request (snapshot_request),
        .event_framing    (beat_dropped),
        .event_split      (split_sent),
        .event_flush_done (flush_done),
        .event_tail_drop  (stat_tail_drop),
        .irq_flags        (irq_flags)
    );

    asf_top_counters u_counters (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .event_beat      (beat_accepted),
        .event_drop      (beat_dropped),
        .event_candidate (stat_candidate),
        .event_result    (stat_result),
        .event_pass      (stat_pass),
        .event_record    (record_sent),
        .event_split     (split_sent),
        .event_tail_drop (stat_tail_drop),
        .event_stall     (stat_stall),
        .snapshot        (snapshot_request),
        .snapshot_data   (core_snapshot)
    );

    // ----------------------------------------------------------------------
    // Clock crossings and the register slave
    // ----------------------------------------------------------------------

    asf_top_cdc_request u_cdc_request (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .start         (request_start),
        .abort         (request_abort),
        .idle          (request_idle),
        .done          (request_done),
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .core_write_ok (core_write_ok),
        .core_hresetn  (core_hresetn),
        .strobe        (request_strobe)
    );

    asf_top_cdc_snapshot u_cdc_snapshot (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .scan_en        (scan_en),
        .load           (snapshot_load),
        .core_snapshot  (core_snapshot),
        .counters       (counters),
        .counters_valid (counters_valid)
    );

    asf_top_csr u_csr (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .irq            (irq),
        .engine_count   (engine_count),
        .core_in_reset  (core_in_reset),
        .flush_busy     (flush_busy),
        .irq_flags      (irq_flags),
        .counters       (counters),
        .counters_valid (counters_valid),
        .snapshot_load  (snapshot_load),
        .request_start  (request_start),
        .request_abort  (request_abort),
        .request_idle   (request_idle),
        .request_done   (request_done),
        .request_kind   (request_kind),
        .request_data   (request_data),
        .request_index  (request_index)
    );

endmodule
