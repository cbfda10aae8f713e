{
  "top": "psc_port",
  "files": [
    "rtl/port/egress_path.v",
    "rtl/port/first_one.v",
    "rtl/port/grant_filter.v",
    "rtl/port/hold_queue.v",
    "rtl/port/ingress_path.v",
    "rtl/port/ploam_rx.v",
    "rtl/port/ploam_tx.v",
    "rtl/port/pm_state.v",
    "rtl/port/port_regs.v",
    "rtl/port/psc_port.v",
    "rtl/port/release_sched.v",
    "rtl/port/stats_tx.v",
    "rtl/port/timer_scan.v",
    "rtl/port/xoff_tx.v",
    "rtl/lib/clock_gate.v",
    "rtl/lib/sram_128x64.v",
    "rtl/lib/sram_256x32.v",
    "rtl/lib/sram_256x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2987,
      "target_ns": 1.2987
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psc_tb",
    "files": [
      "rtl/top/apb_cdc.v",
      "rtl/top/apb_slave.v",
      "rtl/top/frame_timer.v",
      "rtl/top/ingress_demux.v",
      "rtl/top/ploam_route.v",
      "rtl/top/port_merge.v",
      "rtl/top/psc_top.v",
      "rtl/top/reg_file.v",
      "rtl/top/skid_buffer.v",
      "rtl/top/stats_pipe.v",
      "rtl/top/xoff_merge.v",
      "rtl/lib/reset_sync.v",
      "rtl/lib/sync_cell.v",
      "tb/psc_model.sv",
      "tb/psc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=wake +seed=2",
      "+test=fill +seed=3",
      "+test=timers +seed=4",
      "+test=pm +seed=5",
      "+test=tags +seed=6",
      "+test=rate +seed=7",
      "+test=expire_all +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_apb +seed=10",
      "+test=stress +seed=11",
      "+test=op_race +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/psc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/psc_port.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
