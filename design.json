{
  "top": "usrx",
  "files": [
    "rtl/usrx_gf_pkg.sv",
    "rtl/usrx.sv",
    "rtl/usrx_align.sv",
    "rtl/usrx_apb.sv",
    "rtl/usrx_bist_collar.sv",
    "rtl/usrx_burst.sv",
    "rtl/usrx_bwmap.sv",
    "rtl/usrx_cdc.sv",
    "rtl/usrx_chien.sv",
    "rtl/usrx_chien_parity.sv",
    "rtl/usrx_chien_start.sv",
    "rtl/usrx_clock_gate.sv",
    "rtl/usrx_counters.sv",
    "rtl/usrx_delay.sv",
    "rtl/usrx_desc_queue.sv",
    "rtl/usrx_frame.sv",
    "rtl/usrx_gem.sv",
    "rtl/usrx_gem_hec.sv",
    "rtl/usrx_gf_inverse.sv",
    "rtl/usrx_kes.sv",
    "rtl/usrx_kes_element.sv",
    "rtl/usrx_kes_queue.sv",
    "rtl/usrx_mbist.sv",
    "rtl/usrx_port.sv",
    "rtl/usrx_reset_sync.sv",
    "rtl/usrx_sram_256x32.sv",
    "rtl/usrx_sram_256x64.sv",
    "rtl/usrx_sram_512x64.sv",
    "rtl/usrx_sync.sv",
    "rtl/usrx_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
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
    "top": "usrx_tb",
    "files": [
      "tb/usrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_bursts",
      "+test=uncorrectable",
      "+test=bip",
      "+test=offsets",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=mbist",
      "+test=fragments",
      "+test=dba",
      "+test=slow_phy",
      "+test=descriptors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/usrx.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/usrx_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}