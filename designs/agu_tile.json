{
  "top": "agu_tile",
  "files": [
    "rtl/agu_pkg.sv",
    "rtl/agu_clock_gate.sv",
    "rtl/agu_carry_save.sv",
    "rtl/agu_booth_rows.sv",
    "rtl/agu_lane.sv",
    "rtl/agu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "agu_tile_tb",
    "files": [
      "sim/ICGx1_ASAP7_75t_L.v",
      "model/agu_model_pkg.sv",
      "tb/agu_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=random +seed=1",
      "+test=extremes +seed=2",
      "+test=hold +seed=3",
      "+test=reset +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agu_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/agu_tile/config.mk",
    "sdc": [
      "constraints/agu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_latency_cycles",
    "claimed": 4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}