{
  "top": "sfd_top",
  "files": [
    "rtl/sfd_tables_pkg.sv",
    "rtl/sfd_check_start.sv",
    "rtl/sfd_sync.sv",
    "rtl/sfd_clkgate.sv",
    "rtl/sfd_sram.sv",
    "rtl/mbist_march.sv",
    "rtl/demod_lane.sv",
    "rtl/normalizer.sv",
    "rtl/bank_writer.sv",
    "rtl/drain.sv",
    "rtl/sfd_chan.sv",
    "rtl/clk_rst.sv",
    "rtl/regs.sv",
    "rtl/tap.sv",
    "rtl/mbist_ctl.sv",
    "rtl/norm_coef.sv",
    "rtl/fe_io.sv",
    "rtl/hub.sv",
    "rtl/seq.sv",
    "rtl/nco.sv",
    "rtl/fetch.sv",
    "rtl/ifft_multiplier.sv",
    "rtl/ifft_product_sum.sv",
    "rtl/ifft_twiddle.sv",
    "rtl/ifft_butterfly.sv",
    "rtl/ifft_output_buffer.sv",
    "rtl/ifft_control.sv",
    "rtl/ifft.sv",
    "rtl/axis_out.sv",
    "rtl/sfd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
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
    "top": "sfd_top_tb",
    "files": [
      "tb/sfd_bench_pkg.sv",
      "tb/axil_master.sv",
      "tb/tap_driver.sv",
      "tb/sfd_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=resets_alone",
      "+test=resets_together +seed=1",
      "+test=backpressure",
      "+test=tables"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "sfd_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sfd_top/config.mk",
    "sdc": [
      "constraints/sfd_top/sfd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}