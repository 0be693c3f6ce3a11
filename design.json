{
  "top": "qm",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/qm.sv",
    "rtl/qm_alloc_bank.sv",
    "rtl/qm_allocator.sv",
    "rtl/qm_bank.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/qm_crossbar.sv",
    "rtl/qm_csr.sv",
    "rtl/qm_csr_core.sv",
    "rtl/qm_csr_counter.sv",
    "rtl/qm_dequeue.sv",
    "rtl/qm_enqueue.sv",
    "rtl/qm_events.sv",
    "rtl/qm_head_cache.sv",
    "rtl/qm_head_entry.sv",
    "rtl/qm_head_error_merge.sv",
    "rtl/qm_head_side.sv",
    "rtl/qm_queue_state.sv",
    "rtl/qm_reset_sync.sv",
    "rtl/qm_revision.sv",
    "rtl/qm_sram_desc.sv",
    "rtl/qm_sram_slot.sv",
    "rtl/qm_sram_state.sv",
    "rtl/qm_sync.sv",
    "rtl/qm_tail_cache.sv",
    "rtl/qm_tail_side.sv",
    "rtl/qm_tail_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "qm_tb",
    "files": [
      "tb/qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload,workload",
      "+test=pairs,release_burst",
      "+test=drain,prefetch",
      "+test=chase,closes",
      "+test=evict,victim",
      "+test=outside,open_wait,skew",
      "+test=full",
      "+test=empty,shallow,first_block",
      "+test=errors,writeback",
      "+test=core_reset",
      "+test=reg_reset,offers",
      "+test=onestate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enqueue_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A DRAM/SRAM Memory Scheme for Fast Packet Buffers",
      "Designing Packet Buffers in High-Bandwidth Switches and Routers"
    ]
  }
}
