{
  "top": "sequencer_cluster",
  "files": [
    "rtl/sequencer_pkg.sv",
    "rtl/action_store_bank.sv",
    "rtl/sequencer_clock_gate.sv",
    "rtl/cluster_ahb_front.sv",
    "rtl/cluster_arbiter.sv",
    "rtl/cluster_column.sv",
    "rtl/cluster_counter.sv",
    "rtl/cluster_dispatcher.sv",
    "rtl/cluster_egress_buffer.sv",
    "rtl/cluster_ingress.sv",
    "rtl/cluster_registers.sv",
    "rtl/cluster_reset.sv",
    "rtl/engine_action_store.sv",
    "rtl/engine_load_buffer.sv",
    "rtl/engine_load_gearbox.sv",
    "rtl/engine_scheduler.sv",
    "rtl/engine_slot.sv",
    "rtl/engine_status.sv",
    "rtl/engine_thread_table.sv",
    "rtl/engine_unload_buffer.sv",
    "rtl/engine_unload_gearbox.sv",
    "rtl/header_vector_bank.sv",
    "rtl/engine_vector_port.sv",
    "rtl/sequencer_engine.sv",
    "rtl/sequencer_synchronizer.sv",
    "rtl/sequencer_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sequencer_cluster_tb",
    "files": [
      "model/sequencer_reference.sv",
      "tb/ahb_checker.sv",
      "tb/ahb_master.sv",
      "tb/crossing_checker.sv",
      "tb/link_sink.sv",
      "tb/link_source.sv",
      "tb/sequencer_cluster_tb.sv",
      "tb/valid_ready_checker.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=single",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=program",
      "+test=ahb_rules",
      "+test=priming",
      "+test=egress_order",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sequencer_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "sequencer_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sequencer_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_worst_engine_actions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
