// Event crossing from the core clock to the APB clock.
module cfr_event_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic event_in,       // core pulse
  input  logic apb_clk,
  input  logic apb_rst_n,
  output logic event_out       // APB pulse
);

  logic pending;
  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic launch;

  // CORE SIDE
  // Events that arrive during a handshake are kept in pending and sent as one.
  assign launch = !request && !acknowledge_seen && (pending || event_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
      end

      if (launch) begin
        pending <= 1'b0;
      end else if (event_in) begin
        pending <= 1'b1;
      end
    end
  end

  cfr_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // APB SIDE
  cfr_sync u_request_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign event_out = request_seen && !acknowledge;

endmodule
