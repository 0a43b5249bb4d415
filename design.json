{
  "top": "windowpane_ra",
  "files": [
    "rtl/windowpane_ra.sv",
    "rtl/wp_analysis.sv",
    "rtl/wp_bist_ctrl.sv",
    "rtl/wp_cand_lists.sv",
    "rtl/wp_clock_ctrl.sv",
    "rtl/wp_clock_gate.sv",
    "rtl/wp_clock_mux.sv",
    "rtl/wp_col_maxima.sv",
    "rtl/wp_contrib.sv",
    "rtl/wp_core.sv",
    "rtl/wp_count_update.sv",
    "rtl/wp_counter_unit.sv",
    "rtl/wp_ingress.sv",
    "rtl/wp_list_build.sv",
    "rtl/wp_list_fill.sv",
    "rtl/wp_list_stream.sv",
    "rtl/wp_recount_slice.sv",
    "rtl/wp_region_stats.sv",
    "rtl/wp_regs.sv",
    "rtl/wp_reset_ctrl.sv",
    "rtl/wp_result_port.sv",
    "rtl/wp_row_rank.sv",
    "rtl/wp_sequencer.sv",
    "rtl/wp_spi.sv",
    "rtl/wp_sram.sv",
    "rtl/wp_stat_counter.sv",
    "rtl/wp_sync.sv",
    "rtl/wp_table_sweep.sv",
    "rtl/wp_table_unit.sv",
    "rtl/wp_table_update.sv",
    "rtl/wp_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fr_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk_a",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk_b",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "windowpane_ra_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_record_driver.sv",
      "tb/tb_result_monitor.sv",
      "tb/tb_spi_master.sv",
      "tb/tb_clock_follower.sv",
      "tb/windowpane_ra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=steps",
      "+test=full_list,rebuild_bound",
      "+test=records",
      "+test=reset_chip",
      "+test=reset_soft",
      "+test=reset_spi,reset_in_frame",
      "+test=test_modes",
      "+test=spi",
      "+test=bist_pass",
      "+test=bist_fault",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/windowpane_ra.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
