{
  "top": "occupancy_monitor",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/reset_crossing.sv",
    "rtl/clock_gate.sv",
    "rtl/queue_memory.sv",
    "rtl/histogram_memory.sv",
    "rtl/delta_row_buffer.sv",
    "rtl/lane_merge.sv",
    "rtl/bank_grant.sv",
    "rtl/staging_queue.sv",
    "rtl/bank_update.sv",
    "rtl/event_fifo.sv",
    "rtl/queue_bank.sv",
    "rtl/profile_table.sv",
    "rtl/event_pick.sv",
    "rtl/event_output.sv",
    "rtl/histogram_switch.sv",
    "rtl/histogram_bank.sv",
    "rtl/init_sequencer.sv",
    "rtl/sweep_engine.sv",
    "rtl/snapshot_fifo.sv",
    "rtl/snapshot_output.sv",
    "rtl/config_ring.sv",
    "rtl/config_registers.sv",
    "rtl/occupancy_monitor.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "telemetry_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "telemetry_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "occupancy_monitor_tb",
    "files": ["model/occupancy_model.sv", "tb/occupancy_monitor_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hot_queue",
      "+test=latency",
      "+test=sweep",
      "+test=config",
      "+test=core_reset",
      "+test=telemetry_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=ordering",
      "+test=merge_rules",
      "+test=hot_port",
      "+test=parity"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/occupancy_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
