{
  "top": "sre_top",
  "files": [
    "build/g140repair/src/rtl/common/sre_pkg.sv",
    "build/g140repair/src/rtl/common/sre_clock_gate.sv",
    "build/g140repair/src/rtl/common/sre_reset_sync.sv",
    "build/g140repair/src/rtl/common/sre_sram_1p_256x16.sv",
    "build/g140repair/src/rtl/common/sre_sram_1p_256x64.sv",
    "build/g140repair/src/rtl/common/sre_sram_1p_512x16.sv",
    "build/g140repair/src/rtl/common/sre_sram_2p_256x32.sv",
    "build/g140repair/src/rtl/common/sre_sram_2p_512x32.sv",
    "build/g140repair/src/rtl/common/sre_sync.sv",
    "build/g140repair/src/rtl/strip/sre_bus_stage.sv",
    "build/g140repair/src/rtl/strip/sre_drain.sv",
    "build/g140repair/src/rtl/strip/sre_lane.sv",
    "build/g140repair/src/rtl/strip/sre_span_decode.sv",
    "build/g140repair/src/rtl/strip/sre_span_fifo.sv",
    "build/g140repair/src/rtl/strip/sre_strip.sv",
    "build/g140repair/src/rtl/top/sre_active_list.sv",
    "build/g140repair/src/rtl/top/sre_axi_rd.sv",
    "build/g140repair/src/rtl/top/sre_disp_out.sv",
    "build/g140repair/src/rtl/top/sre_image_fetch.sv",
    "build/g140repair/src/rtl/top/sre_issue.sv",
    "build/g140repair/src/rtl/top/sre_loader.sv",
    "build/g140repair/src/rtl/top/sre_regs.sv",
    "build/g140repair/src/rtl/top/sre_ring_node.sv",
    "build/g140repair/src/rtl/top/sre_scheduler.sv",
    "build/g140repair/src/rtl/top/sre_span_gen.sv",
    "build/g140repair/src/rtl/top/sre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sre_tb",
    "files": [
      "build/g140repair/src/model/sre_model_pkg.sv",
      "build/g140repair/src/tb/sre_tb_pkg.sv",
      "build/g140repair/src/tb/sre_axi_slave.sv",
      "build/g140repair/src/tb/sre_ring_host.sv",
      "build/g140repair/src/tb/sre_display_sink.sv",
      "build/g140repair/src/tb/sre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=shapes +seed=1 +period_ns=7.14",
      "+test=axi +seed=2 +period_ns=7.14",
      "+test=turns +seed=3 +period_ns=7.14",
      "+test=images +seed=5 +period_ns=7.14",
      "+test=costs +seed=6 +period_ns=7.14",
      "+test=list129 +seed=7 +period_ns=7.14",
      "+test=list256 +seed=8 +period_ns=7.14",
      "+test=core_reset +seed=9 +period_ns=7.14",
      "+test=ring_reset +seed=10 +period_ns=7.14",
      "+test=workload +seed=11 +period_ns=7.14",
      "+test=random +seed=12 +period_ns=7.14",
      "+test=budget +seed=4 +watchdog_us=5000 +period_ns=7.14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/g140repair/src/model/sre_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "sre_strip"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_px_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
