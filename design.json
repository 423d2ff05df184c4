{
  "top": "kleve_chip",
  "files": [
    "rtl/clearable_latch.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coef_fetch.sv",
    "rtl/datapath.sv",
    "rtl/framer.sv",
    "rtl/in_capture.sv",
    "rtl/in_fifo.sv",
    "rtl/kleve_chip.sv",
    "rtl/kleve_core.sv",
    "rtl/mac_array.sv",
    "rtl/mac_column.sv",
    "rtl/nco_mixer.sv",
    "rtl/output_stage.sv",
    "rtl/reg_bank.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/scan_out_mux.sv",
    "rtl/shift_delay.sv",
    "rtl/sine_table.sv",
    "rtl/spi_port.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/zone_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "in_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_kleve",
    "files": [
      "model/kleve_model_pkg.sv",
      "tb/kleve_tb_pkg.sv",
      "tb/tb_kleve.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=zones",
      "+test=events",
      "+test=access",
      "+test=errors",
      "+test=resets",
      "+test=spi",
      "+test=shift",
      "+test=rate",
      "+test=long"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kleve_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}