// Frame buffer of one lane: two macros, the write queue, arbiters and pass prefetch.
module cfr_lane_buffer #(
  parameter bit  PARITY = 1'b0,              // 34-bit words with a parity bit a half
  localparam int WORD_BITS = PARITY ? 34 : 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             wr_valid,
  input  logic [3:0]       wr_slot,
  input  logic [4:0]       wr_word,
  input  logic [31:0]      wr_data,

  input  logic             search_start,
  input  logic [3:0]       search_slot,
  output logic [3:0]       search_frame_slot,
  output logic [31:0]      search_word,
  output logic             search_ready,
  input  logic             search_pop,

  input  logic             tx_start,
  input  logic [3:0]       tx_slot,
  output logic [31:0]      tx_word,
  output logic             tx_ready,
  input  logic             tx_pop,

  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_value,
  output logic [1:0][WORD_BITS-1:0] bist_read_data,

  output logic [1:0]       parity_fail       // a pass read failed its check in the landing register
);

  // PREFETCH QUEUES
  logic             search_request;
  logic             search_sram;
  logic [7:0]       search_address;
  logic             search_grant;
  logic             tx_request;
  logic             tx_sram;
  logic [7:0]       tx_address;
  logic             tx_grant;
  logic [1:0][WORD_BITS-1:0] land_data;

  cfr_prefetch_queue #(
    .PARITY (PARITY)
  ) u_search_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (search_start),
    .start_slot      (search_slot),
    .request         (search_request),
    .request_sram    (search_sram),
    .request_address (search_address),
    .grant           (search_grant),
    .land_data       (land_data),
    .frame_slot      (search_frame_slot),
    .head            (search_word),
    .head_valid      (search_ready),
    .pop             (search_pop)
  );

  cfr_prefetch_queue #(
    .PARITY (PARITY)
  ) u_tx_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (tx_start),
    .start_slot      (tx_slot),
    .request         (tx_request),
    .request_sram    (tx_sram),
    .request_address (tx_address),
    .grant           (tx_grant),
    .land_data       (land_data),
    .frame_slot      (),
    .head            (tx_word),
    .head_valid      (tx_ready),
    .pop             (tx_pop)
  );

  // WRITE QUEUE
  logic [1:0]       write_valid;
  logic [1:0][3:0]  write_slot;
  logic [1:0][4:0]  write_word;
  logic [1:0][WORD_BITS-1:0] write_data;
  logic             write_oldest;            // entry that entered first when both are held
  logic [1:0]       write_served;
  logic [1:0]       write_free;
  logic             push_entry;
  logic [1:0][2:0]  write_age;               // cycles the entry has lost arbitration
  logic [1:0]       write_aged;

  assign write_free = ~write_valid | write_served;
  assign push_entry = !write_free[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_oldest <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (write_served[e]) begin
          write_valid[e] <= 1'b0;
        end
      end
      if (wr_valid) begin
        write_valid[push_entry] <= 1'b1;
        if (write_valid[!push_entry] && !write_served[!push_entry]) begin
          write_oldest <= !push_entry;
        end else begin
          write_oldest <= push_entry;
        end
      end
    end
  end

  // A write that has lost 7 times goes ahead of both reads, because a fill
  // burst holds its macro for 10 cycles at SPAN 20. Seven clears the 6 fill
  // reads of the search pass, which have no slack before its window loads.
  localparam logic [2:0] WRITE_AGE_LIMIT = 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_age <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (wr_valid && push_entry == 1'(e)) begin
          write_age[e] <= '0;
        end else if (write_valid[e] && !write_served[e] && !write_aged[e]) begin
          write_age[e] <= write_age[e] + 3'd1;
        end
      end
    end
  end

  assign write_aged[0] = (write_age[0] == WRITE_AGE_LIMIT);
  assign write_aged[1] = (write_age[1] == WRITE_AGE_LIMIT);

  // Parity is added to the frame word here, ahead of the BIST multiplexer,
  // so that BIST writes its own backgrounds over all 34 bits.
  logic [WORD_BITS-1:0] entry_word;

  if (PARITY) begin : g_write_parity
    assign entry_word = {~^wr_data[31:16], ~^wr_data[15:0], wr_data};
  end else begin : g_write_plain
    assign entry_word = wr_data;
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_slot[push_entry] <= wr_slot;
      write_word[push_entry] <= wr_word;
      write_data[push_entry] <= entry_word;
    end
  end

  // ARBITERS
  // An aged write first, then search read, transmit read and the oldest write
  // for that macro. Of two entries for one macro, the older ages first.
  logic [1:0]       search_here;
  logic [1:0]       tx_here;
  logic [1:0]       write_here;
  logic [1:0]       write_pick;
  logic [1:0]       write_urgent;
  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_address;
  logic [1:0][WORD_BITS-1:0] sram_write_data;
  logic [1:0][WORD_BITS-1:0] sram_read_data;

  always_comb begin
    write_served = '0;
    for (int b = 0; b < 2; b++) begin
      logic held0;
      logic held1;
      held0 = write_valid[0] && (write_slot[0][0] == 1'(b));
      held1 = write_valid[1] && (write_slot[1][0] == 1'(b));
      write_urgent[b] = (held0 && write_aged[0]) || (held1 && write_aged[1]);
      search_here[b] = search_request && (search_sram == 1'(b)) && !write_urgent[b];
      tx_here[b] = tx_request && (tx_sram == 1'(b)) && !search_here[b] && !write_urgent[b];
      write_pick[b] = (held0 && held1) ? write_oldest : held1;
      write_here[b] = (held0 || held1) && !search_here[b] && !tx_here[b] && !bist_enable;
      if (write_here[b]) begin
        write_served[write_pick[b]] = 1'b1;
      end
    end
  end

  assign search_grant = |search_here;
  assign tx_grant = |tx_here;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (bist_enable) begin
        sram_enable[b] = 1'b1;
        sram_write[b] = bist_write;
        sram_address[b] = bist_address;
        sram_write_data[b] = {WORD_BITS{bist_value}};
      end else begin
        sram_enable[b] = search_here[b] || tx_here[b] || write_here[b];
        sram_write[b] = write_here[b];
        if (search_here[b]) begin
          sram_address[b] = search_address;
        end else if (tx_here[b]) begin
          sram_address[b] = tx_address;
        end else begin
          sram_address[b] = {write_slot[write_pick[b]][3:1], write_word[write_pick[b]]};
        end
        sram_write_data[b] = write_data[write_pick[b]];
      end
    end
  end

  // MACROS
  for (genvar b = 0; b < 2; b++) begin : g_sram
    cfr_sram #(
      .PARITY (PARITY)
    ) u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (sram_write_data[b]),
      .read_data  (sram_read_data[b])
    );
  end

  // The macro output takes most of the cycle, so it goes straight into a register.
  always_ff @(posedge clk) begin
    land_data <= sram_read_data;
  end

  assign bist_read_data = land_data;

  // PARITY CHECK
  // Whether a landing word is checked is decided at its grant and carried by
  // flip-flops, so BIST reads, reads without a pass request and reads granted
  // in test mode are never checked, and scan still captures the check.
  if (PARITY) begin : g_parity
    logic [1:0] pass_read;                   // pass read granted a cycle ago
    logic [1:0] pass_landing;                // its word is in the landing register

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_read <= '0;
        pass_landing <= '0;
      end else begin
        pass_read <= (search_here | tx_here) & {2{!bist_enable && !test_mode}};
        pass_landing <= pass_read;
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_check
      logic low_odd;
      logic high_odd;

      assign low_odd = ^{land_data[b][32], land_data[b][15:0]};
      assign high_odd = ^{land_data[b][33], land_data[b][31:16]};
      assign parity_fail[b] = pass_landing[b] && !(low_odd && high_odd);
    end
  end else begin : g_no_parity
    assign parity_fail = '0;
  end

  // CHECKS
  // Assertion-only state: a written flag for every word of every slot and
  // the wait of each queued write.
  logic [15:0][31:0] written;
  logic [1:0][3:0]   write_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      write_wait <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_here[b]) begin
          written[write_slot[write_pick[b]]][write_word[write_pick[b]]] <= 1'b1;
        end
        if (tx_here[b]) begin
          written[{tx_address[7:5], 1'(b)}][tx_address[4:0]] <= 1'b0;
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (!write_valid[e] || write_served[e]) begin
          write_wait[e] <= '0;
        end else begin
          write_wait[e] <= write_wait[e] + 4'd1;
        end
      end
    end
  end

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int b = 0; b < 2; b++) begin
        assert ($onehot0({search_here[b], tx_here[b], write_here[b], bist_enable}))
          else $error("SRAM %0d got two requests in one cycle", b);
        if (search_here[b]) begin
          assert (written[{search_address[7:5], 1'(b)}][search_address[4:0]])
            else $error("search read of slot %0d word %0d before it was written", {search_address[7:5], 1'(b)}, search_address[4:0]);
        end
        if (tx_here[b]) begin
          assert (written[{tx_address[7:5], 1'(b)}][tx_address[4:0]])
            else $error("transmit read of slot %0d word %0d before it was written", {tx_address[7:5], 1'(b)}, tx_address[4:0]);
        end
      end
      if (wr_valid) begin
        assert (write_free != 2'b00) else $error("write queue overflow");
      end
      for (int e = 0; e < 2; e++) begin
        if (write_valid[e] && !write_served[e]) begin
          assert (write_wait[e] < 4'd8) else $error("write waited more than 8 cycles");
        end
      end
    end
  end

endmodule
