{
  "top": "asf_lane",
  "files": [
    "rtl/lib/asf_clock_gate.v",
    "rtl/lib/asf_reset_sync.v",
    "rtl/lib/asf_sram_256x128.v",
    "rtl/lib/asf_sram_256x64.v",
    "rtl/lib/asf_sram_64x28.v",
    "rtl/lib/asf_sync.v",
    "rtl/lane/asf_lane_hash.v",
    "rtl/lane/asf_lane_hit_fifo.v",
    "rtl/lane/asf_lane_kmer.v",
    "rtl/lane/asf_lane_seed.v",
    "rtl/lane/asf_lane_shifter.v",
    "rtl/lane/asf_lane_skid.v",
    "rtl/lane/asf_lane_slot.v",
    "rtl/lane/asf_lane_tail.v",
    "rtl/lane/asf_lane_vring.v",
    "rtl/lane/asf_lane_window.v",
    "rtl/lane/asf_lane.v"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "asf_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate,verify_burst",
      "+test=reset_core,reset_cut_read",
      "+test=reset_fabric,reset_fabric_scan",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=seed_writes",
      "+test=backpressure",
      "+test=read_edges,stall_enable",
      "+test=merge,merge_age_zero,merge_epoch",
      "+test=registers",
      "+test=flag_order,batch_end",
      "+test=seed_race"
    ],
    "files": [
      "rtl/verify/asf_verify_engine.v",
      "rtl/verify/asf_verify_holding.v",
      "rtl/verify/asf_verify_queue.v",
      "rtl/verify/asf_verify_rob.v",
      "rtl/verify/asf_verify_score.v",
      "rtl/verify/asf_verify.v",
      "rtl/top/asf_top_cdc_request.v",
      "rtl/top/asf_top_cdc_snapshot.v",
      "rtl/top/asf_top_core_config.v",
      "rtl/top/asf_top_counters.v",
      "rtl/top/asf_top_csr.v",
      "rtl/top/asf_top_egress.v",
      "rtl/top/asf_top_ingress.v",
      "rtl/top/asf_top_lane_fifo.v",
      "rtl/top/asf_top_merge.v",
      "rtl/top/asf_top_reset.v",
      "rtl/top/asf_top.v",
      "tb/asf_tb.sv"
    ],
    "instance": "dut.u_lane0"
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/asf_lane.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/asf_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
