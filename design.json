{
  "top": "payette_cwd",
  "files": [
    "rtl/cwd_pkg.sv",
    "rtl/cwd_async_fifo_read.sv",
    "rtl/cwd_async_fifo_write.sv",
    "rtl/cwd_balancer.sv",
    "rtl/cwd_bist.sv",
    "rtl/cwd_cfg.sv",
    "rtl/cwd_cfg_core.sv",
    "rtl/cwd_clamp.sv",
    "rtl/cwd_clock_gate.sv",
    "rtl/cwd_intake.sv",
    "rtl/cwd_raster.sv",
    "rtl/cwd_raster_forward.sv",
    "rtl/cwd_raster_incoming.sv",
    "rtl/cwd_raster_next.sv",
    "rtl/cwd_raster_slot.sv",
    "rtl/cwd_reset_sync.sv",
    "rtl/cwd_seam.sv",
    "rtl/cwd_seam_mirror.sv",
    "rtl/cwd_seam_queue.sv",
    "rtl/cwd_seam_rx.sv",
    "rtl/cwd_seam_tx.sv",
    "rtl/cwd_snapshot_receive.sv",
    "rtl/cwd_snapshot_send.sv",
    "rtl/cwd_sram_1p.sv",
    "rtl/cwd_sram_2p.sv",
    "rtl/cwd_sync.sv",
    "rtl/cwd_tracker.sv",
    "rtl/cwd_tracker_core.sv",
    "rtl/cwd_tracker_cpl_port.sv",
    "rtl/cwd_tracker_fit_count.sv",
    "rtl/cwd_tracker_launch_out.sv",
    "rtl/cwd_tracker_pick.sv",
    "rtl/cwd_tracker_table.sv",
    "rtl/payette_cwd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_seam",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_seam_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "payette_cwd_tb",
    "files": [
      "model/cwd_ref_pkg.sv",
      "tb/cwd_fault_pkg.sv",
      "tb/cwd_tb_pkg.sv",
      "tb/cwd_tb_gpc.sv",
      "tb/cwd_tb_peer.sv",
      "tb/payette_cwd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=queues",
      "+test=fit",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=park",
      "+test=absent",
      "+test=credits",
      "+test=registers",
      "+test=bist",
      "+test=mixed +seed=7",
      "+test=hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwd_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/payette_cwd/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
