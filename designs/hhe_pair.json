{
  "top": "hhe_pair",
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
    "rtl/hhe_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "clk_fabric", "period_ns": 14.544, "target_ns": 14.544}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "hhe_pair_tb",
    "files": ["tb/hhe_mem_check.sv", "tb/hhe_pair_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=pair_steps",
      "+test=pair_resets +fabric_phase=1",
      "+test=pair_memory +fabric_phase=1",
      "+test=pair_random",
      "+test=pair_spikes +fabric_phase=1",
      "+test=pair_clears",
      "+test=pair_ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hhe_model.py",
  "macros": ["hhe", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/hhe_pair_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Real-Time Brain Simulation on Resource-Constrained FPGAs Using Neural Network-Based LUT Compression"]}
}
