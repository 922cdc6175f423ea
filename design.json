{
  "top": "robinia_xip",
  "files": [
    "rtl/xip_pkg.sv",
    "rtl/xip_clock_gate.sv",
    "rtl/xip_sync.sv",
    "rtl/xip_reset_sync.sv",
    "rtl/xip_sram_256x32.sv",
    "rtl/xip_sram_512x32.sv",
    "rtl/xip_intake.sv",
    "rtl/xip_binning.sv",
    "rtl/xip_tray_map.sv",
    "rtl/xip_compartment_sum.sv",
    "rtl/xip_chamfer_forward.sv",
    "rtl/xip_band_pass.sv",
    "rtl/xip_merge_table.sv",
    "rtl/xip_lane_count.sv",
    "rtl/xip_lane.sv",
    "rtl/xip_verdict.sv",
    "rtl/xip_regs.sv",
    "rtl/xip_ring_fifo.sv",
    "rtl/xip_ring_node.sv",
    "rtl/robinia_xip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_ring", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xip_tb",
    "files": ["tb/xip_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=long",
      "+test=touching",
      "+test=overflow",
      "+test=ring",
      "+test=resets",
      "+test=random1",
      "+test=random2",
      "+test=lanes",
      "+test=tables"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xip_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["flow/robinia_xip.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
