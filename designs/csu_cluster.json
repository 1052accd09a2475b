{
  "top": "csu_cluster",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_sram_bank.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_partition_hint_match.sv",
    "rtl/csu_partition_selection.sv",
    "rtl/csu_partition_bank_scheduler.sv",
    "rtl/csu_partition_rotation.sv",
    "rtl/csu_partition_state_table.sv",
    "rtl/csu_partition_records.sv",
    "rtl/csu_partition_save_input.sv",
    "rtl/csu_partition_spill_buffer.sv",
    "rtl/csu_partition_staging_buffer.sv",
    "rtl/csu_partition_restore_output.sv",
    "rtl/csu_partition_spill_channel.sv",
    "rtl/csu_partition.sv",
    "rtl/csu_synchronizer.sv",
    "rtl/csu_cluster_reset_pipeline.sv",
    "rtl/csu_cluster_hint_router.sv",
    "rtl/csu_cluster_spill_column.sv",
    "rtl/csu_cluster_spill_arbiter.sv",
    "rtl/csu_cluster_request_queue.sv",
    "rtl/csu_cluster_return_path.sv",
    "rtl/csu_cluster_apb_registers.sv",
    "rtl/csu_cluster_config_sync.sv",
    "rtl/csu_cluster_status_sync.sv",
    "rtl/csu_cluster_counters.sv",
    "rtl/csu_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "csu_cluster_tb",
    "files": [
      "tb/csu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=overflow",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=reviews",
      "+test=write_around_past_fetch",
      "+test=limit_below_records"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csu_reference.py",
  "macros": [
    "fakeram_256x64",
    "csu_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csu_cluster/config.mk",
    "sdc": [
      "constraints/csu_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_swap",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Mechanism of fast context switching based on DSP"
    ]
  }
}
