{
  "top": "srp",
  "files": [
    "rtl/srp_sync.sv",
    "rtl/srp_reset_sync.sv",
    "rtl/srp_clock_gate.sv",
    "rtl/srp_sram_512x32.sv",
    "rtl/srp_sram_1024x8.sv",
    "rtl/srp_sram_256x32.sv",
    "rtl/srp_intake.sv",
    "rtl/srp_pair_builder.sv",
    "rtl/srp_lane.sv",
    "rtl/srp_delay_unit.sv",
    "rtl/srp_correlator.sv",
    "rtl/srp_peak_search.sv",
    "rtl/srp_talker.sv",
    "rtl/srp_report.sv",
    "rtl/srp_frame_ctrl.sv",
    "rtl/srp_regs.sv",
    "rtl/srp_reg_port.sv",
    "rtl/srp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srp_tb",
    "files": [
      "tb/srp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=talkers",
      "+test=window",
      "+test=config",
      "+test=malformed",
      "+test=backpressure",
      "+test=reset_core +seed=1",
      "+test=reset_reg +seed=2",
      "+test=reset_both +seed=3",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/srp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
