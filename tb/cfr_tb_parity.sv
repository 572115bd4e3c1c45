`define CFR_TB_PARITY
