{
  "top": "lock_tile",
  "files": [
    "build/lock_tile_eco/rtl/ltm_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_2p_128x64.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/bank/bank_free_nodes.sv",
    "rtl/bank/bank_grant_check.sv",
    "rtl/bank/bank_node_memory.sv",
    "rtl/bank/bank_request_queue.sv",
    "rtl/bank/bank_resolve.sv",
    "rtl/bank/bank_walk.sv",
    "rtl/bank/bank_way_slice.sv",
    "rtl/lock_bank.sv",
    "rtl/txn/bank_queue.sv",
    "rtl/txn/entry_bank.sv",
    "rtl/txn/event_input.sv",
    "rtl/txn/response_lane.sv",
    "rtl/txn_table.sv",
    "rtl/top/bank_relay.sv",
    "rtl/top/core_config.sv",
    "rtl/top/core_reset.sv",
    "rtl/top/key_hash.sv",
    "rtl/top/request_ingress.sv",
    "rtl/top/request_switch.sv",
    "rtl/top/response_port.sv",
    "rtl/top/revision_ties.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/status_counters.sv",
    "rtl/top/switch_queue.sv",
    "rtl/lock_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lock_tile_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/lock_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=contention",
      "+test=policy_wait_die",
      "+test=policy_wound_wait",
      "+test=hazards +then=bucket_stream",
      "+test=txn_entries",
      "+test=reset_core",
      "+test=reset_ring +then=ring_rewrite",
      "+test=reset_min",
      "+test=ring",
      "+test=backpressure"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ltm_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "lock_bank",
    "txn_table"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lock_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
