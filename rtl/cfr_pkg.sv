// Shared sizes, register map and fixed latencies of the peak reducer slice.
package cfr_pkg;

  // FRAME
  localparam int LANES = 8;
  localparam int SPAN = 20;                  // interpolator taps a phase, 12 to 20, even
  localparam int FRAME_WORDS = 256;          // input words a frame
  localparam int LANE_WORDS = 32;            // words a frame in one lane
  localparam int LANE_SYMBOLS = 128;
  localparam int FRAME_SAMPLES = 1280;
  localparam int FRAME_CYCLES = 320;
  localparam int SLOTS = 16;

  // WIDTHS
  localparam int SEARCH_BITS = 8;
  localparam int TX_BITS = 12;
  localparam int SEARCH_MAX = 127;
  localparam int TX_MAX = 2047;
  localparam int COMPOSITE_BITS = 15;        // sum of eight transmit lanes
  localparam int OUT_BITS = 10;
  localparam int OUT_MAX = 511;

  // CLIP
  localparam int CLIP_BITS = 15;
  localparam int CLIP_FLOOR = 1024;
  localparam int CLIP_DEFAULT = 7168;

  // LANE LATENCY
  localparam int SEARCH_LATENCY = 18;        // frm_start at the lane's port to the first srch_valid there

  // SEARCH LOOP
  // Cycles from srch_last at a lane's port to tx_first at the same port.
  localparam int LOOP_CYCLES = 11;
  localparam int LOOP_LIMIT = 12;

  // APB REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_CANDIDATE0 = 12'h010;
  localparam logic [11:0] ADDR_CANDIDATE1 = 12'h014;
  localparam logic [11:0] ADDR_CANDIDATE2 = 12'h018;
  localparam logic [11:0] ADDR_CANDIDATE3 = 12'h01C;
  localparam logic [11:0] ADDR_CLIP_LEVEL = 12'h020;
  localparam logic [11:0] ADDR_CLIP_ACTIVE = 12'h024;
  localparam logic [11:0] ADDR_PARITY = 12'h028;       // release 3.0
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h030;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4346_5232;
  localparam logic [31:0] PARITY_ID_VALUE = 32'h4346_5250;
  localparam logic [15:0] CANDIDATE0_DEFAULT = 16'h0000;
  localparam logic [15:0] CANDIDATE1_DEFAULT = 16'h4444;
  localparam logic [15:0] CANDIDATE2_DEFAULT = 16'h8888;
  localparam logic [15:0] CANDIDATE3_DEFAULT = 16'hE4E4;

endpackage
