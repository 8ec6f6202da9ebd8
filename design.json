{
  "top": "purcell_edp",
  "files": [
    "rtl/edp_pkg.sv",
    "rtl/edp_carry_save_adder.sv",
    "rtl/edp_carry_save_tree.sv",
    "rtl/edp_cfar.sv",
    "rtl/edp_clock_gate.sv",
    "rtl/edp_clock_mux.sv",
    "rtl/edp_clock_or.sv",
    "rtl/edp_clock_reset.sv",
    "rtl/edp_core_control.sv",
    "rtl/edp_divider.sv",
    "rtl/edp_first_pass.sv",
    "rtl/edp_gain_step.sv",
    "rtl/edp_input_stage.sv",
    "rtl/edp_matched_filter.sv",
    "rtl/edp_record_builder.sv",
    "rtl/edp_record_fifo.sv",
    "rtl/edp_register_port.sv",
    "rtl/edp_reset_sync.sv",
    "rtl/edp_return_list.sv",
    "rtl/edp_return_tracker.sv",
    "rtl/edp_second_pass.sv",
    "rtl/edp_shot_buffers.sv",
    "rtl/edp_sram_256x48.sv",
    "rtl/edp_sram_256x64.sv",
    "rtl/edp_sram_2p_256x32.sv",
    "rtl/edp_sram_64x64.sv",
    "rtl/edp_sync.sv",
    "rtl/edp_template_store.sv",
    "rtl/purcell_edp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_hr_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "adc_lr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fab_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "scan_clk",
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
    "top": "purcell_edp_tb",
    "files": [
      "tb/purcell_edp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=hr_workload",
      "+test=lr_workload",
      "+test=gain_step",
      "+test=mode_switch",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+27",
      "+test=review",
      "+test=registers",
      "+test=stalls",
      "+test=clipped",
      "+test=template_race",
      "+test=reset_lr",
      "+test=mode_switch +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/purcell_edp_hr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_hr_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
