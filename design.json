{
  "top": "izar_dem",
  "files": [
    "rtl/common/izar_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/link_fifo.sv",
    "rtl/common/lockup_latch.sv",
    "rtl/common/march_engine.sv",
    "rtl/common/rst_sync.sv",
    "rtl/lane/chest.sv",
    "rtl/lane/derot.sv",
    "rtl/lane/eq_lane.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_ctl.sv",
    "rtl/lane/softout.sv",
    "rtl/lane/sram_mdiff.sv",
    "rtl/lane/sram_surv.sv",
    "rtl/lane/trellis.sv",
    "rtl/top/bank_rmw.sv",
    "rtl/top/buf_rd.sv",
    "rtl/top/comb.sv",
    "rtl/top/comb_depuncture.sv",
    "rtl/top/dec_out.sv",
    "rtl/top/fe_wr.sv",
    "rtl/top/izar_dem.sv",
    "rtl/top/mbist.sv",
    "rtl/top/mbist_collect.sv",
    "rtl/top/regs.sv",
    "rtl/top/regs_lane_stat.sv",
    "rtl/top/regs_skid.sv",
    "rtl/top/sched.sv",
    "rtl/top/sched_carrier.sv",
    "rtl/top/sched_queue.sv",
    "rtl/top/sram_bank.sv",
    "rtl/top/sram_buf.sv",
    "rtl/top/tap.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.434,
      "target_ns": 9.434
    },
    {
      "port": "clk_axi",
      "period_ns": 18.868,
      "target_ns": 18.868
    },
    {
      "port": "clk_fe",
      "period_ns": 19.231,
      "target_ns": 19.231
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "izar_dem_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "tb/models/sram_1p_model.sv",
      "tb/models/sram_2p_model.sv",
      "tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "tb/tb_report_pkg.sv",
      "tb/tb_case_pkg.sv",
      "tb/tb_axi_master.sv",
      "tb/tb_tap_driver.sv",
      "tb/tb_fe_driver.sv",
      "tb/tb_dec_sink.sv",
      "tb/izar_dem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core +then=win_reset_core",
      "+test=reset_axi +then=win_reset_axi",
      "+test=reset_fe +then=win_reset_fe",
      "+test=reset_tap +then=win_lock",
      "+test=conflict +then=win_enable_pulse",
      "+test=reuse +then=drop_runs",
      "+test=overflow +then=win_disable",
      "+test=bist",
      "+test=bist_fault +bist_fault=u_buf1:2:5:1001,u_lane1*u_surv:255:9:1,u_bank6:1000:33:0 +bist_expect=9:2",
      "+test=bist_fault +bist_fault=u_lane0*u_mdiff:3:0:1001,u_lane1*u_surv:3:0:1001,u_lane1*u_mdiff:3:0:1001 +bist_expect=11:3 +then=bist_reset_read",
      "+test=access"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lane.py",
  "macros": [
    "eq_lane",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/izar_dem/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}