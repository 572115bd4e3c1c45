// Guard-band projection of the clip error.
module cfr_guard
  import cfr_pkg::*;
(
  input  logic                             clk,               // output path clock
  input  logic                             rst_n,
  input  logic                             clip_valid,
  input  logic                             clip_first,
  input  logic                             clip_parity,
  input  logic                             next_valid,        // flags of the sample that arrives next
  input  logic                             next_parity,
  input  logic [7:0][COMPOSITE_BITS-1:0]   composite,         // stream 2s is I, 2s+1 is Q
  input  logic [7:0][COMPOSITE_BITS-1:0]   clip_error,
  output logic                             guard_valid,
  output logic                             guard_first,
  output logic [7:0][COMPOSITE_BITS-1:0]   clipped,           // Ic of the centre sample
  output logic [7:0][COMPOSITE_BITS+1:0]   projection         // G of the centre sample
);

  // Taps are 8 samples apart, which is two cycles of four samples, so each
  // stream is a comb with taps at even delays 0 to 16 and the centre at 8.
  localparam int COMB_SPAN = 16;
  localparam int CENTRE = 8;
  localparam int W = COMPOSITE_BITS;

  // DELAY LINES
  // Odd delays hold the complement, so that no inverter sits between the
  // QN-only flip-flops. Every tap is at an even delay and reads true values.
  // Each entry also carries the parity of its frame.
  logic [7:0][W-1:0] error_line     [1:COMB_SPAN];
  logic [7:0][W-1:0] composite_line [1:CENTRE];
  logic [7:0][W-1:0] error_tap      [0:COMB_SPAN];
  logic [COMB_SPAN:0] line_valid;
  logic [COMB_SPAN:0] line_parity;
  logic [CENTRE:0]    line_first;

  assign line_valid[0]  = clip_valid;
  assign line_first[0]  = clip_valid && clip_first;
  assign line_parity[0] = clip_parity;

  always_comb begin
    error_tap[0] = clip_error;
    for (int d = 1; d <= COMB_SPAN; d++) begin
      error_tap[d] = error_line[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid[COMB_SPAN:1] <= '0;
      line_first[CENTRE:1] <= '0;
    end else begin
      line_valid[COMB_SPAN:1] <= line_valid[COMB_SPAN-1:0];
      line_first[CENTRE:1] <= line_first[CENTRE-1:0];
    end
  end

  always_ff @(posedge clk) begin
    line_parity[COMB_SPAN:1] <= line_parity[COMB_SPAN-1:0];
    error_line[1] <= ~clip_error;
    composite_line[1] <= ~composite;
    for (int d = 2; d <= COMB_SPAN; d++) begin
      error_line[d] <= ~error_line[d-1];
    end
    for (int d = 2; d <= CENTRE; d++) begin
      composite_line[d] <= ~composite_line[d-1];
    end
  end

  // TAP MASKS
  // A tap reads zero unless it holds a sample of the same frame as the
  // centre. The masks are formed a cycle ahead from the entries one step
  // behind, because each of them gates 160 tap bits.
  logic [8:0] tap_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_mask <= '0;
    end else begin
      tap_mask[0] <= next_valid && next_parity == line_parity[CENTRE-1];
      for (int j = 1; j <= 8; j++) begin
        tap_mask[j] <= line_valid[2*j-1] && line_parity[2*j-1] == line_parity[CENTRE-1];
      end
    end
  end

  // TAP GROUPS (G1)
  // The weights 1, 8, 28, 56, 70, 56, 28, 8, 1 are taken as
  // outer + 28 inner + 70 centre, with outer = a0 + 8 a1 and inner = a2 + 2 a3
  // over the folded pairs a0 to a3.
  logic [7:0][W+4:0] outer;
  logic [7:0][W+2:0] inner;
  logic [7:0][W-1:0] centre;
  logic [7:0][W-1:0] centre_clipped [1:3];
  logic [3:1]        valid;
  logic [3:1]        first;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic signed [W+4:0] tap [0:8];
      for (int j = 0; j <= 8; j++) begin
        tap[j] = tap_mask[j] ? (W + 5)'(signed'(error_tap[2*j][k])) : '0;
      end
      outer[k] <= tap[0] + tap[8] + ((tap[1] + tap[7]) <<< 3);
      inner[k] <= (W + 3)'(tap[2] + tap[6] + ((tap[3] + tap[5]) <<< 1));
      centre[k] <= error_tap[CENTRE][k];
      centre_clipped[1][k] <= composite_line[CENTRE][k] + error_tap[CENTRE][k];
    end
  end

  // WEIGHTED SUMS (G2)
  logic [7:0][W+9:0] side;
  logic [7:0][W+9:0] middle;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic signed [W+9:0] a;
      logic signed [W+9:0] b;
      logic signed [W+9:0] c;
      a = (W + 10)'(signed'(outer[k]));
      b = (W + 10)'(signed'(inner[k]));
      c = (W + 10)'(signed'(centre[k]));
      side[k] <= a + (b <<< 5) - (b <<< 2);
      middle[k] <= (c <<< 6) + (c <<< 2) + (c <<< 1) + (W + 10)'(128);
    end
  end

  // PROJECTION (G3)
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [W+9:0] total;
      total = side[k] + middle[k];
      projection[k] <= total[W+9:8];
    end
  end

  // CENTRE DELAY
  // Stage 2 holds the complement for the same reason as the lines.
  always_ff @(posedge clk) begin
    centre_clipped[2] <= ~centre_clipped[1];
    centre_clipped[3] <= ~centre_clipped[2];
  end

  assign clipped = centre_clipped[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[2:1], line_valid[CENTRE]};
      first <= {first[2:1], line_first[CENTRE]};
    end
  end

  assign guard_valid = valid[3];
  assign guard_first = first[3];

endmodule
