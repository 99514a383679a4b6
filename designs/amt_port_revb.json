{
  "top": "amt_port",
  "files": [
    "build/revb/rtl/amt_pkg.sv",
    "build/revb/rtl/amt_sram_256x64.sv",
    "build/revb/rtl/amt_clock_gate.sv",
    "build/revb/rtl/amt_lock.sv",
    "build/revb/rtl/amt_stamper.sv",
    "build/revb/rtl/amt_sampler.sv",
    "build/revb/rtl/amt_hist.sv",
    "build/revb/rtl/amt_logger.sv",
    "build/revb/rtl/amt_port_regs.sv",
    "build/revb/rtl/amt_port.sv"
  ],
  "inc": [],
  "defines": {
    "AMT_REVISION_B": "1"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "req_in_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "amt_tb",
    "files": [
      "build/revb/rtl/amt_sync.sv",
      "build/revb/rtl/amt_axi_slave.sv",
      "build/revb/rtl/amt_chain_head.sv",
      "build/revb/rtl/amt_run_control.sv",
      "build/revb/rtl/amt_top.sv",
      "tb/amt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/alignment_markers.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1 +revision=b",
      "+tests=lock_standard:2,start_drift:14,unlocked_lanes:23,interval_count:25 +revision=b",
      "+test=lock_errors +seed=3 +revision=b",
      "+test=skew_lead +seed=4 +revision=b",
      "+test=runs +seed=5 +revision=b",
      "+tests=core_reset:6,axi_reset:7,increment_writes:13,reset_accept:17,stop_interval:15,write_answers:24 +revision=b",
      "+test=reset_sweep +seed=8 +revision=b",
      "+test=hist_access +seed=9 +revision=b",
      "+tests=skew_sweep:10,start_counters:16,base_overflow:23 +revision=b",
      "+test=edge_bins +seed=11 +revision=b",
      "+tests=skew_burst:12,ref_loss:12 +revision=b",
      "+test=lane_events +seed=12 +revision=b"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/amt_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amt_port/config.mk",
    "sdc": [
      "flow/amt_port/func.sdc"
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
