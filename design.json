{
  "top": "sch_top",
  "files": [
    "rtl/common/clk_gate.sv",
    "rtl/tile/eng_argmax.sv",
    "rtl/tile/eng_candidate.sv",
    "rtl/tile/eng_compare_select.sv",
    "rtl/tile/eng_resolution.sv",
    "rtl/tile/eng_row_buffer.sv",
    "rtl/tile/eng_seed_buffer.sv",
    "rtl/tile/eng_state.sv",
    "rtl/tile/eng_total.sv",
    "rtl/tile/sch_tile.sv",
    "rtl/top/arr_rx.sv",
    "rtl/top/cand_merge.sv",
    "rtl/top/cfg.sv",
    "rtl/top/clk_mux.sv",
    "rtl/top/mbist.sv",
    "rtl/top/ram_2p_32x46.sv",
    "rtl/top/reset_pipe.sv",
    "rtl/top/selector.sv",
    "rtl/top/slot_seq.sv",
    "rtl/top/trunk_drop.sv",
    "rtl/top/voq_ctr.sv",
    "rtl/top/wbus.sv",
    "rtl/top/weight_sum.sv",
    "rtl/top/sch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sch_top_tb",
    "files": [
      "tb/sch_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=config",
      "+test=bist",
      "+test=counters",
      "+test=matching",
      "+test=moves",
      "+test=review",
      "+test=random",
      "+test=spacing",
      "+test=ceiling",
      "+test=restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scheduler.py",
  "macros": [
    "fakeregfile_32x46",
    "sch_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sch_top/config.mk",
    "sdc": [
      "constraints/sch_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_match",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
