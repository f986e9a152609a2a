{
  "top": "ccc",
  "files": [
    "rtl/ccc.v",
    "rtl/ccc_clock_gate.v",
    "rtl/ccc_clock_mux.v",
    "rtl/ccc_core.v",
    "rtl/ccc_fifo.v",
    "rtl/ccc_fill_intake.v",
    "rtl/ccc_flush_walk.v",
    "rtl/ccc_init_walk.v",
    "rtl/ccc_mbist.v",
    "rtl/ccc_merge_rule.v",
    "rtl/ccc_merger.v",
    "rtl/ccc_miss_port.v",
    "rtl/ccc_miss_table.v",
    "rtl/ccc_pending.v",
    "rtl/ccc_prefix_adder.v",
    "rtl/ccc_rate_port.v",
    "rtl/ccc_regs.v",
    "rtl/ccc_replay_queue.v",
    "rtl/ccc_reset_sync.v",
    "rtl/ccc_ring_node.v",
    "rtl/ccc_secded_decode.v",
    "rtl/ccc_secded_encode.v",
    "rtl/ccc_sram_256x128.v",
    "rtl/ccc_sram_256x64.v",
    "rtl/ccc_sync.v",
    "rtl/ccc_tag_encode_set.v",
    "rtl/ccc_tag_install.v",
    "rtl/ccc_tag_lookup.v",
    "rtl/ccc_tag_victim.v",
    "rtl/ccc_tap.v",
    "rtl/ccc_test_buf.v",
    "rtl/ccc_update_loop.v",
    "rtl/ccc_update_pre.v",
    "rtl/ccc_write_buffer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccc_tb",
    "files": [
      "tb/ccc_model.sv",
      "tb/ccc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=order +seed=2",
      "+test=races +seed=3",
      "+test=miss +seed=4",
      "+test=evict +seed=5",
      "+test=backpressure +seed=6",
      "+test=ecc +seed=7",
      "+test=flush +seed=8",
      "+test=ring +seed=9",
      "+test=tap +seed=10 +ram_fault=u_tag_ram_2,u_tag_ram_3,u_bank_ram_7 +ram_fault_addr=37,181,218 +ram_fault_bit=12,45,77 +ram_fault_value=0,1,0",
      "+test=sync +seed=11",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ccc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ccc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_events_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
