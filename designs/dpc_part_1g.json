{
  "top": "dpc_part",
  "files": [
    "rtl/dpc_pkg.sv",
    "rtl/common/dpc_clock_gate.sv",
    "rtl/common/dpc_sync.sv",
    "rtl/part/dpc_fill.sv",
    "rtl/part/dpc_mbist.sv",
    "rtl/part/dpc_order.sv",
    "rtl/part/dpc_part.sv",
    "rtl/part/dpc_rb_fifo.sv",
    "rtl/part/dpc_rb_pick.sv",
    "rtl/part/dpc_read_port.sv",
    "rtl/part/dpc_sram.sv",
    "rtl/part/dpc_tag_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpc_tb",
    "files": [
      "rtl/top/dpc_apb_regs.sv",
      "rtl/top/dpc_bist_ctrl.sv",
      "rtl/top/dpc_core_regs.sv",
      "rtl/top/dpc_credit_col.sv",
      "rtl/top/dpc_fill_dist.sv",
      "rtl/top/dpc_inv_bcast.sv",
      "rtl/top/dpc_poll_router.sv",
      "rtl/top/dpc_rb_merge.sv",
      "rtl/top/dpc_rb_node.sv",
      "rtl/top/dpc_reset.sv",
      "rtl/top/dpc_rsp_merge.sv",
      "rtl/top/thrasher_dpc.sv",
      "tb/dpc_model.sv",
      "tb/dpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=depth",
      "+test=contention",
      "+test=credits",
      "+test=reset",
      "+test=mbist",
      "+test=apb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dpc_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/dpc_part.sdc"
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
