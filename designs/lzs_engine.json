{
  "top": "lzs_engine",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/engine/bit_packer.v",
    "rtl/engine/lzs_control.v",
    "rtl/engine/lzs_encoder.v",
    "rtl/engine/lzs_engine.v",
    "rtl/engine/lzs_hash.v",
    "rtl/engine/lzs_hash_run.v",
    "rtl/engine/lzs_lookahead.v",
    "rtl/engine/lzs_priority.v",
    "rtl/engine/lzs_select.v",
    "rtl/engine/lzs_token_fifo.v",
    "rtl/engine/lzs_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lzs_engine_tb",
    "files": [
      "tests/unit/engine/slot_model.sv",
      "tests/unit/engine/lzs_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=runs",
      "+test=offsets",
      "+test=edges",
      "+test=history",
      "+test=far",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chip.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lzs_engine/config.mk",
    "sdc": [
      "constraints/lzs_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
