{
  "top": "tcal_top",
  "files": [
    "rtl/tcal_pkg.sv",
    "rtl/tcal_sync.sv",
    "rtl/tcal_rst_sync.sv",
    "rtl/tcal_clk_mux.sv",
    "rtl/tcal_clk_fwd.sv",
    "rtl/tcal_sram_256x128.sv",
    "rtl/part/*.sv",
    "rtl/tcal_part.sv",
    "rtl/top/*.sv",
    "rtl/tcal_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "phy0_tsv_clk",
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
      "port": "phy0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcal_tb",
    "files": [
      "model/fakeram_256x128.sv",
      "model/tcal_ref_pkg.sv",
      "tb/tcal_bench_pkg.sv",
      "tb/tcal_ctl_model.sv",
      "tb/tcal_phy_model.sv",
      "tb/tcal_pkt_driver.sv",
      "tb/tcal_tb.sv"
    ],
    "inc": [],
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
  "macros": [
    "fakeram_256x128",
    "tcal_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tcal_top.func.sdc"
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
