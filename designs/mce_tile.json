{
  "top": "mce_tile",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_lfg.sv",
    "rtl/mce_tile_thresholds.sv",
    "rtl/mce_tile_lane.sv",
    "rtl/mce_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mce_tb",
    "files": [
      "rtl/mce_sync.sv",
      "rtl/mce_reset_sync.sv",
      "rtl/mce_spin_bank.sv",
      "rtl/mce_bond_bank.sv",
      "rtl/mce_regport.sv",
      "rtl/mce_control.sv",
      "rtl/mce_host.sv",
      "rtl/mce_sequencer.sv",
      "rtl/mce_feeder.sv",
      "rtl/mce_network.sv",
      "rtl/mce_revision.sv",
      "tb/cells/sg13g2_tiehi.v",
      "tb/cells/sg13g2_tielo.v",
      "rtl/mce_top.sv",
      "tb/mce_model_pkg.sv",
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +seed=1 +expected_revision=18",
      "+test=idle +seed=2 +expected_revision=18",
      "+test=reset_core +seed=3 +expected_revision=18",
      "+test=reset_reg +seed=4 +expected_revision=18",
      "+test=reset_both +seed=5 +expected_revision=18",
      "+test=cfg_busy +seed=6 +expected_revision=18",
      "+test=collide +seed=7 +expected_revision=18",
      "+test=backpressure +seed=8 +expected_revision=18",
      "+test=sweeps +seed=9 +expected_revision=18",
      "+test=reset_transfer +seed=11 +expected_revision=18",
      "+test=reset_both +seed=15 +expected_revision=18",
      "+test=thresholds +seed=10 +expected_revision=18"
    ],
    "seconds": 12
  },
  "spec": "doc/plan.rst",
  "model": "tb/mce_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mce_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": 1090
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}