{
  "top": "fhc_top",
  "files": [
    "rtl/common/fhc_pkg.sv",
    "rtl/common/fhc_secded_encoder.sv",
    "rtl/common/fhc_secded_syndrome.sv",
    "rtl/common/fhc_secded_corrector.sv",
    "rtl/common/fhc_sram_256x64.sv",
    "rtl/common/fhc_sram_256x128.sv",
    "rtl/common/fhc_clock_gate.sv",
    "rtl/common/fhc_synchronizer.sv",
    "rtl/common/fhc_reset_synchronizer.sv",
    "rtl/slice/fhc_slice_plru.sv",
    "rtl/slice/fhc_slice_tag_check.sv",
    "rtl/slice/fhc_slice_result_queue.sv",
    "rtl/slice/fhc_slice_tracker.sv",
    "rtl/slice/fhc_slice.sv",
    "rtl/top/fhc_round_robin.sv",
    "rtl/top/fhc_siphash_half_round.sv",
    "rtl/top/fhc_hash_lane.sv",
    "rtl/top/fhc_request_ingest.sv",
    "rtl/top/fhc_dispatch_queue.sv",
    "rtl/top/fhc_dispatch.sv",
    "rtl/top/fhc_merge_node.sv",
    "rtl/top/fhc_result_merge.sv",
    "rtl/top/fhc_permission_cache.sv",
    "rtl/top/fhc_response_queue.sv",
    "rtl/top/fhc_miss_arbiter.sv",
    "rtl/top/fhc_fill_router.sv",
    "rtl/top/fhc_key_control.sv",
    "rtl/top/fhc_ring_registers.sv",
    "rtl/top/fhc_event_counters.sv",
    "rtl/top/fhc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhc_top_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/top/fhc_top_tb_pkg.sv",
      "tb/top/fhc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=commands +seed=2",
      "+test=permission +seed=3",
      "+test=malformed +seed=4",
      "+test=backpressure +seed=5",
      "+test=ecc +seed=6",
      "+test=reset_core +seed=7 +copy_reset_sweep",
      "+test=reset_ring +seed=8",
      "+test=reset_handshake +seed=9",
      "+test=key_change +seed=10",
      "+test=hot_handle +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fhc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fhc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhc_top.tcl",
    "sdc": [
      "constraints/fhc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_interval_32b_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}