{
  "top": "tcal_part",
  "files": [
    "rtl/tcal_pkg.sv",
    "rtl/tcal_sync.sv",
    "rtl/tcal_rst_sync.sv",
    "rtl/tcal_clk_mux.sv",
    "rtl/tcal_clk_fwd.sv",
    "rtl/part/*.sv",
    "rtl/tcal_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "phy_tsv_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_tsv_clk_w0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_tsv_clk_w1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_rstrobe0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_rstrobe1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcal_tb",
    "files": [
      "rtl/tcal_sram_256x128.sv",
      "model/fakeram_256x128.sv",
      "rtl/top/*.sv",
      "rtl/tcal_top.sv",
      "model/tcal_ref_pkg.sv",
      "tb/tcal_bench_pkg.sv",
      "tb/tcal_ctl_model.sv",
      "tb/tcal_phy_model.sv",
      "tb/tcal_pkt_driver.sv",
      "tb/tcal_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_traffic +seed=2",
      "+test=reset_sweep +seed=3",
      "+test=reset_min +seed=4 +verilator+rand+reset+2",
      "+test=read_stall +seed=5",
      "+test=frame_drop +seed=6",
      "+test=drain +seed=7",
      "+test=write_capture +seed=8",
      "+test=drift +seed=9",
      "+test=packets +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcal_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/config.mk",
    "sdc": [
      "constraints/tcal_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_step_slice_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
