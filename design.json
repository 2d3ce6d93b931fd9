{
  "top": "xpic_tx",
  "files": [
    "rtl/xpic_sync.sv",
    "rtl/xpic_reset_sync.sv",
    "rtl/xpic_clock_gate.sv",
    "rtl/xpic_table_ram.sv",
    "rtl/xpic_capture_ram.sv",
    "rtl/xpic_index.sv",
    "rtl/xpic_precancel.sv",
    "rtl/xpic_predistort.sv",
    "rtl/xpic_cmac.sv",
    "rtl/xpic_lms.sv",
    "rtl/xpic_capture.sv",
    "rtl/xpic_regs.sv",
    "rtl/xpic_reg_bridge.sv",
    "rtl/xpic_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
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
    "top": "xpic_tx_tb",
    "files": [
      "model/xpic_model.sv",
      "tb/xpic_tx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=datapath +seed=3",
      "+test=capture",
      "+test=tap_pass",
      "+test=table_pass",
      "+test=auto",
      "+test=resets",
      "+test=reset_phase",
      "+test=capture_port",
      "+test=engine_reset",
      "+test=races"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xpic_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/xpic_tx_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
