// Reads one frame for a pass and holds up to four words ahead of the interpolator.
module cfr_prefetch_queue #(
  parameter bit  PARITY = 1'b0,              // landing words carry two parity bits
  localparam int WORD_BITS = PARITY ? 34 : 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0]       start_slot,
  output logic             request,
  output logic             request_sram,
  output logic [7:0]       request_address,
  input  logic             grant,
  input  logic [1:0][WORD_BITS-1:0] land_data,  // read data registered at each macro
  output logic [3:0]       frame_slot,
  output logic [31:0]      head,
  output logic             head_valid,
  input  logic             pop
);

  import cfr_pkg::*;

  localparam int DEPTH = 4;
  localparam int FIRST_SYMBOL = LANE_SYMBOLS - SPAN / 2 + 1;
  localparam logic [4:0] FIRST_WORD = 5'(FIRST_SYMBOL / 4);
  localparam logic [4:0] LAST_WORD = FIRST_WORD - 5'd1;

  // READ ISSUE
  logic [3:0] slot_q;
  logic [4:0] word_q;
  logic       reading;
  logic [2:0] occupancy;                     // words in flight or queued

  assign request = reading && (occupancy < 3'(DEPTH));
  assign request_sram = slot_q[0];
  assign request_address = {slot_q[3:1], word_q};
  assign frame_slot = slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
      word_q <= '0;
      reading <= 1'b0;
    end else if (start) begin
      slot_q <= start_slot;
      word_q <= FIRST_WORD;
      reading <= 1'b1;
    end else if (grant) begin
      word_q <= word_q + 5'd1;
      if (word_q == LAST_WORD) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 3'(grant) - 3'(pop);
    end
  end

  // LANDING
  // Read data appears at the macro one cycle after the grant and in the
  // landing register one cycle later.
  logic [1:0] granted;
  logic [1:0] granted_sram;
  logic       push;
  logic [31:0] push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= {granted[0], grant};
    end
  end

  always_ff @(posedge clk) begin
    granted_sram <= {granted_sram[0], slot_q[0]};
  end

  assign push = granted[1];
  assign push_data = land_data[granted_sram[1]][31:0];

  // STORAGE
  logic [DEPTH-1:0][31:0] entry;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] stored;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      stored <= stored + 3'(push) - 3'(pop);
    end
  end

  assign head = entry[read_pointer];
  assign head_valid = (stored != '0);

  // CHECKS START
  // The checks wait for a first reset, because a simulation from a random
  // start state holds no meaningful state before it. The flag feeds only
  // assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (pop) begin
        assert (head_valid) else $error("prefetch queue popped while empty");
      end
      if (start) begin
        assert (!reading && occupancy == '0) else $error("pass started before the previous frame left the prefetch queue");
      end
    end
  end

endmodule
