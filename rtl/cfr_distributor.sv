// Input word distributor, from the symbol stream to the lane write bus.
module cfr_distributor
  import cfr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_pin_n,         // core reset pin, asynchronous

  // SYMBOL INPUT
  input  logic                 sym_valid,
  input  logic                 sym_first,
  input  logic [31:0]          sym_data,
  output logic                 accept_ready,      // ready as the port shows it

  // CORE STATE
  input  logic                 run,
  input  logic                 settings_received,
  input  logic                 bist_busy,
  input  logic                 slot_freed,

  // LANE WRITE BUS
  output logic [LANES-1:0]     wr_valid,
  output logic [3:0]           wr_slot,
  output logic [4:0]           wr_word,
  output logic [31:0]          wr_data,

  // FRAME EVENTS AND STATE
  output logic                 frame_done,        // last word of a frame is on the write bus
  output logic                 first_missing,
  output logic                 first_early,
  output logic [4:0]           frames_held,       // complete frames not yet freed
  output logic                 buffer_empty       // no slot taken and no word in flight
);

  localparam int COUNT_BITS = $clog2(FRAME_WORDS);

  // INPUT REGISTER
  // The ready register is gated by the reset pin itself, so the port refuses
  // words from the moment rst_n is asserted, and the word register takes
  // exactly the words that the port accepts.
  logic        sym_ready;
  logic        word_valid;
  logic        word_first;
  logic [31:0] word_data;

  assign accept_ready = sym_ready && rst_pin_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= sym_valid && accept_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_first <= sym_first;
    word_data <= sym_data;
  end

  // FRAME COUNTING
  logic [COUNT_BITS-1:0] word_count;     // words of the open frame, zero when none is open
  logic [COUNT_BITS-1:0] word_index;
  logic [COUNT_BITS-1:0] count_next;
  logic [3:0]            open_slot;
  logic [3:0]            next_slot;
  logic [4:0]            taken;
  logic [4:0]            taken_next;
  logic                  start_frame;
  logic                  restart_frame;
  logic                  drop_word;
  logic                  store_word;
  logic                  frame_end;

  assign start_frame   = word_valid && word_first && word_count == '0;
  assign restart_frame = word_valid && word_first && word_count != '0;
  assign drop_word     = word_valid && !word_first && word_count == '0;
  assign store_word    = word_valid && !drop_word;
  assign word_index    = word_count;
  assign count_next    = store_word ? word_index + 1'b1 : word_count;
  assign frame_end     = store_word && word_index == COUNT_BITS'(FRAME_WORDS - 1);
  assign taken_next    = taken + 5'(start_frame) - 5'(slot_freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      open_slot <= '0;
      next_slot <= '0;
      taken <= '0;
    end else begin
      word_count <= count_next;
      taken <= taken_next;
      if (start_frame) begin
        open_slot <= next_slot;
        next_slot <= next_slot + 1'b1;
      end
    end
  end

  // READY
  // The ready register looks one word ahead: if the word in the current
  // cycle could end the open frame, the next word may need a new slot.
  logic need_slot;
  logic ready_next;

  assign need_slot  = count_next == '0 || (count_next == COUNT_BITS'(FRAME_WORDS - 1) && sym_ready);
  assign ready_next = settings_received && !bist_busy && (!need_slot || (run && taken_next != 5'(SLOTS)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_ready <= 1'b0;
    end else begin
      sym_ready <= ready_next;
    end
  end

  // WRITE BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      frame_done <= 1'b0;
      first_missing <= 1'b0;
      first_early <= 1'b0;
    end else begin
      wr_valid <= store_word ? LANES'(1) << word_index[2:0] : '0;
      frame_done <= frame_end;
      first_missing <= drop_word;
      first_early <= restart_frame;
    end
  end

  always_ff @(posedge clk) begin
    wr_slot <= start_frame ? next_slot : open_slot;
    wr_word <= word_index[COUNT_BITS-1:3];
    wr_data <= word_data;
  end

  // STATE
  assign frames_held  = taken - 5'(word_count != '0);
  assign buffer_empty = taken == '0 && !word_valid;

endmodule
