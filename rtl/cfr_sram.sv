// One frame buffer macro, 256x32 or 256x34 with parity, held inactive in test mode.
module cfr_sram #(
  parameter bit  PARITY = 1'b0,              // fakeram7_256x34, two parity bits a word
  localparam int WORD_BITS = PARITY ? 34 : 32
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  logic chip_enable;
  logic macro_clk;

  // The macro has no scan view, so it must not see shift activity.
  assign chip_enable = enable & ~test_mode;

  // The macro's view charges its clock pin on every edge, enabled or not, so
  // its clock stops in the cycles without an access.
  cfr_clock_gate u_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  if (PARITY) begin : g_macro
    fakeram7_256x34 u_macro (
      .clk     (macro_clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_macro
    fakeram7_256x32 u_macro (
      .clk     (macro_clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
