{
  "top": "attn_slice",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/fp8_decode.sv",
    "rtl/carry_save_tree.sv",
    "rtl/delay_line.sv",
    "rtl/leading_zero_count.sv",
    "rtl/slot_phase.sv",
    "rtl/cg_cell.sv",
    "rtl/sram_256x128.sv",
    "rtl/bist_collar.sv",
    "rtl/kv_store.sv",
    "rtl/score_array.sv",
    "rtl/sigmoid_unit.sv",
    "rtl/value_accum.sv",
    "rtl/drain.sv",
    "rtl/grad_unit.sv",
    "rtl/slice_ctrl.sv",
    "rtl/attn_slice.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "attn_tb",
    "files": [
      "rtl/cdc_sync.sv",
      "rtl/rst_sync.sv",
      "rtl/engine_delay.sv",
      "rtl/engine_collar_bus.sv",
      "rtl/reduce_round.sv",
      "rtl/ring_node.sv",
      "rtl/cfg_regs.sv",
      "rtl/cfg_fetch.sv",
      "rtl/tap.sv",
      "rtl/bist_ctrl.sv",
      "rtl/load_unit.sv",
      "rtl/qdo_store.sv",
      "rtl/pass_seq.sv",
      "rtl/reduce.sv",
      "rtl/grad_pack.sv",
      "rtl/link_tx.sv",
      "rtl/attn_engine.sv",
      "tb/attn_fault_pkg.sv",
      "tb/attn_ref_pkg.sv",
      "tb/attn_scoreboard_pkg.sv",
      "tb/attn_bench_pkg.sv",
      "tb/attn_port_if.sv",
      "tb/fakeram_256x128.sv",
      "tb/attn_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=keys",
      "+test=credits",
      "+test=resets",
      "+test=bist",
      "+test=special",
      "+test=ring",
      "+test=golden",
      "+test=width",
      "+test=rows",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/attn_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pith review of FLASH-D: FlashAttention with Hidden Softmax Division"
    ]
  }
}
