{
  "top": "chest",
  "files": ["build/chest_eco1/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "chest_tb",
    "files": ["build/chest_eco1/src/tb/chest_tb.sv"],
    "inc": [],
    "data": ["tests/cases/eco1"],
    "plusargs": ["+test=workload", "+test=ingest", "+test=detector", "+test=resets",
                 "+test=transfer_core", "+test=transfer_ring", "+test=powerup",
                 "+test=weak_antenna", "+test=strong_antenna"]
  },
  "spec": "doc/specification.rst",
  "model": "build/chest_eco1/src/model/chest_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "inversion_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
