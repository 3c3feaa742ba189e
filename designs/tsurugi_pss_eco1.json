{
  "top": "tsurugi_pss",
  "files": [
    "rtl/pss_sync.sv",
    "rtl/pss_clock_gate.sv",
    "rtl/pss_sram_256x128.sv",
    "rtl/pss_sram_256x64.sv",
    "rtl/pss_sram_256x256.sv",
    "rtl/pss_sram_128x64.sv",
    "rtl/pss_parser.sv",
    "rtl/pss_stream_in.sv",
    "rtl/pss_input_ring.sv",
    "rtl/pss_spectrum_buffer.sv",
    "rtl/pss_root_buffer.sv",
    "rtl/pss_sequencer.sv",
    "rtl/pss_twiddle_rom.sv",
    "rtl/pss_complex_multiply.sv",
    "rtl/pss_quarter_rotate.sv",
    "rtl/pss_fft16_rotate.sv",
    "rtl/pss_octant_rotate.sv",
    "rtl/pss_lane_product.sv",
    "rtl/pss_fft16_dif.sv",
    "rtl/pss_lane_twiddle.sv",
    "rtl/pss_fft16_dit.sv",
    "rtl/pss_lane_magnitude.sv",
    "rtl/pss_lane.sv",
    "rtl/pss_accumulator_slice.sv",
    "rtl/pss_accumulator.sv",
    "rtl/pss_peak.sv",
    "rtl/tsurugi_pss.sv"
  ],
  "inc": [],
  "defines": [
    "TSURUGI_PSS_OCCASION_BITS=5"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsurugi_pss_tb",
    "files": [
      "tb/tsurugi_pss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=abort",
      "+test=abort_sweep",
      "+test=reset",
      "+cases=tests/cases/eco1 +test=packets",
      "+test=back_to_back",
      "+test=tie",
      "+test=levels",
      "+test=line_rate",
      "+cases=tests/cases/eco1 +test=levels",
      "+cases=tests/cases/eco1 +test=tie"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pss_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tsurugi_pss.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
