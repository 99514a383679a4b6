{
  "top": "amt_port",
  "files": [
    "rtl/amt_pkg.sv",
    "rtl/amt_sram_256x64.sv",
    "rtl/amt_clock_gate.sv",
    "rtl/amt_lock.sv",
    "rtl/amt_stamper.sv",
    "rtl/amt_sampler.sv",
    "rtl/amt_hist.sv",
    "rtl/amt_logger.sv",
    "rtl/amt_port_regs.sv",
    "rtl/amt_port.sv"
  ],
  "inc": [],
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
      "rtl/amt_sync.sv",
      "rtl/amt_axi_slave.sv",
      "rtl/amt_chain_head.sv",
      "rtl/amt_run_control.sv",
      "rtl/amt_top.sv",
      "tb/amt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/alignment_markers.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1",
      "+tests=lock_standard:2,start_drift:14,unlocked_lanes:23,interval_count:25",
      "+test=lock_errors +seed=3",
      "+test=skew_lead +seed=4",
      "+test=runs +seed=5",
      "+test=core_reset +seed=6",
      "+tests=axi_reset:7,increment_writes:13,reset_accept:17,stop_interval:15,write_answers:24",
      "+test=reset_sweep +seed=8",
      "+test=hist_access +seed=9",
      "+tests=skew_sweep:10,start_counters:16,base_overflow:23",
      "+tests=skew_burst:11,ref_loss:12",
      "+test=lane_events +seed=12"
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
