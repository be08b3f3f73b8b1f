{
  "top": "murcia_lbs",
  "files": [
    "rtl/lbs_sync.v",
    "rtl/lbs_clock_gate.v",
    "rtl/lbs_clock_mux.v",
    "rtl/lbs_regfile_128x64.v",
    "rtl/lbs_async_fifo.v",
    "rtl/lbs_credit_manager.v",
    "rtl/lbs_cell_buffer.v",
    "rtl/lbs_resequencer.v",
    "rtl/lbs_frame_order.v",
    "rtl/lbs_voq_state.v",
    "rtl/lbs_frame_assembler.v",
    "rtl/lbs_port_counters.v",
    "rtl/lbs_port.v",
    "rtl/lbs_slot_counter.v",
    "rtl/lbs_crossbar.v",
    "rtl/lbs_middle_bank.v",
    "rtl/lbs_flow_router.v",
    "rtl/lbs_regs.v",
    "rtl/lbs_reset_tree.v",
    "rtl/murcia_lbs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "port_clk0",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "port_clk1",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "port_clk2",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "port_clk3",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "scan_clk",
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
      "port": "port_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "murcia_lbs_tb",
    "files": [
      "tb/murcia_lbs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=perm,stranded",
      "+test=identity,partial_turn",
      "+test=hot,hot_all",
      "+test=order,order_full,frame_end",
      "+test=backpressure,frames",
      "+test=light,seqwrap",
      "+test=mix,reuse",
      "+test=resets,discard",
      "+test=hold,hold_long",
      "+test=reset_all,lend_turn",
      "+test=regs,reg_reset,testclock"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lbs_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "lbs_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/murcia_lbs.cfg.tcl",
    "sdc": [
      "constraints/murcia_lbs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
