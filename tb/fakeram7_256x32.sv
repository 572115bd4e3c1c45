module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  reg [31:0] mem [0:255];
  reg [31:0] stuck_low;

  // +sram_stuck_bit holds bit 0 of every stored word at 0, for the runs in
  // which BIST must fail.
  initial
    stuck_low = $test$plusargs("sram_stuck_bit") ? 32'h0000_0001 : 32'h0;

  // An unknown address or write enable spoils the read, and every word a
  // write could have reached.
  always @(posedge clk) begin
    if (ce_in) begin
      if (^addr_in === 1'bx || we_in === 1'bx) begin
        rd_out <= 32'bx;
        if (we_in !== 1'b0)
          for (int a = 0; a < 256; a++)
            mem[a] <= 32'bx;
      end else begin
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in & ~stuck_low;
      end
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
