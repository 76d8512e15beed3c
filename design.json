{
  "top": "frm_top",
  "files": [
    "rtl/frm_reset_sync.sv",
    "rtl/frm_clock_mux.sv",
    "rtl/frm_clock_gate.sv",
    "rtl/frm_sram_256x128.sv",
    "rtl/frm_sram_256x64.sv",
    "rtl/frm_phase.sv",
    "rtl/frm_lane_decode.sv",
    "rtl/frm_crc24.sv",
    "rtl/frm_compact.sv",
    "rtl/frm_packer_slice.sv",
    "rtl/frm_packer.sv",
    "rtl/frm_reader.sv",
    "rtl/frm_gearbox.sv",
    "rtl/frm_stats.sv",
    "rtl/frm_ahb.sv",
    "rtl/frm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "frm_tb",
    "files": [
      "tb/frm_tb_crc24_pkg.sv",
      "tb/frm_tb_pkg.sv",
      "tb/frm_tb_rx_driver.sv",
      "tb/frm_tb_scoreboard.sv",
      "tb/frm_tb_checkers.sv",
      "tb/frm_tb_ahb_master.sv",
      "tb/frm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=errors",
      "+test=runts",
      "+test=overflow",
      "+test=ready",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=registers",
      "+test=channels",
      "+test=random",
      "+test=xcheck"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/frm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/frm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Interlaken Protocol Definition, Revision 1.2",
      "Design of Big, Fast Routers, Lecture 10"
    ]
  }
}
