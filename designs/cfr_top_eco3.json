{
  "top": "cfr_top",
  "files": [
    "build/eco3/src/rtl/cfr_pkg.sv",
    "build/eco3/src/rtl/cfr_coef_pkg.sv",
    "build/eco3/src/rtl/cfr_clock_gate.sv",
    "build/eco3/src/rtl/cfr_sram.sv",
    "build/eco3/src/rtl/cfr_interp.sv",
    "build/eco3/src/rtl/cfr_slot_shift.sv",
    "build/eco3/src/rtl/cfr_prefetch_queue.sv",
    "build/eco3/src/rtl/cfr_lane_buffer.sv",
    "build/eco3/src/rtl/cfr_lane_seq.sv",
    "build/eco3/src/rtl/cfr_mbist.sv",
    "build/eco3/src/rtl/cfr_lane.sv",
    "build/eco3/src/rtl/cfr_reset_sync.sv",
    "build/eco3/src/rtl/cfr_sync.sv",
    "build/eco3/src/rtl/cfr_distributor.sv",
    "build/eco3/src/rtl/cfr_frame_seq.sv",
    "build/eco3/src/rtl/cfr_scmux.sv",
    "build/eco3/src/rtl/cfr_peak.sv",
    "build/eco3/src/rtl/cfr_choose.sv",
    "build/eco3/src/rtl/cfr_txsum.sv",
    "build/eco3/src/rtl/cfr_clip.sv",
    "build/eco3/src/rtl/cfr_guard.sv",
    "build/eco3/src/rtl/cfr_out.sv",
    "build/eco3/src/rtl/cfr_event_sync.sv",
    "build/eco3/src/rtl/cfr_status_xfer.sv",
    "build/eco3/src/rtl/cfr_settings_xfer.sv",
    "build/eco3/src/rtl/cfr_apb_regs.sv",
    "build/eco3/src/rtl/cfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90909,
      "target_ns": 0.90909
    },
    {
      "port": "apb_pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfr_tb",
    "files": [
      "build/eco3/src/model/cfr_model_pkg.sv",
      "build/eco3/src/tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=backtoback +then=core_down_access",
      "+test=late_last",
      "+test=unlike_gap",
      "+test=settings +then=stray",
      "+test=core_reset +then=reset_in_traffic",
      "+test=apb_reset +then=unused",
      "+test=both_resets +seed=1 +then=reset_in_access",
      "+test=bist +then=reset_in_bist",
      "+test=corners +then=capture",
      "+test=bist_fault +sram_stuck_bit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/cfr_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "cfr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/cfr_top.func.sdc",
      "constraints/cfr_top.shift.sdc"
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
