// =============================================================================
// xreset_tb.sv
// Four-state reset testbench of the bank
// =============================================================================

`timescale 1ns / 1ps

module xreset_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real RING_PERIOD_NS    = 10.0;
  localparam real RING_PHASE_NS     = 3.37;
  localparam int  RING_SEES_RESET   = 3;
  localparam int  CORE_SYNC_CYCLES  = 2;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  RING_START_CYCLES = 4;
  localparam int  IDLE_CYCLES       = 400;
  localparam int  RING_TIMEOUT      = 64;
  localparam real TIME_LIMIT_NS     = 100000.0;
  localparam int  PRINT_LIMIT       = 20;

  localparam logic [7:0] REG_CTRL       = 8'h00;
  localparam logic [7:0] REG_INTEG      = 8'h01;
  localparam logic [7:0] REG_STATUS     = 8'h02;
  localparam logic [7:0] REG_ERRORS     = 8'h03;
  localparam logic [7:0] REG_CODE_INDEX = 8'h04;
  localparam logic [7:0] REG_CODE_DATA  = 8'h05;
  localparam logic [7:0] REG_THRESHOLD  = 8'h06;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         clk        = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rst_n      = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [95:0]  smp_tdata  = '0;
  logic         smp_tvalid = 1'b0;
  logic         smp_tlast  = 1'b0;
  logic         smp_tid    = 1'b0;
  wire          smp_tready;
  logic [256:0] ft_in      = '0;
  wire  [256:0] ft_out;
  wire  [127:0] det_tdata;
  wire          det_tvalid;
  logic         det_tready    = 1'b1;
  logic [7:0]   ring_in_data  = 8'd0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic [19:0]  scan_in   = '0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  wire  [19:0]  scan_out;

  fluke_corr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_tdata      (smp_tdata),
    .smp_tvalid     (smp_tvalid),
    .smp_tlast      (smp_tlast),
    .smp_tid        (smp_tid),
    .smp_tready     (smp_tready),
    .ft_in          (ft_in),
    .ft_out         (ft_out),
    .det_tdata      (det_tdata),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  // +period_ns=P sets the clk period (1.0 ns by default). The core reset lasts the
  // specification's minimum at that period: three ring cycles for the ring node to see it, in
  // whole clk cycles, and two for the core's synchronizer, so 32 clk cycles at 1.0 ns and 36 at
  // 0.909 ns (FLUKE-CORR Specification, Sections 8.2 and 14.3).
  real clk_period;
  int  core_reset_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    core_reset_cycles = $rtoi($ceil(RING_SEES_RESET * RING_PERIOD_NS / clk_period))
                        + CORE_SYNC_CYCLES;
    $display("RESET  clk %0.3f ns, core reset %0d clk cycles, ring reset %0d ring_clk cycles",
             clk_period, core_reset_cycles, RING_RESET_CYCLES);
    fork
      forever #(clk_period / 2) clk = !clk;
      // Both resets start at time 0 and last exactly their minimum lengths.
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string design_name = "design";
  int    errors;
  int    checks;
  int    core_samples;
  int    ring_samples;

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("FAIL   %10.2f ns  %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  // The control outputs are smp_tready, det_tvalid and ring_out_valid. ft_out,
  // scan_out in functional mode and each data bus while its valid is low
  // carry data and may stay unknown.

  // smp_tready and det_tvalid are forced low by the raw reset pin, so they
  // are checked from time 0. Outputs are sampled at the falling edge, away
  // from the register updates at the rising edge.
  always @(negedge clk) begin
    core_samples++;
    check(!$isunknown(smp_tready), "smp_tready unknown");
    check(!$isunknown(det_tvalid), "det_tvalid unknown");
    if (det_tvalid === 1'b1)
      check(!$isunknown(det_tdata), "det_tdata unknown while det_tvalid is high");
  end

  // The ring output has a synchronous reset behind a two-flop synchronizer,
  // so it is known from the end of the minimum ring reset.
  always @(negedge ring_clk)
    if (ring_rst_n === 1'b1) begin
      ring_samples++;
      check(!$isunknown(ring_out_valid), "ring_out_valid unknown");
      if (ring_out_valid === 1'b1)
        check(!$isunknown(ring_out_data), "ring_out_data unknown while ring_out_valid is high");
    end

  // ===========================================================================
  // Register ring master
  // ===========================================================================

  task automatic ring_access(input bit write, input logic [7:0] address,
                             input logic [31:0] write_data, output logic [1:0] status,
                             output logic [31:0] read_data);
    logic [7:0] request  [7];
    logic [7:0] response [7];
    int         count;
    int         waited;

    request = '{{1'b0, write, 6'd0}, 8'd0, address, write_data[7:0], write_data[15:8],
                write_data[23:16], write_data[31:24]};
    foreach (request[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = request[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;

    count  = 0;
    waited = 0;
    while (count < 7 && waited < RING_TIMEOUT) begin
      if (ring_out_valid === 1'b1) begin
        response[count] = ring_out_data;
        count++;
      end
      waited++;
      @(negedge ring_clk);
    end

    status    = 2'bxx;
    read_data = 'x;
    if (count < 7) begin
      fail($sformatf("no response to the access of %h within %0d ring cycles", address,
                     RING_TIMEOUT));
      return;
    end
    check(response[0][7:6] === {1'b1, write} && response[0][3:0] === 4'd0,
          $sformatf("response header %h to the access of %h", response[0], address));
    check(response[1] === 8'd0 && response[2] === address,
          $sformatf("response hop %h and address %h to the access of %h", response[1],
                    response[2], address));
    status    = response[0][5:4];
    read_data = {response[6], response[5], response[4], response[3]};
  endtask

  task automatic read_register(input logic [7:0] address, input string name,
                               output logic [1:0] status, output logic [31:0] data);
    ring_access(1'b0, address, 32'd0, status, data);
    $display("READ   %10.2f ns  %s status %b  data %h", $realtime, name, status, data);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected,
                             input string name);
    logic [1:0]  status;
    logic [31:0] data;
    read_register(address, name, status, data);
    check(status === 2'b00, $sformatf("%s read status %b", name, status));
    check(data === expected, $sformatf("%s read %h, reset value %h", name, data, expected));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input string name);
    logic [1:0]  status;
    logic [31:0] echo;
    ring_access(1'b1, address, data, status, echo);
    check(status === 2'b00, $sformatf("%s write status %b", name, status));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [1:0]  access_status;
  logic [31:0] access_data;

  initial begin
    void'($value$plusargs("design=%s", design_name));

    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (RING_START_CYCLES) @(posedge ring_clk);
    repeat (IDLE_CYCLES) @(negedge clk);

    // Reset values through the ring
    expect_read(REG_CTRL,       32'h0, "CTRL");
    expect_read(REG_INTEG,      32'h0, "INTEG");
    expect_read(REG_STATUS,     32'h1, "STATUS");
    expect_read(REG_ERRORS,     32'h0, "ERRORS");
    expect_read(REG_CODE_INDEX, 32'h0, "CODE_INDEX");
    expect_read(REG_CODE_DATA,  32'h0, "CODE_DATA");

    // THRESHOLD of release 1.1 reads 0 with status 00. Release 1.0 answers
    // the address with status 01 and zero data, so the data and a known
    // status are checked in both.
    read_register(REG_THRESHOLD, "THRESHOLD", access_status, access_data);
    check(access_data === 32'h0 && (access_status === 2'b00 || access_status === 2'b01),
          $sformatf("THRESHOLD read %h with status %b", access_data, access_status));

    // Enable without samples
    // The sequencer leaves idle but finds no stored period, so STATUS reads
    // known with idle low, and idle returns once enable falls.
    write_register(REG_CTRL, 32'h1, "CTRL");
    read_register(REG_STATUS, "STATUS", access_status, access_data);
    check(access_status === 2'b00 && !$isunknown(access_data) && access_data[0] === 1'b0,
          $sformatf("STATUS read %h with status %b while enabled", access_data, access_status));
    write_register(REG_CTRL, 32'h0, "CTRL");
    expect_read(REG_STATUS, 32'h1, "STATUS");
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("SUMMARY %s: %0d checks over %0d clk and %0d ring_clk samples, %0d errors",
             design_name, checks, core_samples, ring_samples, errors);
    if (errors == 0) begin
      $display("PASS xreset %s", design_name);
      $finish;
    end
    $fatal(1, "FAIL xreset %s: %0d errors", design_name, errors);
  end

  initial begin
    #(TIME_LIMIT_NS);
    $fatal(1, "FAIL xreset %s: time limit of %0d ns reached", design_name, int'(TIME_LIMIT_NS));
  end

endmodule
