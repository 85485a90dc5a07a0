{
  "top": "hapuku_dsp",
  "files": [
    "rtl/hapuku_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/frame_timer.sv",
    "rtl/stem_history.sv",
    "rtl/table_ram.sv",
    "rtl/table_bank.sv",
    "rtl/fir_tree.sv",
    "rtl/mix_bus.sv",
    "rtl/eq_multiplier.sv",
    "rtl/eq_section.sv",
    "rtl/requantizer.sv",
    "rtl/master_out.sv",
    "rtl/ring_slave.sv",
    "rtl/ring_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/hapuku_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.3814, "target_ns": 7.3814},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hapuku_tb",
    "files": ["tb/hapuku_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=unmuted_table",
      "+test=ring_rate",
      "+test=lock_frame",
      "+test=commit",
      "+test=overload",
      "+test=framing",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hapuku_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["An FPGA-based Re-configurable 24-bit 96kHz Sigma-Delta Audio DAC (Cheung, Pun, Yuen, Tsoi, Leong), Sections 2.3 and 4"]}
}
