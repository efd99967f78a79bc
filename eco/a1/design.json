{
  "top": "ssw",
  "files": [
    "build/ssw_compact_a1/src/rtl/ssw_clock_gate.sv",
    "build/ssw_compact_a1/src/rtl/ssw_sync_cell.sv",
    "build/ssw_compact_a1/src/rtl/ssw_sync_flag.sv",
    "build/ssw_compact_a1/src/rtl/ssw_reset_sync.sv",
    "build/ssw_compact_a1/src/rtl/ssw_core_reset.sv",
    "build/ssw_compact_a1/src/rtl/ssw_sram_256x32.sv",
    "build/ssw_compact_a1/src/rtl/ssw_sample_in.sv",
    "build/ssw_compact_a1/src/rtl/ssw_window.sv",
    "build/ssw_compact_a1/src/rtl/ssw_demod.sv",
    "build/ssw_compact_a1/src/rtl/ssw_sync_detect.sv",
    "build/ssw_compact_a1/src/rtl/ssw_tracker.sv",
    "build/ssw_compact_a1/src/rtl/ssw_record_writer.sv",
    "build/ssw_compact_a1/src/rtl/ssw_loop.sv",
    "build/ssw_compact_a1/src/rtl/ssw_regs.sv",
    "build/ssw_compact_a1/src/rtl/ssw_apb_bridge.sv",
    "build/ssw_compact_a1/src/rtl/ssw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "ssw_tb",
    "files": [
      "build/ssw_compact_a1/src/model/ssw_model.sv",
      "build/ssw_compact_a1/src/tb/ssw_tb_env.sv",
      "build/ssw_compact_a1/src/tb/ssw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=phases +seed=3",
      "+test=learning +seed=4",
      "+test=degenerate +seed=2",
      "+test=window_close +seed=6",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=7",
      "+test=pool +seed=8",
      "+test=tables +seed=5",
      "+test=wrap +seed=9",
      "+test=buffers +seed=10",
      "+test=limit +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/ssw_compact_a1/src/model/ssw_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ssw/setup.tcl",
    "sdc": [
      "constraints/ssw_func.sdc"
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