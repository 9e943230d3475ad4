{
  "top": "burgos_lfe",
  "files": [
    "rtl/lfe_pkg.sv",
    "rtl/burgos_lfe.sv",
    "rtl/lfe_apb.sv",
    "rtl/lfe_apb_cdc_c.sv",
    "rtl/lfe_apb_cdc_p.sv",
    "rtl/lfe_bank.sv",
    "rtl/lfe_bank_copy.sv",
    "rtl/lfe_bank_correct.sv",
    "rtl/lfe_bank_issue.sv",
    "rtl/lfe_bank_match.sv",
    "rtl/lfe_bank_read_stage.sv",
    "rtl/lfe_bank_write_buffer.sv",
    "rtl/lfe_bist_ctrl.sv",
    "rtl/lfe_bist_engine.sv",
    "rtl/lfe_clock_gate.sv",
    "rtl/lfe_control.sv",
    "rtl/lfe_copy_path.sv",
    "rtl/lfe_ctl_hash.sv",
    "rtl/lfe_dir_stage.sv",
    "rtl/lfe_directory.sv",
    "rtl/lfe_egress.sv",
    "rtl/lfe_engine.sv",
    "rtl/lfe_fe_reset_stage.sv",
    "rtl/lfe_frontend.sv",
    "rtl/lfe_hash.sv",
    "rtl/lfe_hit_counters.sv",
    "rtl/lfe_ingress.sv",
    "rtl/lfe_mgmt.sv",
    "rtl/lfe_rebalancer.sv",
    "rtl/lfe_regs.sv",
    "rtl/lfe_reset_sync.sv",
    "rtl/lfe_secded_dec.sv",
    "rtl/lfe_secded_enc.sv",
    "rtl/lfe_selector.sv",
    "rtl/lfe_spine_ctl.sv",
    "rtl/lfe_spine_req.sv",
    "rtl/lfe_spine_res.sv",
    "rtl/lfe_sram.sv",
    "rtl/lfe_sync.sv",
    "rtl/lfe_sync_arst.sv",
    "rtl/lfe_tag_delay.sv",
    "rtl/lfe_tap.sv",
    "rtl/lfe_tap_cdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lfe_tb",
    "files": [
      "tb/lfe_ref_model.sv",
      "tb/lfe_apb_bfm.sv",
      "tb/lfe_jtag_bfm.sv",
      "tb/lfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict,wait_limit_write",
      "+test=backpressure",
      "+test=elephant",
      "+test=write_race",
      "+test=double_error",
      "+test=resets",
      "+test=after_reset",
      "+test=bist,bist_capture_race +ram_fault=0 +ram_fault_addr=165",
      "+test=tck_stopped,bist_window",
      "+test=registers,unaligned_local",
      "+test=write_race,free_race +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lfe_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "lfe_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/burgos_lfe/config.mk",
    "sdc": [
      "constraints/burgos_lfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
