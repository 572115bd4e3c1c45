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
  reg [31:0] stuck_high;
  int stuck_address;                               // -1 for every address
  wire at_fault = stuck_address < 0 || int'(addr_in) == stuck_address;

  // Lane and macro index from the instance path, -1 where it has none.
  function automatic int index_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < path.len() && j < i + key.len() + 8; j++)
          if (path.substr(j, j) >= "0" && path.substr(j, j) <= "9")
            return path.substr(j, j).atoi();
      end
    end
    return -1;
  endfunction

  // FAULTS
  // +sram_stuck_bit plants the faults of the runs in which BIST must fail.
  // Lane 0 holds bit 0 at 0 in every word of both macros, which frames of -8
  // symbols do not notice. Lane l from 1 to 7 sticks bit 4l+3 of one address
  // beyond the first two slots in its macro l mod 2, at 1 on odd lanes and at
  // 0 on even ones, and leaves its other macro sound. A path without a lane
  // or macro index gets the fault of lane 0.
  initial begin
    int lane;
    int macro;
    stuck_low = 32'h0;
    stuck_high = 32'h0;
    stuck_address = -1;
    if ($test$plusargs("sram_stuck_bit")) begin
      lane = index_after($sformatf("%m"), "u_lane");
      macro = index_after($sformatf("%m"), "g_sram");
      if (lane <= 0 || lane > 7 || macro < 0 || macro > 1)
        stuck_low = 32'h0000_0001;
      else if (macro == lane % 2) begin
        stuck_address = 40 + 29 * lane;
        if (lane % 2 == 1)
          stuck_high = 32'h1 << (4 * lane + 3);
        else
          stuck_low = 32'h1 << (4 * lane + 3);
      end
    end
  end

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
          mem[addr_in] <= at_fault ? wd_in & ~stuck_low | stuck_high : wd_in;
      end
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
