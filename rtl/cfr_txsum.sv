// Exact sum of the eight rotated transmit lanes.
module cfr_txsum
  import cfr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 tx_valid,
  input  logic                                 tx_first,
  input  logic [LANES-1:0][95:0]               tx_data,
  output logic                                 sum_valid,
  output logic                                 sum_first,
  output logic [7:0][COMPOSITE_BITS-1:0]       sum,            // stream 2s is I, 2s+1 is Q
  output logic                                 active           // a sample is in the pair registers
);

  localparam int PAIR_BITS = TX_BITS + 1;
  localparam int HALF_BITS = TX_BITS + 2;

  function automatic logic [PAIR_BITS-1:0] pair_sum(input logic [95:0] a, input logic [95:0] b, input int stream);
    pair_sum = PAIR_BITS'(signed'(a[TX_BITS*stream +: TX_BITS])) + PAIR_BITS'(signed'(b[TX_BITS*stream +: TX_BITS]));
  endfunction

  // LANE PAIRS
  // Lanes 0 and 5, 1 and 6, 2 and 7 are added on the spine next to the
  // lanes, lanes 3 and 4 near the hub.
  logic [3:0][7:0][PAIR_BITS-1:0] pair;
  logic [2:0]                     valid;
  logic [2:0]                     first;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      pair[0][k] <= pair_sum(tx_data[0], tx_data[5], k);
      pair[1][k] <= pair_sum(tx_data[1], tx_data[6], k);
      pair[2][k] <= pair_sum(tx_data[2], tx_data[7], k);
      pair[3][k] <= pair_sum(tx_data[3], tx_data[4], k);
    end
  end

  // HALF SUMS
  // The pair registers are far from the hub, so the wire takes most of this
  // stage and a single add follows it.
  logic [1:0][7:0][HALF_BITS-1:0] half;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      half[0][k] <= HALF_BITS'(signed'(pair[0][k])) + HALF_BITS'(signed'(pair[1][k]));
      half[1][k] <= HALF_BITS'(signed'(pair[2][k])) + HALF_BITS'(signed'(pair[3][k]));
    end
  end

  // COMPOSITE
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      sum[k] <= COMPOSITE_BITS'(signed'(half[0][k])) + COMPOSITE_BITS'(signed'(half[1][k]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[1:0], tx_valid};
      first <= {first[1:0], tx_valid && tx_first};
    end
  end

  assign sum_valid = valid[2];
  assign sum_first = first[2];
  assign active = valid[0];

endmodule
