{
  "top": "icache",
  "files": [
    "build/eco/src/rtl/icache_pkg.sv",
    "build/eco/src/rtl/tmr_voter.sv",
    "build/eco/src/rtl/rst_sync.sv",
    "build/eco/src/rtl/sync_tmr.sv",
    "build/eco/src/rtl/tmr_reg.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/clk_gate.sv",
    "build/eco/src/rtl/csr.sv",
    "build/eco/src/rtl/sram_companion.sv",
    "build/eco/src/rtl/sram_data.sv",
    "build/eco/src/rtl/data_bank.sv",
    "build/eco/src/rtl/error_collect.sv",
    "build/eco/src/rtl/fetch_entry.sv",
    "build/eco/src/rtl/fetch_port.sv",
    "build/eco/src/rtl/lookup_arbiter.sv",
    "build/eco/src/rtl/preload.sv",
    "build/eco/src/rtl/refill.sv",
    "build/eco/src/rtl/response_xbar.sv",
    "build/eco/src/rtl/sram_tag.sv",
    "build/eco/src/rtl/snoop.sv",
    "build/eco/src/rtl/replacement.sv",
    "build/eco/src/rtl/tag_pipe.sv",
    "build/eco/src/rtl/tag_sequencer.sv",
    "build/eco/src/rtl/valid_array.sv",
    "build/eco/src/rtl/icache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icache_tb",
    "files": [
      "build/eco/src/tb/icache_tb_pkg.sv",
      "build/eco/src/tb/icache_tb_apb.sv",
      "build/eco/src/tb/icache_tb_axi_slave.sv",
      "build/eco/src/tb/icache_tb_fetch_port.sv",
      "build/eco/src/tb/icache_tb_snoop.sv",
      "build/eco/src/tb/icache_tb.sv"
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
    "sdc": [
      "constraints/icache_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}