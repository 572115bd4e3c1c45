--timescale 1ns/1ps
rtl/cfr_pkg.sv
rtl/cfr_coef_pkg.sv
rtl/cfr_clock_gate.sv
rtl/cfr_reset_sync.sv
rtl/cfr_sync.sv
rtl/cfr_sram.sv
rtl/cfr_prefetch_queue.sv
rtl/cfr_lane_buffer.sv
rtl/cfr_interp.sv
rtl/cfr_slot_shift.sv
rtl/cfr_lane_seq.sv
rtl/cfr_mbist.sv
rtl/cfr_lane_parity.sv
rtl/cfr_event_sync.sv
rtl/cfr_status_xfer.sv
rtl/cfr_settings_xfer.sv
rtl/cfr_distributor.sv
rtl/cfr_frame_seq.sv
rtl/cfr_scmux.sv
rtl/cfr_peak.sv
rtl/cfr_choose.sv
rtl/cfr_txsum.sv
rtl/cfr_clip.sv
rtl/cfr_guard.sv
rtl/cfr_out.sv
rtl/cfr_apb_regs.sv
rtl/cfr_top_parity.sv
model/cfr_model_pkg.sv
tb/asap7_cells.sv
tb/fakeram7_256x32.sv
tb/fakeram7_256x34.sv
tb/cfr_tb_parity.sv
tb/cfr_tb.sv
