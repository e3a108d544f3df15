{
  "top": "ocala_fpr",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/sync_half_cycle.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clk_rst.sv",
    "rtl/sram_sp512x64.sv",
    "rtl/sram_tp512x32.sv",
    "rtl/rx_lane.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_merge.sv",
    "rtl/issue.sv",
    "rtl/rowbuf.sv",
    "rtl/censor.sv",
    "rtl/ring_slice.sv",
    "rtl/ring_sum.sv",
    "rtl/result.sv",
    "rtl/tx.sv",
    "rtl/gaphist.sv",
    "rtl/spi_slave.sv",
    "rtl/metal_rev.sv",
    "rtl/regs.sv",
    "rtl/mbist.sv",
    "rtl/ocala_core.sv",
    "rtl/ocala_fpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "sen_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ocala_fpr_tb",
    "files": [
      "model/ocala_model_pkg.sv",
      "tb/ocala_fpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=spi,shot_count",
      "+test=bist",
      "+test=reset_rst",
      "+test=reset_rx",
      "+test=reset_spi,host",
      "+test=reset_all",
      "+test=stress",
      "+test=memstart",
      "+test=edges",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ocala_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
