{
  "top": "agu_top",
  "files": [
    "rtl/agu_pkg.sv",
    "rtl/agu_apb.sv",
    "rtl/agu_band.sv",
    "rtl/agu_booth_rows.sv",
    "rtl/agu_carry_save.sv",
    "rtl/agu_clock_gate.sv",
    "rtl/agu_coalescer.sv",
    "rtl/agu_collect.sv",
    "rtl/agu_csr.sv",
    "rtl/agu_desc_decode.sv",
    "rtl/agu_desc_table.sv",
    "rtl/agu_lane.sv",
    "rtl/agu_operand.sv",
    "rtl/agu_queue.sv",
    "rtl/agu_reset.sv",
    "rtl/agu_sideband.sv",
    "rtl/agu_skid.sv",
    "rtl/agu_sram_desc.sv",
    "rtl/agu_sram_queue.sv",
    "rtl/agu_sync.sv",
    "rtl/agu_tile.sv",
    "rtl/agu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agu_top_tb",
    "files": [
      "sim/ICGx1_ASAP7_75t_L.v",
      "sim/fakeram7_128x64.sv",
      "sim/fakeram7_64x256.sv",
      "model/agu_model_pkg.sv",
      "tb/agu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=coalesce +seed=2",
      "+test=extremes +seed=3",
      "+test=backpressure +seed=4",
      "+test=descriptor +seed=5",
      "+test=bubbles +seed=6",
      "+test=apb +seed=7",
      "+test=core_reset +seed=8",
      "+test=apb_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=both_resets +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agu_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "agu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agu_top/config.mk",
    "sdc": [
      "constraints/agu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_per_lane",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}