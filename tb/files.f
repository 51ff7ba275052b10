// ==========================================================================
// files.f : slice sources and simulation models in dependency order
// ==========================================================================

// wrappers
rtl/lib/asf_clock_gate.v
rtl/lib/asf_reset_sync.v
rtl/lib/asf_sram_256x128.v
rtl/lib/asf_sram_256x64.v
rtl/lib/asf_sram_64x28.v
rtl/lib/asf_sync.v

// lane partition
rtl/lane/asf_lane_hash.v
rtl/lane/asf_lane_hit_fifo.v
rtl/lane/asf_lane_kmer.v
rtl/lane/asf_lane_seed.v
rtl/lane/asf_lane_shifter.v
rtl/lane/asf_lane_skid.v
rtl/lane/asf_lane_slot.v
rtl/lane/asf_lane_tail.v
rtl/lane/asf_lane_vring.v
rtl/lane/asf_lane_window.v
rtl/lane/asf_lane.v

// verify partition
rtl/verify/asf_verify_engine.v
rtl/verify/asf_verify_holding.v
rtl/verify/asf_verify_queue.v
rtl/verify/asf_verify_rob.v
rtl/verify/asf_verify_score.v
rtl/verify/asf_verify.v

// top
rtl/top/asf_top_cdc_request.v
rtl/top/asf_top_cdc_snapshot.v
rtl/top/asf_top_core_config.v
rtl/top/asf_top_counters.v
rtl/top/asf_top_csr.v
rtl/top/asf_top_egress.v
rtl/top/asf_top_ingress.v
rtl/top/asf_top_lane_fifo.v
rtl/top/asf_top_merge.v
rtl/top/asf_top_reset.v
rtl/top/asf_top.v

// memory and cell models
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_64x28.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
