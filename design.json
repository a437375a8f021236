{
  "top": "stw",
  "files": [
    "rtl/stw_clock_gate.sv",
    "rtl/stw_sync.sv",
    "rtl/stw_reset_sync.sv",
    "rtl/stw_sram_256x48.sv",
    "rtl/stw_sram_64x64.sv",
    "rtl/stw_sensor_in.sv",
    "rtl/stw_row_align.sv",
    "rtl/stw_line_store.sv",
    "rtl/stw_phase_table.sv",
    "rtl/stw_mbist.sv",
    "rtl/stw_memory_side.sv",
    "rtl/stw_mapper.sv",
    "rtl/stw_window.sv",
    "rtl/stw_tap_select.sv",
    "rtl/stw_fir.sv",
    "rtl/stw_blend.sv",
    "rtl/stw_sequencer.sv",
    "rtl/stw_line_path.sv",
    "rtl/stw_ring.sv",
    "rtl/stw_regs.sv",
    "rtl/stw.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pclk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "rclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "prst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "stw_tb",
    "files": ["tb/stw_ring_host.sv", "tb/stw_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=normal",
      "+test=workload",
      "+test=seams_offset",
      "+test=slopes",
      "+test=skew",
      "+test=rows",
      "+test=bist_channels",
      "+test=ring",
      "+test=disable",
      "+test=preset",
      "+test=rreset",
      "+test=resets_bypass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stw_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
