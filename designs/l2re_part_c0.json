{
  "top": "l2re_part",
  "files": [
    "rtl/common/l2re_pkg.sv",
    "rtl/common/l2re_clock_gate.sv",
    "rtl/common/l2re_reset_sync.sv",
    "rtl/common/l2re_ring_bridge.sv",
    "rtl/common/l2re_ring_node.sv",
    "rtl/common/l2re_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/part/l2re_part.sv",
    "rtl/part/l2re_part_coalescing_buffer.sv",
    "rtl/part/l2re_part_first_pass.sv",
    "rtl/part/l2re_part_record_fifo.sv",
    "rtl/part/l2re_part_registers.sv",
    "rtl/part/l2re_part_set_vector.sv",
    "rtl/part/l2re_part_sram_arbiter.sv",
    "rtl/part/l2re_part_store_input.sv",
    "rtl/part/l2re_part_summary_update.sv",
    "rtl/part/l2re_part_victim_buffer.sv",
    "rtl/part/l2re_part_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9090909,
      "target_ns": 0.9090909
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
    "top": "l2re_tb",
    "files": [
      "rtl/top/l2re_epoch_counters.sv",
      "rtl/top/l2re_merge.sv",
      "rtl/top/l2re_record_input.sv",
      "rtl/top/l2re_release_sequencer.sv",
      "rtl/top/l2re_top.sv",
      "rtl/top/l2re_top_registers.sv",
      "rtl/top/l2re_writeback_issue.sv",
      "rtl/top/l2re_writeback_queue.sv",
      "tb/l2re_ref_model.sv",
      "tb/l2re_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.9090909",
      "+test=range +period_ns=0.9090909",
      "+test=reset_main +period_ns=0.9090909",
      "+test=reset_ring +period_ns=0.9090909",
      "+test=credit +period_ns=0.9090909",
      "+test=review +period_ns=0.9090909",
      "+test=late_review +period_ns=0.9090909",
      "+test=counterexample +period_ns=0.9090909",
      "+test=registers +period_ns=0.9090909",
      "+test=random +seed=1 +period_ns=0.9090909",
      "+test=random +seed=2 +period_ns=0.9090909"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/l2re_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/l2re_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}