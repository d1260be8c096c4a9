{
  "top": "icache",
  "files": [
    "rtl/icache_pkg.sv",
    "rtl/tmr_voter.sv",
    "rtl/rst_sync.sv",
    "rtl/rst_sample.sv",
    "rtl/sync_tmr.sv",
    "rtl/tmr_reg.sv",
    "rtl/apb_bridge.sv",
    "rtl/clk_gate.sv",
    "rtl/csr.sv",
    "rtl/sram_companion.sv",
    "rtl/sram_data.sv",
    "rtl/data_bank.sv",
    "rtl/error_collect.sv",
    "rtl/fetch_entry.sv",
    "rtl/fetch_port.sv",
    "rtl/lookup_arbiter.sv",
    "rtl/preload.sv",
    "rtl/refill.sv",
    "rtl/response_xbar.sv",
    "rtl/sram_tag.sv",
    "rtl/snoop.sv",
    "rtl/replacement.sv",
    "rtl/tag_pipe.sv",
    "rtl/tag_sequencer.sv",
    "rtl/valid_array.sv",
    "rtl/icache.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "prst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "icache_tb",
    "files": [
      "tb/icache_tb_pkg.sv",
      "tb/icache_tb_apb.sv",
      "tb/icache_tb_axi_slave.sv",
      "tb/icache_tb_fetch_port.sv",
      "tb/icache_tb_snoop.sv",
      "tb/icache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=snoop",
      "+test=parity",
      "+test=axi_error",
      "+test=preload",
      "+test=flush",
      "+test=reset",
      "+test=apb",
      "+test=config",
      "+test=replacement"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icache_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/icache_func.sdc"]
  },
  "goal": {"figure": "die_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
