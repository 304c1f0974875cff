{
  "top": "hhe_north",
  "files": [
    "rtl/hhe_mul.sv",
    "rtl/hhe_mul_shift.sv",
    "rtl/hhe_recip.sv",
    "rtl/hhe_clock_gate.sv",
    "rtl/hhe_sync.sv",
    "rtl/hhe_sram_1p.sv",
    "rtl/hhe_sram_2p.sv",
    "rtl/hhe_gate.sv",
    "rtl/hhe_cond.sv",
    "rtl/hhe_sites.sv",
    "rtl/hhe_hines.sv",
    "rtl/hhe_ring.sv",
    "rtl/hhe_config.sv",
    "rtl/hhe_axi.sv",
    "rtl/hhe_seq.sv",
    "rtl/hhe_reset.sv",
    "rtl/hhe.sv",
    "rtl/hhe_north.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lower_clk_core", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "lower_clk_fabric", "period_ns": 14.544, "target_ns": 14.544},
    {"port": "upper_clk_core", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "upper_clk_fabric", "period_ns": 14.544, "target_ns": 14.544}
  ],
  "reset": {"port": "lower_rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "lower_rst_fabric_n", "active": "low", "sync": true},
    {"port": "upper_rst_core_n", "active": "low", "sync": true},
    {"port": "upper_rst_fabric_n", "active": "low", "sync": true}
  ],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/hhe_model.py",
  "macros": ["hhe", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/hhe_north/config.mk", "sdc": ["flow/hhe_north/north.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Real-Time Brain Simulation on Resource-Constrained FPGAs Using Neural Network-Based LUT Compression"]}
}
