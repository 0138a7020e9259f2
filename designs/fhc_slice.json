{
  "top": "fhc_slice",
  "files": [
    "rtl/common/fhc_pkg.sv",
    "rtl/common/fhc_secded_encoder.sv",
    "rtl/common/fhc_secded_syndrome.sv",
    "rtl/common/fhc_secded_corrector.sv",
    "rtl/common/fhc_sram_256x64.sv",
    "rtl/common/fhc_sram_256x128.sv",
    "rtl/common/fhc_clock_gate.sv",
    "rtl/slice/fhc_slice_plru.sv",
    "rtl/slice/fhc_slice_tag_check.sv",
    "rtl/slice/fhc_slice_result_queue.sv",
    "rtl/slice/fhc_slice_tracker.sv",
    "rtl/slice/fhc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fhc_slice_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/slice/fhc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=tracker",
      "+test=races",
      "+test=release",
      "+test=ecc_tag",
      "+test=ecc_data",
      "+test=commands",
      "+test=hot",
      "+test=replace",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fhc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhc_slice.tcl",
    "sdc": [
      "constraints/fhc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}