{
  "top": "rsm",
  "files": [
    "rtl/rsm_pkg.sv",
    "rtl/rsm_clock_gate.sv",
    "rtl/rsm_sync.sv",
    "rtl/rsm_reset_sync.sv",
    "rtl/rsm_sram_sp.sv",
    "rtl/rsm_cw_fifo.sv",
    "rtl/rsm_cw_store.sv",
    "rtl/rsm_cmd_ingest.sv",
    "rtl/rsm_window_entry.sv",
    "rtl/rsm_nb_claim.sv",
    "rtl/rsm_rep_sched.sv",
    "rtl/rsm_gold_jump.sv",
    "rtl/rsm_dmrs.sv",
    "rtl/rsm_lane.sv",
    "rtl/rsm_mapper.sv",
    "rtl/rsm_re_out.sv",
    "rtl/rsm.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    },
    {
      "port": "clk_coder",
      "period_ns": 1.356337,
      "target_ns": 1.356337
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_coder_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsm_tb",
    "files": [
      "tb/rsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic +then=dmrs",
      "+test=collide",
      "+test=slots +then=bind_order",
      "+test=oversize",
      "+test=backpressure +stall=long",
      "+test=fifo +cwgap=3",
      "+test=config +stall=random",
      "+test=reset_core",
      "+test=reset_coder +then=reset_ready",
      "+test=scramble",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rsm_func.sdc"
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