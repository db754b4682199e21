{
  "top": "stc_tile",
  "files": [
    "rtl/stc_pkg.sv",
    "rtl/stc_carry_save_adder.sv",
    "rtl/stc_clock_gate.sv",
    "rtl/stc_accumulator.sv",
    "rtl/stc_drain_lane.sv",
    "rtl/stc_reduce_tree.sv",
    "rtl/stc_fp8_multiplier.sv",
    "rtl/stc_select_multiply.sv",
    "rtl/stc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stc_core_tb",
    "files": [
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
      "rtl/stc_core.sv",
      "tb/stc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_row[0].g_col[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=depth"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/stc_tile/config.mk",
    "sdc": [
      "constraints/stc_tile/flow.sdc"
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
