// Candidate choice and broadcast of the quarter turns to the lanes.
module cfr_choose
  import cfr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   composite_last,   // last sample of a frame in the composite registers
  input  logic [3:0][20:0]       peak,
  input  logic [3:0][15:0]       candidates,       // table of the frame
  output logic                   rot_valid,
  output logic [2*LANES-1:0]     rot_turn          // lane l in [2l+1:2l]
);

  // FRAME END
  // The peaks are final three cycles after the last composite.
  logic [2:0] final_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_delay <= '0;
    end else begin
      final_delay <= {final_delay[1:0], composite_last};
    end
  end

  // LOWEST PEAK (CYCLE 7)
  // Ties go to the lower index.
  logic [1:0] lowest_next;
  logic [1:0] lowest;
  logic       lowest_valid;

  always_comb begin
    logic [3:0][3:0] beats;      // beats[a][b]: candidate a is preferred over b
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a < b) begin
          beats[a][b] = peak[a] <= peak[b];
        end else if (a > b) begin
          beats[a][b] = peak[a] < peak[b];
        end else begin
          beats[a][b] = 1'b1;
        end
      end
    end
    lowest_next = 2'd3;
    for (int c = 2; c >= 0; c--) begin
      if (&beats[c]) begin
        lowest_next = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    lowest <= lowest_next;
  end

  // CHOSEN VECTOR (CYCLE 8)
  logic [15:0] vector;
  logic        vector_valid;

  always_ff @(posedge clk) begin
    vector <= candidates[lowest];
  end

  // BROADCAST REGISTER (CYCLE 9)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lowest_valid <= 1'b0;
      vector_valid <= 1'b0;
      rot_valid <= 1'b0;
      rot_turn <= '0;
    end else begin
      lowest_valid <= final_delay[2];
      vector_valid <= lowest_valid;
      rot_valid <= vector_valid;
      if (vector_valid) begin
        rot_turn <= vector;
      end
    end
  end

endmodule
