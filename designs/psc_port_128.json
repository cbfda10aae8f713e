{
  "comment": "written by scripts/eco_design.py from designs/psc_port.json; edit that file instead",
  "top": "psc_port",
  "files": [
    "build/d128/src/rtl/port/egress_path.v",
    "build/d128/src/rtl/port/first_one.v",
    "build/d128/src/rtl/port/grant_filter.v",
    "build/d128/src/rtl/port/hold_queue.v",
    "build/d128/src/rtl/port/ingress_path.v",
    "build/d128/src/rtl/port/ploam_rx.v",
    "build/d128/src/rtl/port/ploam_tx.v",
    "build/d128/src/rtl/port/pm_state.v",
    "build/d128/src/rtl/port/port_regs.v",
    "build/d128/src/rtl/port/psc_port.v",
    "build/d128/src/rtl/port/release_sched.v",
    "build/d128/src/rtl/port/stats_tx.v",
    "build/d128/src/rtl/port/timer_scan.v",
    "build/d128/src/rtl/port/xoff_tx.v",
    "build/d128/src/rtl/lib/clock_gate.v",
    "build/d128/src/rtl/lib/sram_128x64.v",
    "build/d128/src/rtl/lib/sram_256x32.v",
    "build/d128/src/rtl/lib/sram_256x64.v",
    "build/d128/src/rtl/port/chain_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/d128/src/rtl/top/apb_cdc.v",
      "build/d128/src/rtl/top/apb_slave.v",
      "build/d128/src/rtl/top/frame_timer.v",
      "build/d128/src/rtl/top/ingress_demux.v",
      "build/d128/src/rtl/top/ploam_route.v",
      "build/d128/src/rtl/top/port_merge.v",
      "build/d128/src/rtl/top/psc_top.v",
      "build/d128/src/rtl/top/reg_file.v",
      "build/d128/src/rtl/top/skid_buffer.v",
      "build/d128/src/rtl/top/stats_pipe.v",
      "build/d128/src/rtl/top/xoff_merge.v",
      "build/d128/src/rtl/lib/reset_sync.v",
      "build/d128/src/rtl/lib/sync_cell.v",
      "build/d128/src/tb/psc_model.sv",
      "build/d128/src/tb/psc_tb.sv"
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
  "model": "build/d128/src/tb/psc_model.sv",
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
