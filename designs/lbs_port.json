{
  "top": "lbs_port",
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
    "rtl/lbs_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "port_clk",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "murcia_lbs_tb",
    "files": [
      "rtl/lbs_slot_counter.v",
      "rtl/lbs_crossbar.v",
      "rtl/lbs_middle_bank.v",
      "rtl/lbs_flow_router.v",
      "rtl/lbs_regs.v",
      "rtl/lbs_reset_tree.v",
      "rtl/murcia_lbs.v",
      "tb/murcia_lbs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "instance": "dut.u_port0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lbs_port.cfg.tcl",
    "sdc": [
      "constraints/lbs_port_func.sdc"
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
