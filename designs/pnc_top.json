{
  "top": "pnc_top",
  "files": [
    "rtl/pnc_booth_encoder.v",
    "rtl/pnc_booth_multiplier.v",
    "rtl/pnc_carry_save_tree.v",
    "rtl/pnc_carry_select_adder.v",
    "rtl/pnc_chain.v",
    "rtl/pnc_chain_control.v",
    "rtl/pnc_clock_gate.v",
    "rtl/pnc_combiner.v",
    "rtl/pnc_compensator.v",
    "rtl/pnc_config.v",
    "rtl/pnc_estimator.v",
    "rtl/pnc_estimator_carry_save_accumulator.v",
    "rtl/pnc_estimator_dot_product.v",
    "rtl/pnc_estimator_pair_adder.v",
    "rtl/pnc_estimator_split_accumulator.v",
    "rtl/pnc_packer.v",
    "rtl/pnc_pilot_gen.v",
    "rtl/pnc_pipe.v",
    "rtl/pnc_reset_sync.v",
    "rtl/pnc_ring_node.v",
    "rtl/pnc_seq_mult.v",
    "rtl/pnc_sequencer.v",
    "rtl/pnc_sequencer_queue.v",
    "rtl/pnc_solve.v",
    "rtl/pnc_solve_lane.v",
    "rtl/pnc_solve_norm.v",
    "rtl/pnc_solve_post.v",
    "rtl/pnc_sram_256x64.v",
    "rtl/pnc_status.v",
    "rtl/pnc_symbol_buffer.v",
    "rtl/pnc_sync.v",
    "rtl/pnc_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pnc_top_tb",
    "files": [
      "tb/pnc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=mask",
      "+test=cfgmix",
      "+test=workload",
      "+test=short",
      "+test=status",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=transfer_reset",
      "+test=edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pnc_model.py",
  "macros": [
    "fakeram_256x64",
    "pnc_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnc_top/config.mk",
    "sdc": [
      "constraints/pnc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_combine_round_trip_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
