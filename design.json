{
  "top": "ssw",
  "files": [
    "rtl/ssw_clock_gate.sv",
    "rtl/ssw_sync_cell.sv",
    "rtl/ssw_sync_flag.sv",
    "rtl/ssw_reset_sync.sv",
    "rtl/ssw_core_reset.sv",
    "rtl/ssw_sram_256x32.sv",
    "rtl/ssw_sample_in.sv",
    "rtl/ssw_window.sv",
    "rtl/ssw_demod.sv",
    "rtl/ssw_sync_detect.sv",
    "rtl/ssw_tracker.sv",
    "rtl/ssw_record_writer.sv",
    "rtl/ssw_loop.sv",
    "rtl/ssw_regs.sv",
    "rtl/ssw_apb_bridge.sv",
    "rtl/ssw.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ssw_tb",
    "files": ["model/ssw_model.sv", "tb/ssw_tb_env.sv", "tb/ssw_tb.sv"],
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
      "+test=buffers +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssw_model.sv",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ssw/setup.tcl", "sdc": ["constraints/ssw_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
