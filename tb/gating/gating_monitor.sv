// =============================================================================
// gating_monitor.sv
// Idle and reset windows of the clock gating check
// =============================================================================

`timescale 1ns / 1ps

module gating_monitor #(
  parameter int SETTLE_CYCLES     = 8,
  parameter int EMPTY_CYCLES      = 64,
  parameter int MIN_CLOSED_CYCLES = 10000,
  parameter int MIN_GATES         = 2
) (
  input wire       clk,
  input wire       rst_n,
  input wire       ring_clk,
  input wire       ring_rst_n,
  input wire [7:0] ring_in_data,
  input wire       ring_in_valid,
  input wire [7:0] ring_out_data,
  input wire       ring_out_valid,
  input wire       det_tvalid,
  input wire       scan_en
);

  import gating_pkg::*;

  localparam logic [7:0] REG_CTRL   = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h02;

  // ===========================================================================
  // Register accesses on the ring
  // ===========================================================================

  int              in_index;
  logic [7:0]      in_header;
  logic [7:0]      in_hop;
  logic [7:0]      in_address;
  bit              holding;
  bit              held_write;
  logic [7:0]      held_address;
  int              out_index;
  logic [7:0]      out_header;
  logic            out_idle;
  bit              enable_in_flight;
  bit              bank_enabled;
  longint unsigned enable_writes;
  longint unsigned idle_reads;

  initial begin
    in_index         = 0;
    out_index        = 0;
    holding          = 1'b0;
    enable_in_flight = 1'b0;
    bank_enabled     = 1'b1;
    enable_writes    = 0;
    idle_reads       = 0;
  end

  // Packets are framed as the node frames them. While the node holds its own
  // request, from the last byte to the end of the response, it drops arriving
  // bytes, so the parser drops them too. The enable counts from the first data
  // byte of the write, ahead of the core, even if the write is refused later.
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      in_index         = 0;
      out_index        = 0;
      holding          = 1'b0;
      enable_in_flight = 1'b0;
    end else begin
      if (ring_in_valid === 1'b1 && !holding) begin
        case (in_index)
          0: in_header  = ring_in_data;
          1: in_hop     = ring_in_data;
          2: in_address = ring_in_data;
          3:
            if (in_header[7:6] == 2'b01 && in_hop == 8'd0 && in_address == REG_CTRL
                && ring_in_data[0] !== 1'b0) begin
              enable_in_flight = 1'b1;
              bank_enabled     = 1'b1;
              enable_writes++;
            end
          default: ;
        endcase
        in_index++;
        if (in_index == 7) begin
          in_index = 0;
          if (in_header[7] == 1'b0 && in_hop == 8'd0) begin
            holding      = 1'b1;
            held_write   = in_header[6];
            held_address = in_address;
          end
        end
      end

      if (ring_out_valid === 1'b1) begin
        if (out_index == 0)
          out_header = ring_out_data;
        if (out_index == 3)
          out_idle = ring_out_data[0];
        out_index++;
        if (out_index == 7) begin
          out_index = 0;
          if (holding && out_header[7] == 1'b1) begin
            holding          = 1'b0;
            enable_in_flight = 1'b0;
            if (!held_write && held_address == REG_STATUS && out_header[5:4] == 2'b00
                && out_idle === 1'b1) begin
              bank_enabled = 1'b0;
              idle_reads++;
            end
          end
        end
      end
    end
  end

  // ===========================================================================
  // Closed and open windows
  // ===========================================================================

  int              reset_low_cycles;
  int              reset_high_cycles;
  int              empty_cycles;
  bit              closed_before;
  longint unsigned closed_windows;

  initial begin
    reset_low_cycles  = 0;
    reset_high_cycles = 0;
    empty_cycles      = 0;
    closed_before     = 1'b0;
    closed_windows    = 0;
  end

  // A core reset clears CTRL.enable unless an enable write is still on its way.
  // Neighbor reads may follow STATUS.idle = 1, so det_tvalid must also have been
  // low for EMPTY_CYCLES.
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      reset_low_cycles  = 0;
      reset_high_cycles = reset_high_cycles + 1;
    end else begin
      reset_low_cycles  = reset_low_cycles + 1;
      reset_high_cycles = 0;
      if (!enable_in_flight)
        bank_enabled = 1'b0;
    end
    empty_cycles = det_tvalid === 1'b0 ? empty_cycles + 1 : 0;

    must_close = scan_en === 1'b0 && !bank_enabled && reset_high_cycles >= SETTLE_CYCLES
                 && empty_cycles >= EMPTY_CYCLES;
    must_open  = reset_low_cycles >= SETTLE_CYCLES;
    if (must_close && !closed_before)
      closed_windows++;
    closed_before = must_close;
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  // Sign-off takes the last line of a passing run, so a pass is printed only
  // when +gating_report is given.
  final begin
    int              gates;
    int              failed;
    bit              report;
    longint unsigned fewest_closed;
    longint unsigned fewest_open;
    gates         = 0;
    failed        = 0;
    fewest_closed = '1;
    fewest_open   = '1;
    report        = $test$plusargs("gating_report");
    foreach (closed_cycles[gate]) begin
      bit passed;
      gates++;
      passed = closed_edges[gate] == 0 && open_misses[gate] == 0
               && closed_cycles[gate] >= MIN_CLOSED_CYCLES && open_cycles[gate] > 0;
      if (!passed)
        failed++;
      if (closed_cycles[gate] < fewest_closed)
        fewest_closed = closed_cycles[gate];
      if (open_cycles[gate] < fewest_open)
        fewest_open = open_cycles[gate];
      if (report || !passed)
        $display("GATING %s %s: %0d closed cycles with %0d edges, %0d reset cycles with %0d missed",
                 passed ? "pass" : "FAIL", gate, closed_cycles[gate], closed_edges[gate],
                 open_cycles[gate], open_misses[gate]);
    end
    if (gates < MIN_GATES)
      $display("GATING FAIL %0d clock gates found, at least %0d expected", gates, MIN_GATES);
    if (failed != 0 || gates < MIN_GATES)
      $error("clock gating check failed");
    else if (report)
      $display("GATING PASS: %0d gates, each %0d or more closed and %0d or more reset cycles, %0d closed windows, %0d enable writes, %0d idle reads",
               gates, fewest_closed, fewest_open, closed_windows, enable_writes, idle_reads);
  end

endmodule
