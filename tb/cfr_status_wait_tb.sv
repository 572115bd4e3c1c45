// Status reads after a core reset, with the core reset and the status acknowledge late on their way to apb_pclk.
module cfr_status_wait_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cfr_pkg::*;

  parameter bit PARITY = 1'b0;

  // SETTINGS
  real clk_ps;                   // core clock period
  real apb_ps;                   // APB clock period
  real reset_delay_ps;           // core_rst_n to the APB side's core-up synchronizer
  real acknowledge_delay_ps;     // status acknowledge to its synchronizer
  int  phases;                   // offsets of apb_pclk against clk, one trial each
  int  limit;                    // extra apb_pclk cycles allowed to a status read
  int  reset_cycles;             // core reset length in clk cycles

  localparam int SETTLE_PCLK = 12;
  localparam int SETTLE_CLK = 120;
  localparam int WAIT_LIMIT_PCLK = 64;
  localparam logic [4:0] FRAMES_BEFORE = 5'd7;
  localparam logic [4:0] FRAMES_AFTER = 5'd19;

  // CLOCKS
  // Both clocks stop between trials and start again with apb_pclk shifted by
  // the trial's offset, so that each trial sees the reset's release at its
  // own phase of apb_pclk.
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  bit   clocks_on;
  real  apb_offset_ps;

  always begin
    wait (clocks_on);
    while (clocks_on) begin
      #(clk_ps / 2000.0) clk = ~clk;
    end
    clk = 1'b0;
  end

  always begin
    wait (clocks_on);
    #(apb_offset_ps / 1000.0);
    while (clocks_on) begin
      #(apb_ps / 2000.0) apb_pclk = ~apb_pclk;
    end
    apb_pclk = 1'b0;
  end

  // DESIGN
  logic        core_rst_n;
  logic        core_rst_late;
  logic        acknowledge_late;
  logic        apb_rst_n;
  logic [43:0] status;
  logic [43:0] snapshot;
  logic        refreshed;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        access_ready;
  logic        pslverr;

  cfr_status_xfer #(.WIDTH(44)) u_status_xfer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .status    (status),
    .apb_clk   (apb_pclk),
    .apb_rst_n (apb_rst_n),
    .snapshot  (snapshot),
    .refreshed (refreshed)
  );

  cfr_apb_regs #(.PARITY(PARITY)) u_apb_regs (
    .apb_clk       (apb_pclk),
    .apb_rst_n     (apb_rst_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .access_ready  (access_ready),
    .pslverr       (pslverr),
    .core_rst_n    (core_rst_late),
    .status        (snapshot),
    .refreshed     (refreshed),
    .first_missing (1'b0),
    .first_early   (1'b0),
    .run           (),
    .candidates    (),
    .clip_level    (),
    .bist_request  (),
    .send          (),
    .start_tag     (),
    .bist_loaded   (1'b0),
    .bist_sending  (1'b0)
  );

  // CROSSING PATHS
  // Transport delays from the launching clk edge to the first synchronizer
  // stage, as the constraints bound them.
  always @(core_rst_n) core_rst_late <= #(reset_delay_ps / 1000.0) core_rst_n;
  always @(u_status_xfer.acknowledge) acknowledge_late <= #(acknowledge_delay_ps / 1000.0) u_status_xfer.acknowledge;

  initial force u_status_xfer.u_acknowledge_sync.d = acknowledge_late;

  // APB READS
  task automatic apb_read(input logic [11:0] address, output int access_cycles, output logic [31:0] data,
                          output logic error);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge apb_pclk);
    penable <= 1'b1;
    access_cycles = 0;
    do begin
      @(posedge apb_pclk);
      access_cycles++;
      if (access_cycles > WAIT_LIMIT_PCLK) $fatal(1, "read of 0x%03h not ended after %0d cycles", address, WAIT_LIMIT_PCLK);
    end while (!access_ready);
    data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // TRIAL
  int apb_edges;

  always @(posedge apb_pclk) apb_edges++;

  int worst_extra;
  int worst_phase;
  int failures;

  task automatic trial(input int phase);
    int          access_cycles;
    int          base_cycles;
    int          extra;
    int          valid_edges;
    int          up_edge;
    logic [31:0] data;
    logic        error;

    clocks_on = 1'b0;
    #20;
    apb_offset_ps = phase * apb_ps / phases;
    apb_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_rst_late = 1'b0;
    acknowledge_late = 1'b0;
    status = '0;
    status[6:2] = FRAMES_BEFORE;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    #1;
    clocks_on = 1'b1;

    // both resets, then a settled snapshot; the core's side counts clk edges
    // from the start alone, so that the release keeps its time as apb_pclk moves
    fork
      begin
        repeat (6) @(posedge apb_pclk);
        apb_rst_n <= 1'b1;
        repeat (SETTLE_PCLK) @(posedge apb_pclk);
        apb_read(ADDR_ID, base_cycles, data, error);
      end
      begin
        @(posedge clk);
        core_rst_n <= 1'b1;
        repeat (SETTLE_CLK) @(posedge clk);
        if (!u_apb_regs.status_valid) $fatal(1, "phase %0d: no valid snapshot before the core reset", phase);
        core_rst_n <= 1'b0;
        status[6:2] <= FRAMES_AFTER;
        repeat (reset_cycles) @(posedge clk);
        core_rst_n <= 1'b1;
      end
    join

    // a status read set up in the first cycle that the APB side sees the core up
    wait (!u_apb_regs.core_up);
    @(posedge u_apb_regs.core_up);
    up_edge = apb_edges;
    fork
      begin
        if (!u_apb_regs.status_valid) @(posedge u_apb_regs.status_valid);
        valid_edges = apb_edges - up_edge;
      end
      apb_read(ADDR_STATUS, access_cycles, data, error);
    join

    extra = access_cycles - base_cycles;
    $display("FIGURE phase %0d of %0d: status read %0d extra cycles, snapshot valid %0d edges after core-up",
             phase, phases, extra, valid_edges);
    if (error || data[8:4] != FRAMES_AFTER) begin
      $error("phase %0d: status read returned 0x%08h, error %b, not the snapshot taken after the reset", phase, data, error);
      failures++;
    end
    if (extra > limit) begin
      failures++;
    end
    if (extra > worst_extra) begin
      worst_extra = extra;
      worst_phase = phase;
    end
  endtask

  initial begin
    if (!$value$plusargs("clk_ps=%f", clk_ps)) clk_ps = 833.333;
    if (!$value$plusargs("apb_ps=%f", apb_ps)) apb_ps = 4000.0;
    if (!$value$plusargs("reset_delay_ps=%f", reset_delay_ps)) $fatal(1, "+reset_delay_ps not given");
    if (!$value$plusargs("acknowledge_delay_ps=%f", acknowledge_delay_ps)) $fatal(1, "+acknowledge_delay_ps not given");
    if (!$value$plusargs("limit=%d", limit)) $fatal(1, "+limit not given");
    if (!$value$plusargs("phases=%d", phases)) phases = 40;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 40;

    worst_extra = -1;
    failures = 0;
    for (int phase = 0; phase < phases; phase++) begin
      trial(phase);
    end
    clocks_on = 1'b0;

    $display("FIGURE clk %.3f ps, apb_pclk %.1f ps, core reset path %.1f ps, acknowledge path %.1f ps: worst %0d extra cycles at phase %0d, limit %0d",
             clk_ps, apb_ps, reset_delay_ps, acknowledge_delay_ps, worst_extra, worst_phase, limit);
    if (failures > 0) begin
      $error("STATUS WAIT FAIL: %0d of %0d trials over the limit or wrong", failures, phases);
    end else begin
      $display("STATUS WAIT PASS");
    end
    $finish;
  end

endmodule
