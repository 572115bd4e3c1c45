// Candidate composites of the search samples, four turn tables at once.
module cfr_scmux
  import cfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        srch_valid,
  input  logic                        srch_last,
  input  logic [LANES-1:0][63:0]      srch_data,
  input  logic [3:0][15:0]            core_candidates, // latest table the core received
  input  logic                        take_settings,
  output logic [3:0][15:0]            candidates,      // table of the frame in search
  output logic                        search_last,     // last sample in the hub input register
  output logic                        composite_valid,
  output logic                        composite_last,
  output logic [3:0][7:0][10:0]       composite        // candidate, stream (2s is I, 2s+1 is Q)
);

  // Pairs are formed from lanes that sit next to each other on the spine.
  localparam int PAIR_A [4] = '{0, 1, 2, 3};
  localparam int PAIR_B [4] = '{5, 6, 7, 4};

  function automatic logic [17:0] quarter_turn(input logic [15:0] sample, input logic [1:0] turn);
    logic signed [8:0] i;
    logic signed [8:0] q;
    i = 9'(signed'(sample[7:0]));
    q = 9'(signed'(sample[15:8]));
    case (turn)
      2'd0:    quarter_turn = {q, i};
      2'd1:    quarter_turn = {i, -q};
      2'd2:    quarter_turn = {-q, -i};
      default: quarter_turn = {-i, q};
    endcase
  endfunction

  // FRAME TABLE
  // The table is held next to the turns, because every turn bit selects 72
  // bits of the next stage.
  always_ff @(posedge clk) begin
    if (take_settings) begin
      candidates <= core_candidates;
    end
  end

  // HUB INPUT REGISTER (CYCLE 1)
  // The lanes' outputs cross the longest wires of the loop, so nothing but
  // this register sits at their end.
  logic [LANES-1:0][63:0] lane_sample;
  logic [3:0]             valid;
  logic [3:0]             last;

  always_ff @(posedge clk) begin
    lane_sample <= srch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[2:0], srch_valid};
      last <= {last[2:0], srch_valid && srch_last};
    end
  end

  assign search_last = last[0];

  // TURNS AND PAIR SUMS (CYCLE 2)
  logic [3:0][3:0][7:0][8:0] pair_next;     // candidate, pair, stream
  logic [3:0][3:0][7:0][8:0] pair;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          logic [17:0] turned_a;
          logic [17:0] turned_b;
          turned_a = quarter_turn(lane_sample[PAIR_A[p]][16*s +: 16], candidates[c][2*PAIR_A[p] +: 2]);
          turned_b = quarter_turn(lane_sample[PAIR_B[p]][16*s +: 16], candidates[c][2*PAIR_B[p] +: 2]);
          pair_next[c][p][2*s]   = turned_a[8:0] + turned_b[8:0];
          pair_next[c][p][2*s+1] = turned_a[17:9] + turned_b[17:9];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pair <= pair_next;
  end

  // FOUR-LANE SUMS (CYCLE 3)
  logic [3:0][1:0][7:0][9:0] quad;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 8; k++) begin
        quad[c][0][k] <= 10'(signed'(pair[c][0][k])) + 10'(signed'(pair[c][1][k]));
        quad[c][1][k] <= 10'(signed'(pair[c][2][k])) + 10'(signed'(pair[c][3][k]));
      end
    end
  end

  // COMPOSITES (CYCLE 4)
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 8; k++) begin
        composite[c][k] <= 11'(signed'(quad[c][0][k])) + 11'(signed'(quad[c][1][k]));
      end
    end
  end

  assign composite_valid = valid[3];
  assign composite_last = last[3];

endmodule
