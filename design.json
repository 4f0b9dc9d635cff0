{
  "top": "pwlc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/pwlc_sine_rom.sv",
    "rtl/pwlc_sine.sv",
    "rtl/pwlc_reset.sv",
    "rtl/pwlc_lane.sv",
    "rtl/pwlc_index.sv",
    "rtl/pwlc_bank.sv",
    "rtl/pwlc_interp.sv",
    "rtl/pwlc_align.sv",
    "rtl/pwlc_updater.sv",
    "rtl/pwlc_ring.sv",
    "rtl/pwlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "fclk0",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "fclk1",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "fclk2",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "fclk3",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "ring_clk",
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
    "top": "pwlc_tb",
    "files": [
      "tb/pwlc_tb_pkg.sv",
      "tb/bench_if.sv",
      "tb/pwlc_tb_tests.sv",
      "tb/lane_source.sv",
      "tb/pwlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 17,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=table +seed=2",
      "+test=cal_edges +seed=3",
      "+test=collide +seed=4",
      "+test=latency +seed=5",
      "+test=reset_rst +seed=6",
      "+test=reset_dp +seed=7",
      "+test=resets_together +seed=8",
      "+test=align +seed=9",
      "+test=ring +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pwlc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pwlc_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
