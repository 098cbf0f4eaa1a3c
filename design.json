{
  "top": "cbe",
  "files": [
    "rtl/cbe_sync.sv",
    "rtl/cbe_clock_gate.sv",
    "rtl/cbe_sram_256x64.sv",
    "rtl/cbe_lane_level.sv",
    "rtl/cbe_lane_run.sv",
    "rtl/cbe_lane_token.sv",
    "rtl/cbe_lane_zeros.sv",
    "rtl/cbe_lane.sv",
    "rtl/cbe_input.sv",
    "rtl/cbe_store.sv",
    "rtl/cbe_nc.sv",
    "rtl/cbe_decide.sv",
    "rtl/cbe_regs.sv",
    "rtl/cbe_mbist.sv",
    "rtl/cbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cbe_tb",
    "files": [
      "tb/cbe_tb_pkg.sv",
      "sim/fakeram_256x64.sv",
      "tb/cbe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=vectors",
      "+test=stalls",
      "+test=edges",
      "+test=limits",
      "+test=errors",
      "+test=regs",
      "+test=bist +sram_fault=stuck,rise_coupling,fall_coupling +fault_sram=3,4,8 +word_fault=state,rise,fall +word_fault_seed=1",
      "+test=bist +sram_fault=coupling,npsf +fault_sram=4,7 +word_fault=state,rise,fall +word_fault_seed=2",
      "+test=bist +sram_fault=address +fault_sram=9 +word_fault=state,rise,fall +word_fault_seed=6",
      "+test=resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cbe_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cbe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
