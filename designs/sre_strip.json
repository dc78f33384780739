{
  "top": "sre_strip",
  "files": [
    "rtl/common/sre_pkg.sv",
    "rtl/common/sre_clock_gate.sv",
    "rtl/common/sre_reset_sync.sv",
    "rtl/common/sre_sram_1p_256x16.sv",
    "rtl/common/sre_sram_1p_256x64.sv",
    "rtl/common/sre_sram_1p_512x16.sv",
    "rtl/common/sre_sram_2p_256x32.sv",
    "rtl/common/sre_sram_2p_512x32.sv",
    "rtl/common/sre_sync.sv",
    "rtl/strip/sre_bus_stage.sv",
    "rtl/strip/sre_drain.sv",
    "rtl/strip/sre_lane.sv",
    "rtl/strip/sre_span_decode.sv",
    "rtl/strip/sre_span_fifo.sv",
    "rtl/strip/sre_strip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sre_tb",
    "files": [
      "rtl/common/sre_pkg.sv",
      "rtl/common/sre_clock_gate.sv",
      "rtl/common/sre_reset_sync.sv",
      "rtl/common/sre_sram_1p_256x16.sv",
      "rtl/common/sre_sram_1p_256x64.sv",
      "rtl/common/sre_sram_1p_512x16.sv",
      "rtl/common/sre_sram_2p_256x32.sv",
      "rtl/common/sre_sram_2p_512x32.sv",
      "rtl/common/sre_sync.sv",
      "rtl/strip/sre_bus_stage.sv",
      "rtl/strip/sre_drain.sv",
      "rtl/strip/sre_lane.sv",
      "rtl/strip/sre_span_decode.sv",
      "rtl/strip/sre_span_fifo.sv",
      "rtl/strip/sre_strip.sv",
      "build/base1v0/src/rtl/top/sre_active_list.sv",
      "build/base1v0/src/rtl/top/sre_axi_rd.sv",
      "build/base1v0/src/rtl/top/sre_disp_out.sv",
      "build/base1v0/src/rtl/top/sre_image_fetch.sv",
      "build/base1v0/src/rtl/top/sre_issue.sv",
      "build/base1v0/src/rtl/top/sre_loader.sv",
      "build/base1v0/src/rtl/top/sre_regs.sv",
      "build/base1v0/src/rtl/top/sre_ring_node.sv",
      "build/base1v0/src/rtl/top/sre_scheduler.sv",
      "build/base1v0/src/rtl/top/sre_span_gen.sv",
      "build/base1v0/src/rtl/top/sre_top.sv",
      "build/base1v0/src/model/sre_model_pkg.sv",
      "build/base1v0/src/tb/sre_tb_pkg.sv",
      "build/base1v0/src/tb/sre_axi_slave.sv",
      "build/base1v0/src/tb/sre_ring_host.sv",
      "build/base1v0/src/tb/sre_display_sink.sv",
      "build/base1v0/src/tb/sre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_strip[0].u_strip",
    "plusargs": [
      "+test=shapes +seed=1",
      "+test=axi +seed=2",
      "+test=turns +seed=3",
      "+test=images +seed=5",
      "+test=costs +seed=6",
      "+test=list129 +seed=7",
      "+test=list256 +seed=8",
      "+test=core_reset +seed=9",
      "+test=ring_reset +seed=10",
      "+test=workload +seed=11",
      "+test=random +seed=12",
      "+test=budget +seed=4 +watchdog_us=5000"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/base1v0/src/model/sre_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sre_strip.sdc"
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