{
  "top": "pnc_chain",
  "files": [
    "rtl/pnc_booth_encoder.v",
    "rtl/pnc_booth_multiplier.v",
    "rtl/pnc_carry_save_tree.v",
    "rtl/pnc_carry_select_adder.v",
    "rtl/pnc_chain_control.v",
    "rtl/pnc_clock_gate.v",
    "rtl/pnc_compensator.v",
    "rtl/pnc_estimator.v",
    "rtl/pnc_estimator_carry_save_accumulator.v",
    "rtl/pnc_estimator_dot_product.v",
    "rtl/pnc_estimator_pair_adder.v",
    "rtl/pnc_estimator_split_accumulator.v",
    "rtl/pnc_packer.v",
    "rtl/pnc_seq_mult.v",
    "rtl/pnc_solve.v",
    "rtl/pnc_solve_lane.v",
    "rtl/pnc_solve_norm.v",
    "rtl/pnc_solve_post.v",
    "rtl/pnc_sram_256x64.v",
    "rtl/pnc_symbol_buffer.v",
    "rtl/pnc_chain.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "pnc_chain_tb",
    "files": [
      "tb/pnc_chain_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=full",
      "+test=cfgmix",
      "+test=refphase",
      "+test=extreme",
      "+test=workload",
      "+test=spread",
      "+test=skip",
      "+test=long",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pnc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnc_chain/config.mk",
    "sdc": [
      "constraints/pnc_chain.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
