module ICGx1_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output QN,
  input D,
  input RESETN,
  input SETN,
  input CLK
);

  reg state;

  // SETN wins when both are low, as in the kit's model.
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;

  assign QN = ~state;

endmodule
