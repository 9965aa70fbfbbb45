{
  "top": "rau_part",
  "files": [
    "rtl/rau_pkg.sv",
    "rtl/lib/rau_clkbuf.sv",
    "rtl/lib/rau_clkgate.sv",
    "rtl/lib/rau_clkmux.sv",
    "rtl/lib/rau_reset_sync.sv",
    "rtl/lib/rau_sram_512x64.sv",
    "rtl/lib/rau_sync2.sv",
    "rtl/part/rau_bist_collar.sv",
    "rtl/part/rau_mbist_engine.sv",
    "rtl/part/rau_part_context.sv",
    "rtl/part/rau_part_drain.sv",
    "rtl/part/rau_part_holes.sv",
    "rtl/part/rau_part_ingress.sv",
    "rtl/part/rau_part_match.sv",
    "rtl/part/rau_part_realign.sv",
    "rtl/part/rau_part_window.sv",
    "rtl/part/rau_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5333,
      "target_ns": 8.5333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "rau_tb",
    "files": [
      "rtl/lib/rau_sram_256x32.sv",
      "rtl/top/rau_control.sv",
      "rtl/top/rau_ctl_ahb.sv",
      "rtl/top/rau_ctl_bist.sv",
      "rtl/top/rau_ctl_regs.sv",
      "rtl/top/rau_ctl_scan_ring.sv",
      "rtl/top/rau_ctl_tap.sv",
      "rtl/top/rau_datapath.sv",
      "rtl/top/rau_dp_axis_slice.sv",
      "rtl/top/rau_dp_collector.sv",
      "rtl/top/rau_dp_counters.sv",
      "rtl/top/rau_dp_egress.sv",
      "rtl/top/rau_dp_fifo.sv",
      "rtl/top/rau_dp_merge.sv",
      "rtl/top/rau_dp_timeouts.sv",
      "rtl/top/rau_top.sv",
      "tb/rau_tb_port.sv",
      "tb/rau_tb_egress.sv",
      "tb/rau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=bist",
      "+test=resets",
      "+test=errors",
      "+test=dr1",
      "+test=dr2",
      "+test=dr13",
      "+test=random1",
      "+test=random2",
      "+test=resets_bist",
      "+test=resets_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rau_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rau_part/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
