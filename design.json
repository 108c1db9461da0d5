{
  "top": "welland_tf",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/hit_bank.sv",
    "rtl/hit_ingest.sv",
    "rtl/bank_xbar.sv",
    "rtl/hyp_gen.sv",
    "rtl/fit_lane.sv",
    "rtl/fit_solver.sv",
    "rtl/turn_assign.sv",
    "rtl/track_out.sv",
    "rtl/cfg_regs.sv",
    "rtl/ahb_slave.sv",
    "rtl/welland_tf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trig_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "trig_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "welland_tf_tb",
    "files": [
      "tb/welland_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=conflict,conflict_turns,deadline",
      "+test=framing,fill",
      "+test=full,lanes,exact_fit",
      "+test=turns_prior,turns_separated,handover",
      "+test=ahb,fab_first_access",
      "+test=trig_reset +case=random",
      "+test=fab_reset +case=conflict",
      "+test=min_reset +case=handover",
      "+test=handshake_reset",
      "+test=counter_order,saturation,overlap_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/welland_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
