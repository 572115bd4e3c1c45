{
  "top": "cfr_lane_parity",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_coef_pkg.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sram.sv",
    "rtl/cfr_interp.sv",
    "rtl/cfr_slot_shift.sv",
    "rtl/cfr_prefetch_queue.sv",
    "rtl/cfr_lane_buffer.sv",
    "rtl/cfr_lane_seq.sv",
    "rtl/cfr_mbist.sv",
    "rtl/cfr_lane_parity.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfr_tb",
    "files": [
      "rtl/cfr_reset_sync.sv",
      "rtl/cfr_sync.sv",
      "rtl/cfr_distributor.sv",
      "rtl/cfr_frame_seq.sv",
      "rtl/cfr_scmux.sv",
      "rtl/cfr_peak.sv",
      "rtl/cfr_choose.sv",
      "rtl/cfr_txsum.sv",
      "rtl/cfr_clip.sv",
      "rtl/cfr_guard.sv",
      "rtl/cfr_out.sv",
      "rtl/cfr_event_sync.sv",
      "rtl/cfr_status_xfer.sv",
      "rtl/cfr_settings_xfer.sv",
      "rtl/cfr_apb_regs.sv",
      "rtl/cfr_top_parity.sv",
      "model/cfr_model_pkg.sv",
      "tb/cfr_tb_parity.sv",
      "tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.83333",
      "+test=virus +period_ns=0.83333",
      "+test=backtoback +then=core_down_access +period_ns=0.83333",
      "+test=late_last +then=parity_flips,parity_stream +period_ns=0.83333",
      "+test=unlike_gap +then=snapshot_edge,parity_apb_reset +period_ns=0.83333",
      "+test=settings +then=stray +period_ns=0.83333",
      "+test=core_reset +then=reset_in_traffic +period_ns=0.83333",
      "+test=apb_reset +then=unused,parity_clear +period_ns=0.83333",
      "+test=both_resets +seed=1 +then=reset_in_access,parity_core_reset +period_ns=0.83333",
      "+test=bist +then=reset_in_bist +period_ns=0.83333",
      "+test=corners +then=capture +period_ns=0.83333",
      "+test=bist_fault +sram_stuck_bit +sram_stuck_parity +period_ns=0.83333"
    ],
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cfr_model_pkg.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/cfr_lane.func.sdc",
      "constraints/cfr_lane.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 320
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
