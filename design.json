{
  "top": "lovebug_rxu",
  "files": [
    "rtl/rxu_pkg.sv",
    "rtl/lovebug_rxu.sv",
    "rtl/rxu_bank.sv",
    "rtl/rxu_buffer.sv",
    "rtl/rxu_clock_mux.sv",
    "rtl/rxu_clocks.sv",
    "rtl/rxu_csr.sv",
    "rtl/rxu_dedup.sv",
    "rtl/rxu_dedup_queue.sv",
    "rtl/rxu_icg.sv",
    "rtl/rxu_input.sv",
    "rtl/rxu_mbist.sv",
    "rtl/rxu_merge.sv",
    "rtl/rxu_merge_cleaner.sv",
    "rtl/rxu_merge_fifo.sv",
    "rtl/rxu_merge_lane.sv",
    "rtl/rxu_merge_reader.sv",
    "rtl/rxu_merge_skid.sv",
    "rtl/rxu_presort.sv",
    "rtl/rxu_presort_network.sv",
    "rtl/rxu_regs.sv",
    "rtl/rxu_reset_sync.sv",
    "rtl/rxu_seq.sv",
    "rtl/rxu_sram.sv",
    "rtl/rxu_stream_fifo.sv",
    "rtl/rxu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lovebug_rxu_tb",
    "files": [
      "build/bench/src/tb/lovebug_rxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=special",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_crossing",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
