// Frame peak tracker of one candidate composite.
module cfr_peak (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                composite_valid,
  input  logic                composite_last,
  input  logic [7:0][10:0]    composite,        // stream 2s is I, 2s+1 is Q
  output logic [20:0]         peak              // complete in the cycle after the last sample
);

  // SQUARES (CYCLE 5)
  logic [7:0][19:0] square;
  logic [1:0]       valid;
  logic [1:0]       last;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      square[k] <= 20'($signed(composite[k]) * $signed(composite[k]));
    end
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

  // MAGNITUDE AND LARGER OF EACH PAIR (CYCLE 6)
  // The largest of four is split over two stages, because a single compare
  // is all that fits after the sum.
  logic [3:0][20:0] magnitude;
  logic [1:0][20:0] larger;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      magnitude[s] = 21'(square[2*s]) + 21'(square[2*s+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      larger[p] <= (magnitude[2*p] >= magnitude[2*p+1]) ? magnitude[2*p] : magnitude[2*p+1];
    end
  end

  // RUNNING PEAK (CYCLE 7)
  // The three compares run side by side, so the peak takes a single select.
  logic fresh;           // the next sample opens a frame
  logic first_larger;
  logic first_over;
  logic second_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else begin
      if (valid[1]) begin
        fresh <= last[1];
      end
    end
  end

  assign first_larger = larger[0] >= larger[1];
  assign first_over = fresh || larger[0] > peak;
  assign second_over = fresh || larger[1] > peak;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      if (first_larger && first_over) begin
        peak <= larger[0];
      end else if (!first_larger && second_over) begin
        peak <= larger[1];
      end
    end
  end

endmodule
