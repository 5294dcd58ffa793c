{
  "top": "lichen_fsb",
  "files": [
    "rtl/fsb_pkg.sv",
    "rtl/fsb_ace_port.sv",
    "rtl/fsb_arb.sv",
    "rtl/fsb_cdc.sv",
    "rtl/fsb_cfg.sv",
    "rtl/fsb_clock_gate.sv",
    "rtl/fsb_dfi.sv",
    "rtl/fsb_dram_seq.sv",
    "rtl/fsb_io_port.sv",
    "rtl/fsb_rb.sv",
    "rtl/fsb_reset_sync.sv",
    "rtl/fsb_sb.sv",
    "rtl/fsb_snoop.sv",
    "rtl/fsb_sram_1p_256x64.sv",
    "rtl/fsb_sram_2p_256x16.sv",
    "rtl/fsb_sram_2p_256x32.sv",
    "rtl/fsb_sync.sv",
    "rtl/fsb_txn.sv",
    "rtl/fsb_wb.sv",
    "rtl/fsb_xbar.sv",
    "rtl/lichen_fsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "dram_clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dram_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lichen_fsb_tb",
    "files": [
      "model/fsb_model_pkg.sv",
      "tb/fsb_tb_dfi_phy.sv",
      "tb/fsb_tb_io.sv",
      "tb/fsb_tb_cluster.sv",
      "tb/lichen_fsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=dirty_io",
      "+test=contention",
      "+test=stall",
      "+test=bus_reset",
      "+test=dram_reset",
      "+test=timing",
      "+test=registers",
      "+test=unsupported",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fsb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
