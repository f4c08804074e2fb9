{
  "top": "asm_top",
  "files": [
    "rtl/common/asm_config_pkg.sv",
    "rtl/common/asm_ram.sv",
    "rtl/common/asm_clock_gate.sv",
    "rtl/common/asm_sync.sv",
    "rtl/common/asm_reset_sync.sv",
    "rtl/common/asm_skid.sv",
    "rtl/common/asm_clamp.sv",
    "rtl/common/asm_check_arm.sv",
    "rtl/tile/asm_dc.sv",
    "rtl/tile/asm_band.sv",
    "rtl/tile/asm_pattern.sv",
    "rtl/tile/asm_window_load.sv",
    "rtl/tile/asm_seq_store.sv",
    "rtl/tile/asm_lane.sv",
    "rtl/tile/asm_tile.sv",
    "rtl/top/asm_traceback.sv",
    "rtl/top/asm_slice.sv",
    "rtl/top/asm_link_in.sv",
    "rtl/top/asm_edit_out.sv",
    "rtl/top/asm_axi_lite.sv",
    "rtl/top/asm_regs.sv",
    "rtl/top/asm_power_seq.sv",
    "rtl/top/asm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_axi", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": false}],
  "bench": {
    "top": "asm_tb",
    "files": ["tb/asm_rail_model.sv", "tb/asm_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=limits",
      "+test=boundaries",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=power",
      "+test=rail_loss",
      "+test=axi_burst",
      "+test=lanes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/asm_model.py",
  "macros": ["fakeregfile_128x64", "asm_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/asm_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
