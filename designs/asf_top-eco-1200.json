{
  "top": "asf_top",
  "files": [
    "build/eco/src/rtl/lib/asf_clock_gate.v",
    "build/eco/src/rtl/lib/asf_reset_sync.v",
    "build/eco/src/rtl/lib/asf_sram_256x128.v",
    "build/eco/src/rtl/lib/asf_sram_256x64.v",
    "build/eco/src/rtl/lib/asf_sram_64x28.v",
    "build/eco/src/rtl/lib/asf_sync.v",
    "build/eco/src/rtl/lane/asf_lane_hash.v",
    "build/eco/src/rtl/lane/asf_lane_hit_fifo.v",
    "build/eco/src/rtl/lane/asf_lane_kmer.v",
    "build/eco/src/rtl/lane/asf_lane_seed.v",
    "build/eco/src/rtl/lane/asf_lane_shifter.v",
    "build/eco/src/rtl/lane/asf_lane_skid.v",
    "build/eco/src/rtl/lane/asf_lane_slot.v",
    "build/eco/src/rtl/lane/asf_lane_tail.v",
    "build/eco/src/rtl/lane/asf_lane_vring.v",
    "build/eco/src/rtl/lane/asf_lane_window.v",
    "build/eco/src/rtl/lane/asf_lane.v",
    "build/eco/src/rtl/verify/asf_verify_engine.v",
    "build/eco/src/rtl/verify/asf_verify_holding.v",
    "build/eco/src/rtl/verify/asf_verify_queue.v",
    "build/eco/src/rtl/verify/asf_verify_rob.v",
    "build/eco/src/rtl/verify/asf_verify_score.v",
    "build/eco/src/rtl/verify/asf_verify.v",
    "build/eco/src/rtl/top/asf_top_cdc_request.v",
    "build/eco/src/rtl/top/asf_top_cdc_snapshot.v",
    "build/eco/src/rtl/top/asf_top_core_config.v",
    "build/eco/src/rtl/top/asf_top_counters.v",
    "build/eco/src/rtl/top/asf_top_csr.v",
    "build/eco/src/rtl/top/asf_top_egress.v",
    "build/eco/src/rtl/top/asf_top_ingress.v",
    "build/eco/src/rtl/top/asf_top_lane_fifo.v",
    "build/eco/src/rtl/top/asf_top_merge.v",
    "build/eco/src/rtl/top/asf_top_reset.v",
    "build/eco/src/rtl/top/asf_top.v"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "asf_tb",
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=saturate +cases=build/eco/src/tests/cases",
      "+test=reset_core,reset_cycle +cases=build/eco/src/tests/cases",
      "+test=reset_fabric,reset_write_fabric +cases=build/eco/src/tests/cases",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco/src/tests/cases",
      "+test=seed_writes,reset_write_seed +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=read_edges,stall_enable +cases=build/eco/src/tests/cases",
      "+test=merge,merge_wrap +cases=build/eco/src/tests/cases",
      "+test=registers,reset_write_core +cases=build/eco/src/tests/cases",
      "+test=flag_order +cases=build/eco/src/tests/cases",
      "+test=seed_race,reset_write_pair +cases=build/eco/src/tests/cases"
    ],
    "files": [
      "build/eco/src/tb/asf_tb.sv"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram_256x64",
    "asf_lane",
    "asf_verify"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/asf_top.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/asf_model.py",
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
