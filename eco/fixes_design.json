{
  "top": "ric",
  "files": [
    "build/eco_fixes/rtl/ric_prob_pkg.sv",
    "build/eco_fixes/rtl/ric_sync.sv",
    "build/eco_fixes/rtl/ric_reset_sync.sv",
    "build/eco_fixes/rtl/ric_clock_gate.sv",
    "build/eco_fixes/rtl/ric_sram_256x32.sv",
    "build/eco_fixes/rtl/ric_sram_512x32.sv",
    "build/eco_fixes/rtl/ric_regs.sv",
    "build/eco_fixes/rtl/ric_cdc.sv",
    "build/eco_fixes/rtl/ric_input.sv",
    "build/eco_fixes/rtl/ric_predict.sv",
    "build/eco_fixes/rtl/ric_binarize.sv",
    "build/eco_fixes/rtl/ric_coder.sv",
    "build/eco_fixes/rtl/ric_packer.sv",
    "build/eco_fixes/rtl/ric_lane.sv",
    "build/eco_fixes/rtl/ric_packetizer.sv",
    "build/eco_fixes/rtl/ric.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ric_tb",
    "files": [
      "build/eco_fixes/tb/ric_codec_pkg.sv",
      "build/eco_fixes/tb/ric_stimulus_pkg.sv",
      "build/eco_fixes/tb/ric_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=images +seed=1",
      "+test=images +seed=2",
      "+test=restart",
      "+test=bound",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=framing",
      "+test=registers",
      "+test=int_rate +pclk_ns=400",
      "+test=int_rate_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_fixes/model/ric_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ric_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
