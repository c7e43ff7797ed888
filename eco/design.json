{
  "top": "tideway_hog",
  "files": [
    "build/eco2/rtl/hog_pkg.sv",
    "build/eco2/rtl/hog_sync.sv",
    "build/eco2/rtl/hog_reset_sync.sv",
    "build/eco2/rtl/hog_clock_gate.sv",
    "build/eco2/rtl/hog_sram_256x32.sv",
    "build/eco2/rtl/hog_sram_512x32.sv",
    "build/eco2/rtl/hog_word_sender.sv",
    "build/eco2/rtl/hog_word_receiver.sv",
    "build/eco2/rtl/hog_ring.sv",
    "build/eco2/rtl/hog_pix_in.sv",
    "build/eco2/rtl/hog_linebuf.sv",
    "build/eco2/rtl/hog_grad.sv",
    "build/eco2/rtl/hog_lane.sv",
    "build/eco2/rtl/hog_xbar.sv",
    "build/eco2/rtl/hog_ctrl.sv",
    "build/eco2/rtl/hog_bank.sv",
    "build/eco2/rtl/hog_slot.sv",
    "build/eco2/rtl/hog_readout.sv",
    "build/eco2/rtl/tideway_hog.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "tideway_hog_tb",
    "files": [
      "build/eco2/tb/hog_model_pkg.sv",
      "build/eco2/tb/tideway_hog_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=backpressure",
      "+test=gaps",
      "+test=geometry",
      "+test=orientation",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_min",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/tb/hog_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
