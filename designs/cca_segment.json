{
  "top": "cca_segment",
  "files": [
    "rtl/common/cdc_sync.v",
    "rtl/common/reset_sync.v",
    "rtl/common/clock_gate.v",
    "rtl/common/sram_64x28.v",
    "rtl/common/sram_128x64.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/regfile_64x64.v",
    "rtl/common/mbist_march.v",
    "rtl/segment/nco_sine_table.v",
    "rtl/segment/nco_mixer.v",
    "rtl/segment/halfband_hb1.v",
    "rtl/segment/hb4_engine.v",
    "rtl/segment/halfband_fs8.v",
    "rtl/segment/sliced_multiplier.v",
    "rtl/segment/tap_multiplier.v",
    "rtl/segment/segment_frontend.v",
    "rtl/segment/segment_reference.v",
    "rtl/segment/segment_tap.v",
    "rtl/segment/segment_magnitude.v",
    "rtl/segment/segment_backend.v",
    "rtl/segment/segment_bist.v",
    "rtl/segment/segment_correlator.v",
    "rtl/segment/segment_detector.v",
    "rtl/segment/segment_events.v",
    "rtl/segment/segment_history.v",
    "rtl/segment/segment_metric.v",
    "rtl/segment/segment_quantizer.v",
    "rtl/segment/segment_registers.v",
    "rtl/segment/cca_segment.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_segment",
    "files": [
      "rtl/macros/fakeram7_64x28.v",
      "rtl/macros/fakeram7_128x64.v",
      "rtl/macros/fakeram_256x64.v",
      "tb/segment/tb_segment.sv"
    ],
    "inc": [
      "tb/common"
    ],
    "data": [
      "tests/cases/segment"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=substream",
      "+test=floor",
      "+test=offsets",
      "+test=leak",
      "+test=reset",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +mem_fault=u_macro",
      "+test=bist_abort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/segment.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/segment/config.mk",
    "sdc": [
      "constraints/segment/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
