{
  "top": "skagit_chip",
  "files": [
    "rtl/skagit_pkg.sv",
    "rtl/skagit_cg.sv",
    "rtl/skagit_sync.sv",
    "rtl/skagit_reset_sync.sv",
    "rtl/skagit_clock_mux.sv",
    "rtl/skagit_clock_buf.sv",
    "rtl/skagit_sram_1p.sv",
    "rtl/skagit_sram_2p.sv",
    "rtl/skagit_pads.sv",
    "rtl/skagit_clkrst.sv",
    "rtl/skagit_ingress.sv",
    "rtl/skagit_enqueue.sv",
    "rtl/skagit_banks.sv",
    "rtl/skagit_frag.sv",
    "rtl/skagit_frag_reader.sv",
    "rtl/skagit_aligner.sv",
    "rtl/skagit_spi.sv",
    "rtl/skagit_tap.sv",
    "rtl/skagit_ijtag.sv",
    "rtl/skagit_mbist.sv",
    "rtl/skagit_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "ing_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skagit_tb",
    "files": [
      "tb/skagit_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=load25",
      "+test=idle",
      "+test=latency",
      "+test=burst",
      "+test=chains",
      "+test=resets",
      "+test=errors",
      "+test=spi",
      "+test=bist",
      "+test=xoff",
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/skagit_tb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_to_header_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
