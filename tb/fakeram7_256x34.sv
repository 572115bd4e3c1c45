// Stimulus and records of the fakeram7_256x34 models. The testbench reaches
// the macros inside the design only through this package.
package fakeram7_256x34_faults;

  localparam int LANES = 8;
  localparam int MACROS = 2;
  localparam int WORDS = 256;

  typedef struct {
    real at;                                       // the macro's clock edge, in ns
    int lane;
    int macro;
    int address;
    logic [1:0] failed;                            // halves whose parity fails, high half in bit 1
  } read_record_t;

  typedef struct {
    real at;
    int lane;
    int sram;
    int address;
    int failures;                                  // reads of the word that must fail parity
  } flip_record_t;

  // flips waiting for the macro's next edge
  bit [33:0] flip_mask [LANES][MACROS][WORDS];
  bit flip_waiting [LANES][MACROS];

  // what the macros did
  bit watching = 1'b0;                             // record reads of words that fail parity
  read_record_t failed_reads [$];
  read_record_t flipped_reads [$];                 // every read of a flipped word until it is written again
  bit flipped [LANES][MACROS][WORDS];
  realtime written_at [LANES][MACROS][WORDS];
  int reads_since_write [LANES][MACROS][WORDS];
  int unknown_paths = 0;

  // Flip one stored bit. The macro applies it ahead of its next access, as
  // its clock only runs in cycles with an access.
  function automatic void flip(int lane, int macro, int address, int bit_index);
    flip_mask[lane][macro][address][bit_index] ^= 1'b1;
    flip_waiting[lane][macro] = 1'b1;
    flipped[lane][macro][address] = 1'b1;
  endfunction

  function automatic logic [1:0] parity_failures(logic [33:0] word);
    return {^{word[33], word[31:16]} === 1'b0, ^{word[32], word[15:0]} === 1'b0};
  endfunction

  function automatic void clear_records();
    failed_reads.delete();
    flipped_reads.delete();
  endfunction

endpackage

module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [33:0] wd_in,
  input clk,
  input ce_in
);

  import fakeram7_256x34_faults::*;

  reg [33:0] mem [0:255];
  reg [33:0] stuck_low;
  reg [33:0] stuck_high;
  int stuck_address;                               // -1 for every address
  int parity_address;                              // -1 for none
  int lane;
  int macro;
  wire at_fault = stuck_address < 0 || int'(addr_in) == stuck_address;

  // Lane and macro index from the instance path, -1 where it has none.
  function automatic int index_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < path.len() && j < i + key.len() + 8; j++)
          if (path.substr(j, j) >= "0" && path.substr(j, j) <= "9")
            return path.substr(j, j).atoi();
      end
    end
    return -1;
  endfunction

  // FAULTS
  // +sram_stuck_bit plants the faults of the 256x32 model in the data bits:
  // lane 0 holds bit 0 at 0 in every word of both macros, and lane l from 1
  // to 7 sticks bit 4l+3 of address 40+29l in its macro l mod 2, at 1 on odd
  // lanes and at 0 on even ones. +sram_stuck_parity holds bit 33 of address
  // 200 at 1 in macro 1 of lane 2, beyond the first two slots, so that only
  // BIST meets it. A path without a lane or macro index gets the faults of
  // lane 0 and macro 0.
  initial begin
    string path;
    path = $sformatf("%m");
    lane = index_after(path, "u_lane");
    macro = index_after(path, "g_sram");
    if (lane < 0 || lane >= LANES || macro < 0 || macro >= MACROS) begin
      unknown_paths++;
      lane = 0;
      macro = 0;
    end
    stuck_low = '0;
    stuck_high = '0;
    stuck_address = -1;
    parity_address = -1;
    if ($test$plusargs("sram_stuck_bit")) begin
      if (lane == 0)
        stuck_low = 34'h1;
      else if (macro == lane % 2) begin
        stuck_address = 40 + 29 * lane;
        if (lane % 2 == 1)
          stuck_high = 34'h1 << (4 * lane + 3);
        else
          stuck_low = 34'h1 << (4 * lane + 3);
      end
    end
    if ($test$plusargs("sram_stuck_parity") && lane == 2 && macro == 1)
      parity_address = 200;
  end

  function automatic logic [33:0] stored(logic [33:0] data, bit fault);
    logic [33:0] word;
    word = fault ? data & ~stuck_low | stuck_high : data;
    if (int'(addr_in) == parity_address)
      word[33] = 1'b1;
    return word;
  endfunction

  // Field by field, since an assignment pattern can lose the fraction of a
  // real member in some simulators.
  function automatic read_record_t read_record();
    read_record_t record;
    record.at = $realtime;
    record.lane = lane;
    record.macro = macro;
    record.address = int'(addr_in);
    record.failed = parity_failures(mem[addr_in]);
    return record;
  endfunction

  // An unknown address or write enable spoils the read, and every word a
  // write could have reached. The array is only used here, so it is written
  // with blocking assignments, flips first.
  always @(posedge clk) begin
    if (flip_waiting[lane][macro]) begin
      for (int a = 0; a < WORDS; a++)
        mem[a] = mem[a] ^ flip_mask[lane][macro][a];
      for (int a = 0; a < WORDS; a++)
        flip_mask[lane][macro][a] = '0;
      flip_waiting[lane][macro] = 1'b0;
    end
    if (ce_in) begin
      if (^addr_in === 1'bx || we_in === 1'bx) begin
        rd_out <= 34'bx;
        if (we_in !== 1'b0)
          for (int a = 0; a < WORDS; a++)
            mem[a] = 34'bx;
      end else begin
        rd_out <= mem[addr_in];
        if (we_in) begin
          mem[addr_in] = stored(wd_in, at_fault);
          written_at[lane][macro][addr_in] = $realtime;
          reads_since_write[lane][macro][addr_in] = 0;
          flipped[lane][macro][addr_in] = 1'b0;
        end else begin
          reads_since_write[lane][macro][addr_in]++;
          if (watching && parity_failures(mem[addr_in]) != 2'b00)
            failed_reads.push_back(read_record());
          if (flipped[lane][macro][addr_in])
            flipped_reads.push_back(read_record());
        end
      end
    end else begin
      rd_out <= 34'bx;
    end
  end

endmodule
