{
  "top": "sequencer_engine",
  "files": [
    "rtl/sequencer_pkg.sv",
    "rtl/action_store_bank.sv",
    "rtl/engine_action_store.sv",
    "rtl/sequencer_clock_gate.sv",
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
    "rtl/sequencer_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sequencer_cluster_tb",
    "files": [
      "rtl/cluster_ahb_front.sv",
      "rtl/cluster_arbiter.sv",
      "rtl/cluster_column.sv",
      "rtl/cluster_counter.sv",
      "rtl/cluster_dispatcher.sv",
      "rtl/cluster_egress_buffer.sv",
      "rtl/cluster_ingress.sv",
      "rtl/cluster_registers.sv",
      "rtl/cluster_reset.sv",
      "rtl/sequencer_synchronizer.sv",
      "rtl/sequencer_cluster.sv",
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
    "instance": "dut.u_engine_0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sequencer_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
