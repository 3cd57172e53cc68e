{
  "top": "badalona_acq",
  "files": [
    "rtl/acq_pad_in.sv",
    "rtl/acq_pad_out.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_sram_1024x64.sv",
    "rtl/acq_sram_256x48.sv",
    "rtl/acq_clocks.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_code_generator.sv",
    "rtl/acq_code.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_matched_filter.sv",
    "rtl/acq_psum_store.sv",
    "rtl/acq_fft_counter.sv",
    "rtl/acq_fft_rotator.sv",
    "rtl/acq_fft_rotator8.sv",
    "rtl/acq_fft_butterfly.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_mbist.sv",
    "rtl/acq_core.sv",
    "rtl/badalona_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "sample_clk",
      "period_ns": 244.140625,
      "target_ns": 244.140625
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "badalona_acq_tb",
    "files": [
      "build/mend_src/tb/acq_ring_host.sv",
      "build/mend_src/tb/acq_frontend.sv",
      "build/mend_src/tb/badalona_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 24,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capture",
      "+test=idle",
      "+test=bist",
      "+test=ring",
      "+test=reset_chip +seed=3",
      "+test=reset_core +seed=5",
      "+test=reset_sample +seed=7",
      "+test=errors",
      "+test=peaks",
      "+test=bist_fault +stuck=u_cap1:17:5,u_ps0_b2:200:31,u_ps1_b3:255:47",
      "+test=queue +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 4096
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
