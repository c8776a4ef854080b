{
  "top": "cca_top",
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
    "rtl/segment/cca_segment.v",
    "rtl/top/decoder/decoder_acs.v",
    "rtl/top/decoder/decoder_capture.v",
    "rtl/top/decoder/decoder_carrier_map.v",
    "rtl/top/decoder/decoder_cmul.v",
    "rtl/top/decoder/decoder_cordic.v",
    "rtl/top/decoder/decoder_demap.v",
    "rtl/top/decoder/decoder_divider.v",
    "rtl/top/decoder/decoder_fft.v",
    "rtl/top/decoder/decoder_front.v",
    "rtl/top/decoder/decoder_normalize.v",
    "rtl/top/decoder/decoder_result.v",
    "rtl/top/decoder/decoder_twiddle.v",
    "rtl/top/decoder/decoder_viterbi.v",
    "rtl/top/decoder/lsig_decoder.v",
    "rtl/top/sample_fifo.v",
    "rtl/top/event_collector.v",
    "rtl/top/time_base.v",
    "rtl/top/busy_timers.v",
    "rtl/top/drop_counter.v",
    "rtl/top/top_registers.v",
    "rtl/top/mac_request.v",
    "rtl/top/report_queue.v",
    "rtl/top/bist_control.v",
    "rtl/top/tap_controller.v",
    "rtl/top/boundary_registers.v",
    "rtl/top/cca_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "sample_clk",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_top",
    "files": [
      "rtl/macros/fakeram7_64x28.v",
      "rtl/macros/fakeram7_128x64.v",
      "rtl/macros/fakeram_256x64.v",
      "rtl/macros/fakeregfile_64x64.v",
      "tb/top/tb_top.sv"
    ],
    "inc": [
      "tb/common"
    ],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=overlap",
      "+test=config",
      "+test=stall",
      "+test=resets",
      "+test=reset_mix",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault +mem_fault=u_segment2.u_metric",
      "+test=bist_traffic",
      "+test=bist_reset +mem_fault=u_survivor"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "cca_segment"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bist_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
