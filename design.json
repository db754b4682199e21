{
  "top": "stc_core",
  "files": [
    "rtl/stc_pkg.sv",
    "rtl/stc_carry_save_adder.sv",
    "rtl/stc_clock_gate.sv",
    "rtl/stc_accumulator.sv",
    "rtl/stc_drain_lane.sv",
    "rtl/stc_reduce_tree.sv",
    "rtl/stc_fp8_multiplier.sv",
    "rtl/stc_select_multiply.sv",
    "rtl/stc_tile.sv",
    "rtl/stc_axi_slave.sv",
    "rtl/stc_operand_skew.sv",
    "rtl/stc_prune_csa.sv",
    "rtl/stc_prune_less.sv",
    "rtl/stc_prune_magnitude.sv",
    "rtl/stc_prune_leaders.sv",
    "rtl/stc_prune_masks.sv",
    "rtl/stc_prune_order.sv",
    "rtl/stc_prune_pair.sv",
    "rtl/stc_prune_pack.sv",
    "rtl/stc_prune_rank.sv",
    "rtl/stc_prune_total.sv",
    "rtl/stc_prune.sv",
    "rtl/stc_reset_sync.sv",
    "rtl/stc_fp32_convert.sv",
    "rtl/stc_result_stage.sv",
    "rtl/stc_sequencer.sv",
    "rtl/stc_event_counters.sv",
    "rtl/stc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "aclk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stc_core_tb",
    "files": [
      "tb/stc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=depth",
      "+test=stalls",
      "+test=extremes",
      "+test=prune",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_random +seed=1 +verilator+rand+reset+2 +verilator+seed+1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stc_model.py",
  "macros": ["stc_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/stc_core/config.mk",
    "sdc": [
      "constraints/stc_core/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dense_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
