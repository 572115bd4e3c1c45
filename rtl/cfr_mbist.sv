// March C- engine that tests both frame buffer macros at once.
module cfr_mbist #(
  parameter bit  PARITY = 1'b0,              // 34-bit words
  localparam int WORD_BITS = PARITY ? 34 : 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0][WORD_BITS-1:0] read_data,  // landing registers, two cycles after the read
  output logic             busy,
  output logic             sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_address,
  output logic             sram_value,
  output logic             done,
  output logic [1:0]       fail
);

  // SEQUENCE
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;                        // write half of a read-write pair
  logic       paired;
  logic       descending;
  logic       read_now;
  logic       element_end;
  logic       last_step;

  assign paired = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_now = running && (element != 3'd0) && !second;
  assign element_end = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_step = (element == 3'd5) && element_end;

  assign sram_enable = running;
  assign sram_write = !read_now;
  assign sram_address = address;
  assign sram_value = (element == 3'd1) || (element == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (paired && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_step) begin
          running <= 1'b0;
        end else if (element_end) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // COMPARE
  logic [1:0] check;
  logic [1:0] expect_one;
  logic [1:0] finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= '0;
      finish <= '0;
    end else begin
      check <= {check[0], read_now};
      finish <= {finish[0], running && last_step};
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= {expect_one[0], (element == 3'd2) || (element == 3'd4)};
  end

  assign busy = running || (finish != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else if (start && !busy) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (check[1]) begin
        for (int b = 0; b < 2; b++) begin
          if (read_data[b] != {WORD_BITS{expect_one[1]}}) begin
            fail[b] <= 1'b1;
          end
        end
      end
      if (finish[1]) begin
        done <= 1'b1;
      end
    end
  end

endmodule
