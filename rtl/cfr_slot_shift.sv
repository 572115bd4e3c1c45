// Turns interpolated samples to the lane's subcarrier slot in sixteenth-turn steps.
module cfr_slot_shift #(
  parameter int WIDTH = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            slot,
  input  logic                  first,          // frame sample 0 is at the input
  input  logic [1:0]            turn,           // extra quarter turns at the output register
  input  logic [3:0][WIDTH-1:0] in_i,
  input  logic [3:0][WIDTH-1:0] in_q,
  output logic [3:0][WIDTH-1:0] out_i,
  output logic [3:0][WIDTH-1:0] out_q
);

  localparam int SUM_BITS = WIDTH + 1;
  localparam int LIMIT = 2 ** (WIDTH - 1) - 1;
  localparam int WIDE_BITS = WIDTH + 9;
  localparam int P237_BITS = WIDTH + 8;
  localparam int P49_BITS = WIDTH + 6;

  // ANGLES
  // With k = 2*slot - 7 odd and t = 4c + s, the angle (k*t) mod 16 has the
  // fine step (k*s) mod 4, fixed for each sample of the cycle, and the
  // quadrant (k*c + offset) mod 4. Samples 0 and 2 always take the fine
  // steps 0 and 2; samples 1 and 3 take 1 and 3, swapped on odd slots.
  logic [3:0]      k;
  logic [3:0][1:0] offset;
  logic            odd_slot;
  logic [1:0]      quadrant;
  logic [1:0]      quadrant_now;
  logic [1:0]      quadrant_products;
  logic [1:0]      quadrant_rounded;

  assign k = {slot, 1'b0} + 4'd9;
  assign odd_slot = slot[0];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      offset[s] = 2'((k * 4'(s)) >> 2);
    end
  end

  assign quadrant_now = first ? 2'd0 : quadrant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant <= '0;
    end else begin
      quadrant <= quadrant_now + k[1:0];
    end
  end

  always_ff @(posedge clk) begin
    quadrant_products <= quadrant_now;
    quadrant_rounded <= quadrant_products;
  end

  // PRODUCTS
  // Sample 0 is turned by a whole quadrant and passes unchanged. Sample 2
  // takes 181 on both parts, applied to I - Q and I + Q. Samples 1 and 3 use
  // 237 and 98 = 2*49. Bits that two registers would share are stored once:
  // the low bit of I + Q equals that of I - Q, and 49x shares its sign and
  // its two low bits with 237x.
  logic [1:0][P237_BITS-1:0] next_i237;
  logic [1:0][P237_BITS-1:0] next_q237;
  logic [1:0][P49_BITS-1:0]  next_i49;
  logic [1:0][P49_BITS-1:0]  next_q49;
  logic [SUM_BITS-1:0]       next_total;
  logic [WIDTH-1:0]          plain_i;
  logic [WIDTH-1:0]          plain_q;
  logic [SUM_BITS-1:0]       difference;
  logic [SUM_BITS-1:1]       total_high;
  logic [1:0][P237_BITS-1:0] i237;
  logic [1:0][P237_BITS-1:0] q237;
  logic [1:0][P49_BITS-2:2]  i49_middle;
  logic [1:0][P49_BITS-2:2]  q49_middle;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      next_i237[h] = P237_BITS'(signed'(in_i[2 * h + 1])) * P237_BITS'(237);
      next_q237[h] = P237_BITS'(signed'(in_q[2 * h + 1])) * P237_BITS'(237);
      next_i49[h] = P49_BITS'(signed'(in_i[2 * h + 1])) * P49_BITS'(49);
      next_q49[h] = P49_BITS'(signed'(in_q[2 * h + 1])) * P49_BITS'(49);
    end
    next_total = SUM_BITS'(signed'(in_i[2])) + SUM_BITS'(signed'(in_q[2]));
  end

  always_ff @(posedge clk) begin
    plain_i <= in_i[0];
    plain_q <= in_q[0];
    difference <= SUM_BITS'(signed'(in_i[2])) - SUM_BITS'(signed'(in_q[2]));
    total_high <= next_total[SUM_BITS-1:1];
    for (int h = 0; h < 2; h++) begin
      i237[h] <= next_i237[h];
      q237[h] <= next_q237[h];
      i49_middle[h] <= next_i49[h][P49_BITS-2:2];
      q49_middle[h] <= next_q49[h][P49_BITS-2:2];
    end
  end

  // ROUNDING
  logic [WIDTH-1:0]         held_i;
  logic [WIDTH-1:0]         held_q;
  logic [3:1][SUM_BITS-1:0] rounded_i;
  logic [3:1][SUM_BITS-1:0] rounded_q;
  logic [3:1][SUM_BITS-1:0] next_i;
  logic [3:1][SUM_BITS-1:0] next_q;

  always_comb begin
    logic signed [WIDE_BITS-1:0] u;
    logic signed [WIDE_BITS-1:0] v;

    u = WIDE_BITS'(signed'(difference)) * WIDE_BITS'(181) + WIDE_BITS'(128);
    v = WIDE_BITS'(signed'({total_high, difference[0]})) * WIDE_BITS'(181) + WIDE_BITS'(128);
    next_i[2] = u[WIDE_BITS-1:8];
    next_q[2] = v[WIDE_BITS-1:8];

    for (int h = 0; h < 2; h++) begin
      logic signed [WIDE_BITS-1:0] a237;
      logic signed [WIDE_BITS-1:0] a98;
      logic signed [WIDE_BITS-1:0] b237;
      logic signed [WIDE_BITS-1:0] b98;
      logic                        step_one;
      a237 = WIDE_BITS'(signed'(i237[h]));
      b237 = WIDE_BITS'(signed'(q237[h]));
      a98 = WIDE_BITS'(signed'({i237[h][P237_BITS-1], i49_middle[h], i237[h][1:0], 1'b0}));
      b98 = WIDE_BITS'(signed'({q237[h][P237_BITS-1], q49_middle[h], q237[h][1:0], 1'b0}));
      // Fine step 1 is (237, 98) and fine step 3 is (98, 237).
      step_one = (h == 0) ? !odd_slot : odd_slot;
      if (step_one) begin
        u = a237 - b98 + WIDE_BITS'(128);
        v = a98 + b237 + WIDE_BITS'(128);
      end else begin
        u = a98 - b237 + WIDE_BITS'(128);
        v = a237 + b98 + WIDE_BITS'(128);
      end
      next_i[2 * h + 1] = u[WIDE_BITS-1:8];
      next_q[2 * h + 1] = v[WIDE_BITS-1:8];
    end
  end

  always_ff @(posedge clk) begin
    held_i <= plain_i;
    held_q <= plain_q;
    rounded_i <= next_i;
    rounded_q <= next_q;
  end

  // SATURATION AND QUADRANT
  // Sample 0 needs no saturation, because the interpolator output is
  // already limited to the symmetric range.
  function automatic logic [WIDTH-1:0] saturate(input logic [SUM_BITS-1:0] value);
    if (signed'(value) > SUM_BITS'(LIMIT)) begin
      return WIDTH'(LIMIT);
    end else if (signed'(value) < -SUM_BITS'(LIMIT)) begin
      return WIDTH'(-LIMIT);
    end
    return value[WIDTH-1:0];
  endfunction

  logic [3:0][WIDTH-1:0] limited_i;
  logic [3:0][WIDTH-1:0] limited_q;
  logic [3:0][WIDTH-1:0] turned_i;
  logic [3:0][WIDTH-1:0] turned_q;

  always_comb begin
    limited_i[0] = held_i;
    limited_q[0] = held_q;
    for (int s = 1; s < 4; s++) begin
      limited_i[s] = saturate(rounded_i[s]);
      limited_q[s] = saturate(rounded_q[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      case (2'(quadrant_rounded + offset[s] + turn))
        2'd0: begin
          turned_i[s] = limited_i[s];
          turned_q[s] = limited_q[s];
        end
        2'd1: begin
          turned_i[s] = -limited_q[s];
          turned_q[s] = limited_i[s];
        end
        2'd2: begin
          turned_i[s] = -limited_i[s];
          turned_q[s] = -limited_q[s];
        end
        default: begin
          turned_i[s] = limited_q[s];
          turned_q[s] = -limited_i[s];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    out_i <= turned_i;
    out_q <= turned_q;
  end

endmodule
