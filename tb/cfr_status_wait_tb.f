--timescale 1ns/1ps
rtl/cfr_pkg.sv
rtl/cfr_sync.sv
rtl/cfr_status_xfer.sv
rtl/cfr_apb_regs.sv
tb/cfr_status_wait_tb.sv
