// Output rounding, saturation and the clock gate of the output path.
module cfr_out
  import cfr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             active,            // a transmit sample is in the pair registers
  output logic                             path_clk,          // gated clock of clipper, guard and output
  input  logic                             guard_valid,
  input  logic                             guard_first,
  input  logic [7:0][COMPOSITE_BITS-1:0]   clipped,           // stream 2s is I, 2s+1 is Q
  input  logic [7:0][COMPOSITE_BITS+1:0]   projection,
  output logic                             out_valid,
  output logic                             out_first,
  output logic [8*OUT_BITS-1:0]            out_data
);

  // Cycles the gate stays open after the last sample left the pair registers:
  // two sum stages, seven clip stages and the full comb span of 16, with
  // margin for the enable register.
  localparam int FLUSH_CYCLES = 27;

  // CLOCK GATE
  logic [4:0] flush_count;
  logic       enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= '0;
      enable <= 1'b1;
    end else begin
      if (active) begin
        flush_count <= 5'(FLUSH_CYCLES);
      end else if (flush_count != '0) begin
        flush_count <= flush_count - 1'b1;
      end
      enable <= active || flush_count != '0;
    end
  end

  cfr_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (path_clk)
  );

  // SUBTRACT, ROUND AND SATURATE
  // out = sat((Ic - G + 8) >>> 4, 511)
  // The output registers hold the complement, so that the QN output of each
  // flip-flop drives its pin with no cell after it. Wherever out_valid is
  // loaded low they load all ones, so out_data reads zero outside frames and
  // in reset.
  logic [8*OUT_BITS-1:0] out_data_n;
  logic                  out_valid_n;
  logic                  out_first_n;

  always_ff @(posedge path_clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [COMPOSITE_BITS+1:0] rounded;
      logic [COMPOSITE_BITS-3:0] scaled;
      rounded = (COMPOSITE_BITS + 2)'(signed'(clipped[k])) - projection[k] + (COMPOSITE_BITS + 2)'(8);
      scaled = rounded[COMPOSITE_BITS+1:4];
      if (!rst_n || !guard_valid) begin
        out_data_n[OUT_BITS*k +: OUT_BITS] <= '1;
      end else if ($signed(scaled) > $signed((COMPOSITE_BITS - 2)'(OUT_MAX))) begin
        out_data_n[OUT_BITS*k +: OUT_BITS] <= ~OUT_BITS'(OUT_MAX);
      end else if ($signed(scaled) < $signed((COMPOSITE_BITS - 2)'(-OUT_MAX))) begin
        out_data_n[OUT_BITS*k +: OUT_BITS] <= ~OUT_BITS'(-OUT_MAX);
      end else begin
        out_data_n[OUT_BITS*k +: OUT_BITS] <= ~scaled[OUT_BITS-1:0];
      end
    end
  end

  always_ff @(posedge path_clk) begin
    if (!rst_n) begin
      out_valid_n <= 1'b1;
      out_first_n <= 1'b1;
    end else begin
      out_valid_n <= !guard_valid;
      out_first_n <= !guard_first;
    end
  end

  assign out_data = ~out_data_n;
  assign out_valid = !out_valid_n;
  assign out_first = !out_first_n;

endmodule
