// Frame peak tracker of one candidate composite.
module cfr_peak (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                composite_valid,
  input  logic                composite_last,
  input  logic [7:0][10:0]    composite,        // stream 2s is I, 2s+1 is Q
  output logic [20:0]         peak              // complete in the cycle after the last sample
);

  // SQUARES (CYCLE 4)
  logic [7:0][19:0] square;
  logic [1:0]       valid;
  logic [1:0]       last;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      square[k] <= 20'($signed(composite[k]) * $signed(composite[k]));
    end
  end

  // MAGNITUDE AND LARGEST OF FOUR (CYCLE 5)
  // All six pairs are compared at once, so a single comparator follows the
  // sums.
  logic [3:0][20:0] magnitude;
  logic [3:0][3:0]  wins;          // wins[a][b]: sample a is at least sample b
  logic [3:0]       chosen;
  logic [20:0]      largest_next;
  logic [20:0]      largest;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      magnitude[s] = 21'(square[2*s]) + 21'(square[2*s+1]);
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a < b) begin
          wins[a][b] = magnitude[a] >= magnitude[b];
        end else if (a > b) begin
          wins[a][b] = magnitude[a] > magnitude[b];
        end else begin
          wins[a][b] = 1'b1;
        end
      end
    end
    largest_next = '0;
    for (int s = 0; s < 4; s++) begin
      chosen[s] = &wins[s];
      largest_next = largest_next | ({21{chosen[s]}} & magnitude[s]);
    end
  end

  always_ff @(posedge clk) begin
    largest <= largest_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[0], composite_valid};
      last <= {last[0], composite_valid && composite_last};
    end
  end

  // RUNNING PEAK (CYCLE 6)
  logic fresh;       // the next sample opens a frame

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else begin
      if (valid[1]) begin
        fresh <= last[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      peak <= (fresh || largest > peak) ? largest : peak;
    end
  end

endmodule
