// Status snapshot crossing from the core to the APB registers.
module cfr_status_xfer #(
  parameter int WIDTH = 44
) (
  // CORE SIDE
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] status,

  // APB SIDE
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  output logic [WIDTH-1:0] snapshot,
  output logic             refreshed          // the snapshot takes a new value at this edge
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] hold;

  // CORE SNAPSHOT
  cfr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen && !acknowledge) begin
      hold <= status;
    end
  end

  // APB REFRESH
  cfr_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign refreshed = request && acknowledge_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (refreshed) begin
      request <= 1'b0;
    end
  end

  // The snapshot has no reset, because after an APB or core reset the APB
  // registers hold status reads until the first refresh after it.
  always_ff @(posedge apb_clk) begin
    if (refreshed) begin
      snapshot <= hold;
    end
  end

endmodule
