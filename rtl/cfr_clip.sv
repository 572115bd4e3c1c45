// Magnitude clipper of the transmit composite, phase kept.
module cfr_clip
  import cfr_pkg::*;
(
  input  logic                             clk,               // output path clock
  input  logic                             rst_n,
  input  logic                             sum_valid,
  input  logic                             sum_first,
  input  logic [7:0][COMPOSITE_BITS-1:0]   sum,               // stream 2s is I, 2s+1 is Q
  input  logic [CLIP_BITS-1:0]             frame_clip_level,
  input  logic [2*CLIP_BITS-1:0]           frame_clip_square,
  output logic                             clip_valid,
  output logic                             clip_first,
  output logic                             clip_parity,       // frame parity, toggles at every first sample
  output logic                             next_valid,        // flags of the sample one stage behind
  output logic                             next_parity,
  output logic [7:0][COMPOSITE_BITS-1:0]   composite,         // the input, delayed to match
  output logic [7:0][COMPOSITE_BITS-1:0]   clip_error         // clipped minus composite
);

  localparam int STAGES = 7;
  localparam int W = COMPOSITE_BITS;

  // GAIN TABLE
  // T[index] = round(4096 / sqrt(index + 0.5)), rounded half up. It is the
  // largest k with (2 index + 1) (2k - 1)^2 <= 8 * 4096^2, found at
  // elaboration in integers.
  function automatic logic [9:0] gain_step(input int index);
    int bound;
    gain_step = '0;
    bound = 8 * 4096 * 4096;
    for (int k = 1; k <= 1023; k++) begin
      if ((2 * index + 1) * (2 * k - 1) * (2 * k - 1) <= bound) begin
        gain_step = 10'(k);
      end
    end
  endfunction

  logic [63:0][9:0] gain_table;

  for (genvar index = 0; index < 64; index++) begin : g_gain
    if (index >= 16) begin : g_entry
      assign gain_table[index] = gain_step(index);
    end else begin : g_unused
      assign gain_table[index] = '0;
    end
  end

  // CONTROL
  logic [STAGES:1] valid;
  logic [STAGES:1] first;
  logic [STAGES:1] parity;
  logic            frame_parity;
  logic            input_parity;

  assign input_parity = sum_first ? !frame_parity : frame_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      parity <= '0;
      frame_parity <= 1'b0;
    end else begin
      valid <= {valid[STAGES-1:1], sum_valid};
      first <= {first[STAGES-1:1], sum_valid && sum_first};
      parity <= {parity[STAGES-1:1], input_parity};
      if (sum_valid) begin
        frame_parity <= input_parity;
      end
    end
  end

  // The clip level follows the frame. Each copy switches as the frame's
  // first sample enters the stage whose logic reads it.
  logic [2*CLIP_BITS-1:0] level_square;
  logic [CLIP_BITS-1:0]   level;

  always_ff @(posedge clk) begin
    if (valid[2] && first[2]) begin
      level_square <= frame_clip_square;
    end
    if (valid[3] && first[3]) begin
      level <= frame_clip_level;
    end
  end

  // SAMPLE DELAY
  // Even stages hold the complement, so that no inverter sits between the
  // QN-only flip-flops of the line. Stage 1 is also the input register of the
  // squares, and stages 6 and 7 are read.
  logic [7:0][W-1:0] delayed [1:STAGES];

  always_ff @(posedge clk) begin
    delayed[1] <= sum;
    for (int d = 2; d <= STAGES; d++) begin
      delayed[d] <= ~delayed[d-1];
    end
  end

  // PARTIAL SQUARES (K1)
  // x = 256 h + l with h signed and l unsigned, x^2 = h^2 2^16 + h l 2^9 + l^2.
  // The products start from the input register, not from the composite
  // register, which sits on the far side of the hub.
  logic [7:0][12:0] product_high;
  logic [7:0][15:0] product_cross;
  logic [7:0][15:0] product_low;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic signed [7:0] high;
      logic signed [8:0] low;
      high = 8'(signed'(delayed[1][k][W-1:8]));
      low = {1'b0, delayed[1][k][7:0]};
      product_high[k] <= 13'(high * high);
      product_cross[k] <= 16'(high * low);
      product_low[k] <= delayed[1][k][7:0] * delayed[1][k][7:0];
    end
  end

  // MAGNITUDE (K2)
  logic [3:0][28:0] magnitude;

  function automatic logic [28:0] square_part(input logic [12:0] high, input logic [15:0] mixed, input logic [15:0] low);
    square_part = 29'({high, 16'b0}) + 29'({{4{mixed[15]}}, mixed, 9'b0}) + 29'(low);
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      magnitude[s] <= square_part(product_high[2*s], product_cross[2*s], product_low[2*s])
                    + square_part(product_high[2*s+1], product_cross[2*s+1], product_low[2*s+1]);
    end
  end

  // COMPARE, NORMALIZE AND LOOK UP (K3)
  logic [3:0]      over;
  logic [3:0][2:0] shift_3;
  logic [3:0][9:0] step;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic [28:0] m;
      logic [5:0]  index;
      m = magnitude[s];
      over[s] <= 30'(m) > level_square;
      if (m[28]) begin
        shift_3[s] <= 3'd0;
        index = {1'b0, m[28:24]};
      end else if (m[27] || m[26]) begin
        shift_3[s] <= 3'd1;
        index = m[27:22];
      end else if (m[25] || m[24]) begin
        shift_3[s] <= 3'd2;
        index = m[25:20];
      end else if (m[23] || m[22]) begin
        shift_3[s] <= 3'd3;
        index = m[23:18];
      end else begin
        shift_3[s] <= 3'd4;
        index = m[21:16];
      end
      step[s] <= gain_table[index];
    end
  end

  // LEVEL TIMES STEP (K4)
  logic [3:0]       over_4;
  logic [3:0][2:0]  shift_4;
  logic [3:0][24:0] scaled;

  always_ff @(posedge clk) begin
    over_4 <= over;
    shift_4 <= shift_3;
    for (int s = 0; s < 4; s++) begin
      scaled[s] <= level * step[s];
    end
  end

  // GAIN (K5)
  // The stage keeps g - 1024, which is zero for a sample that is not clipped.
  logic [3:0][10:0] reduction;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic [28:0] shifted;
      shifted = 29'(scaled[s]) << shift_4[s];
      if (!over_4[s]) begin
        reduction[s] <= '0;
      end else if (shifted[28:14] > 15'd1023) begin
        reduction[s] <= -11'sd1;
      end else begin
        reduction[s] <= {1'b1, shifted[23:14]};
      end
    end
  end

  // ERROR (K6)
  // Ic - x = ((x g + 512) >>> 10) - x = (x (g - 1024) + 512) >>> 10, so the
  // rounding constant joins the product and no adder follows it.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic signed [W+10:0] product;
      product = (W + 11)'($signed(~delayed[6][k]) * $signed(reduction[k/2])) + (W + 11)'(512);
      clip_error[k] <= product[W+9:10];
    end
  end

  assign composite = delayed[STAGES];
  assign clip_valid = valid[STAGES];
  assign clip_first = first[STAGES];
  assign clip_parity = parity[STAGES];
  assign next_valid = valid[STAGES-1];
  assign next_parity = parity[STAGES-1];

endmodule
