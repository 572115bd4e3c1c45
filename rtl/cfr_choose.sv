// Candidate choice and the quarter turns sent to the lanes.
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

  // LOWEST PEAK (CYCLE 8)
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

  // CHOSEN VECTOR (CYCLE 9)
  // This register drives rot_valid and rot_turn of every lane directly. It
  // holds the complement, so that the QN outputs feed the lanes with no cell
  // between. The turns load only with a choice, so the long wires stay quiet
  // during the search.
  logic               rot_valid_n;
  logic [2*LANES-1:0] rot_turn_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lowest_valid <= 1'b0;
      rot_valid_n <= 1'b1;
    end else begin
      lowest_valid <= final_delay[2];
      rot_valid_n <= !lowest_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lowest_valid) begin
      rot_turn_n <= ~candidates[lowest];
    end
  end

  assign rot_valid = !rot_valid_n;
  assign rot_turn = ~rot_turn_n;

endmodule
