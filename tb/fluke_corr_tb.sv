// =============================================================================
// fluke_corr_tb.sv    Self-checking top-level testbench of the bank
// =============================================================================

`timescale 1ns / 1ps

module fluke_corr_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  MAX_BEATS         = 65536;
  localparam int  MAX_DETECTIONS    = 4096;
  localparam real RING_PERIOD_NS    = 10.0;
  localparam real RING_DRIFT_NS     = 10.03;
  localparam real RING_PHASE_NS     = 3.37;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  HOLD_CYCLES       = 7000;
  localparam int  RING_TIMEOUT      = 400;
  localparam int  STEADY_FROM       = 3;
  localparam int  PERIOD_TOLERANCE  = 8;
  localparam int  CYCLES_PER_PERIOD = 9000;
  localparam int  REFERENCE_PERIODS = 6;

  // Ring cycles from the edge at which the node takes a byte to the edge at which the next
  // node takes the byte that it causes (Interface Specification, Sections 5.2 to 5.4).
  localparam int  FORWARD_CYCLES      = 2;
  localparam int  HEADER_AFTER_HOP    = 1;
  localparam int  RESPONSE_CYCLES     = 6;
  localparam int  LATE_CODE_CYCLES    = 7;
  localparam int  IN_RESET_CYCLES     = 2;

  localparam logic [7:0] REG_CTRL       = 8'h00;
  localparam logic [7:0] REG_INTEG      = 8'h01;
  localparam logic [7:0] REG_STATUS     = 8'h02;
  localparam logic [7:0] REG_ERRORS     = 8'h03;
  localparam logic [7:0] REG_CODE_INDEX = 8'h04;
  localparam logic [7:0] REG_CODE_DATA  = 8'h05;

  localparam logic [1:0] STATUS_OK       = 2'b00;
  localparam logic [1:0] STATUS_NO_REG   = 2'b01;
  localparam logic [1:0] STATUS_FAILED   = 2'b10;
  localparam logic [1:0] STATUS_OVERRUN  = 2'b11;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         clk      = 1'b0;
  logic         rst_n;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic [95:0]  smp_tdata;
  logic         smp_tvalid;
  logic         smp_tlast;
  logic         smp_tid;
  wire          smp_tready;
  logic [256:0] ft_in;
  wire  [256:0] ft_out;
  wire  [127:0] det_tdata;
  wire          det_tvalid;
  logic         det_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic [19:0]  scan_in;
  logic         scan_en;
  logic         test_mode;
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
  // Bench state
  // ===========================================================================

  string           test_name;
  real             clk_period;
  real             ring_period;
  longint unsigned cycle;
  longint unsigned ring_cycle;
  longint unsigned watchdog_limit;
  int              errors;
  int              print_limit;
  int              checks;
  string           group_name;
  int              group_errors;
  int              group_checks;
  bit              core_checks_on;
  bit              ring_checks_on;

  // case files
  string        case_name;
  logic [31:0]  case_config   [0:7];
  logic [31:0]  case_code     [0:255];
  logic [99:0]  case_beats    [0:MAX_BEATS-1];
  logic [127:0] case_expected [0:MAX_DETECTIONS-1];
  int           case_integ_m1;
  int           case_beat_count;
  int           case_det_count;
  int           case_repeats;
  int           case_flags;
  int           case_periods;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= print_limit)
      $display("ERROR  %12.3f ns  cycle %0d  %s: %s", $realtime, cycle, test_name, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic group_begin(input string name);
    group_name   = name;
    group_errors = errors;
    group_checks = checks;
  endtask

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  task automatic group_end(input string note = "");
    string verdict;
    verdict = errors == group_errors ? "pass" : "FAIL";
    $display("GROUP  %s %s %6d checks  %s", padded(group_name, 30), verdict,
             checks - group_checks, note);
  endtask

  task automatic finish_bench();
    $display("SUMMARY %s: %0d checks, %0d errors, %0d cycles, %0.1f ns", test_name, checks, errors,
             cycle, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string detection_text(input logic [127:0] d);
    return $sformatf("pixel %0d doppler %0d lag %0d power %0d left %0d right %0d seq %0d",
                     d[107], d[106:104], d[103:96], d[31:0], d[63:32], d[95:64], d[127:112]);
  endfunction

  // ===========================================================================
  // Clocks and counters
  // ===========================================================================

  always @(negedge clk)
    cycle = cycle + 1;

  always @(negedge ring_clk)
    ring_cycle = ring_cycle + 1;

  always @(posedge clk)
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", watchdog_limit));
      finish_bench();
    end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint unsigned target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // ===========================================================================
  // Feedthrough
  // ===========================================================================

  logic [256:0]    ft_sent1;
  logic [256:0]    ft_sent2;
  int              ft_age;
  longint unsigned ft_checked;
  int              ft_errors;

  always @(posedge clk) begin
    if (ft_age >= 2) begin
      ft_checked++;
      if (ft_out !== ft_sent2) begin
        ft_errors++;
        fail($sformatf("ft_out %h, expected ft_in of two cycles before %h", ft_out, ft_sent2));
      end
    end
    ft_sent2 = ft_sent1;
    ft_sent1 = ft_in;
    ft_in <= 257'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom});
    if (ft_age < 2)
      ft_age++;
  end

  // ===========================================================================
  // Sample interface monitor
  // ===========================================================================

  longint unsigned beats_accepted;
  longint unsigned stall_cycles;
  longint unsigned period_start [$];
  longint unsigned period_stall [$];
  bit              p0_at_start;
  logic            accepted_tid;
  logic            accepted_tlast;
  event            beat_accepted;

  always @(posedge clk) begin
    if (smp_tvalid === 1'b1 && smp_tready === 1'b1) begin
      if (rst_n !== 1'b1)
        fail("sample beat accepted while rst_n is low");
      beats_accepted++;
      if (smp_tid == 1'b0) begin
        if (p0_at_start) begin
          period_start.push_back(cycle);
          period_stall.push_back(stall_cycles);
        end
        p0_at_start = smp_tlast;
      end
      accepted_tid   = smp_tid;
      accepted_tlast = smp_tlast;
      -> beat_accepted;
    end else if (smp_tvalid === 1'b1) begin
      stall_cycles++;
    end

    // forced low by the raw reset
    if (rst_n === 1'b0 && smp_tready !== 1'b0)
      fail("smp_tready not low while rst_n is low");
    if (rst_n === 1'b0 && det_tvalid !== 1'b0)
      fail("det_tvalid not low while rst_n is low");

    // no unknown control output
    if (core_checks_on) begin
      if ($isunknown(smp_tready))
        fail("smp_tready unknown");
      if ($isunknown(det_tvalid))
        fail("det_tvalid unknown");
      if (det_tvalid === 1'b1 && $isunknown(det_tdata))
        fail("det_tdata unknown while valid");
    end
  end

  always @(negedge rst_n)
    if (core_checks_on) begin
      #0.01;
      check(smp_tready === 1'b0, "smp_tready did not fall with rst_n");
      check(det_tvalid === 1'b0, "det_tvalid did not fall with rst_n");
    end

  task automatic begin_period_log();
    period_start.delete();
    period_stall.delete();
    p0_at_start = 1'b1;
  endtask

  // Steady state starts at the fourth pixel-0 period, because the first three fill free halves.
  task automatic measure_period(output real period, output real stall, output int intervals,
                                output int spread);
    int count;
    longint unsigned shortest;
    longint unsigned longest;
    count     = period_start.size();
    intervals = count - 1 - STEADY_FROM;
    period    = 0.0;
    stall     = 0.0;
    spread    = 0;
    if (intervals < 1) begin
      intervals = 0;
      return;
    end
    period   = real'(period_start[count-1] - period_start[STEADY_FROM]) / intervals;
    stall    = real'(period_stall[count-1] - period_stall[STEADY_FROM]) / intervals;
    shortest = period_start[STEADY_FROM+1] - period_start[STEADY_FROM];
    longest  = shortest;
    for (int i = STEADY_FROM + 1; i < count; i++) begin
      longint unsigned gap;
      gap = period_start[i] - period_start[i-1];
      if (gap < shortest)
        shortest = gap;
      if (gap > longest)
        longest = gap;
    end
    spread = int'(longest - shortest);
  endtask

  // ===========================================================================
  // Sample source
  // ===========================================================================

  // Tasks set the controls between edges, the engine drives the port after each rising edge.
  // Stops fall where both pixels are between periods, because most cases interleave them.
  // stream_stop 1 ends at the next such point, 2 freezes the port with its pending beat.
  bit stream_run;
  bit stream_pending;
  bit stream_open [0:1];
  int stream_stop;
  int stream_index;
  int stream_round;
  int stream_periods;
  int stream_limit;
  int stream_gap;

  always @(posedge clk) begin
    if (stream_pending && smp_tready === 1'b1) begin
      stream_pending       = 1'b0;
      stream_open[smp_tid] = !smp_tlast;
      if (smp_tlast === 1'b1) begin
        stream_periods++;
        if (!stream_open[0] && !stream_open[1]
            && (stream_stop == 1 || (stream_limit > 0 && stream_periods >= stream_limit)))
          stream_run = 1'b0;
      end
      stream_index++;
      if (stream_index == case_beat_count) begin
        stream_index = 0;
        stream_round++;
        if (stream_round == case_repeats)
          stream_run = 1'b0;
      end
    end

    if (!stream_pending) begin
      if (stream_run && stream_stop != 2 && !(stream_gap > 0 && $urandom_range(99) < stream_gap)) begin
        smp_tdata      <= case_beats[stream_index][95:0];
        smp_tid        <= case_beats[stream_index][96];
        smp_tlast      <= case_beats[stream_index][97];
        smp_tvalid     <= 1'b1;
        stream_pending = 1'b1;
      end else begin
        smp_tvalid <= 1'b0;
        smp_tdata  <= {$urandom, $urandom, $urandom};
        smp_tid    <= 1'($urandom);
        smp_tlast  <= 1'($urandom);
      end
    end
    if (stream_stop == 2)
      stream_run = 1'b0;
  end

  task automatic stream_start(input int gap_percent, input int max_periods);
    stream_index   = 0;
    stream_round   = 0;
    stream_periods = 0;
    stream_limit   = max_periods;
    stream_gap     = gap_percent;
    stream_stop    = 0;
    stream_pending = 1'b0;
    stream_open    = '{1'b0, 1'b0};
    stream_run     = 1'b1;
  endtask

  task automatic wait_stream_done();
    while (stream_run || stream_pending)
      @(negedge clk);
  endtask

  // ===========================================================================
  // Detection sink and monitor
  // ===========================================================================

  int              det_ready_mode;
  int              det_stall_left;
  bit              det_valid_seen;
  int              det_count;
  int              det_limit;
  bit              det_prefix;
  longint unsigned det_at [0:MAX_DETECTIONS-1];
  logic [127:0]    det_held_data;
  bit              det_held;

  always @(posedge clk) begin
    if (det_ready_mode == READY_RANDOM) begin
      if (det_stall_left > 0) begin
        det_stall_left--;
        det_tready <= 1'b0;
      end else if (det_tvalid === 1'b1 && !det_valid_seen && $urandom_range(3) == 0) begin
        det_stall_left = $urandom_range(2500, 300);
        det_tready <= 1'b0;
      end else begin
        det_tready <= $urandom_range(99) < 60;
      end
    end else begin
      det_tready <= det_ready_mode == READY_ALWAYS;
    end
    det_valid_seen = det_tvalid === 1'b1;
  end

  always @(posedge clk) begin
    // held unchanged until accepted
    if (rst_n === 1'b1 && det_held) begin
      if (det_tvalid !== 1'b1)
        fail("det_tvalid fell before the detection was accepted");
      else if (det_tdata !== det_held_data)
        fail($sformatf("det_tdata changed while waiting: %h -> %h", det_held_data, det_tdata));
    end
    det_held      = rst_n === 1'b1 && det_tvalid === 1'b1 && det_tready !== 1'b1;
    det_held_data = det_tdata;

    // compare in order
    if (rst_n === 1'b1 && det_tvalid === 1'b1 && det_tready === 1'b1) begin
      int limit;
      limit = det_prefix ? case_det_count : det_limit;
      if (det_count >= limit)
        fail($sformatf("unexpected detection %0d: %s", det_count, detection_text(det_tdata)));
      else if (det_tdata !== case_expected[det_count])
        fail($sformatf("detection %0d of %s: expected %s, got %s (%h)", det_count, case_name,
                       detection_text(case_expected[det_count]), detection_text(det_tdata),
                       det_tdata));
      if (det_count < MAX_DETECTIONS)
        det_at[det_count] = cycle;
      det_count++;
    end
  end

  task automatic begin_detections(input int limit, input bit prefix = 1'b0);
    det_count  = 0;
    det_limit  = limit;
    det_prefix = prefix;
  endtask

  task automatic wait_detections(input int count, input longint unsigned timeout);
    longint unsigned deadline;
    deadline = cycle + timeout;
    while (det_count < count && cycle < deadline)
      @(negedge clk);
    check(det_count >= count, $sformatf("%0d of %0d detections of %s within %0d cycles", det_count,
                                        count, case_name, timeout));
  endtask

  task automatic wait_det_valid(input longint unsigned timeout);
    longint unsigned deadline;
    deadline = cycle + timeout;
    while (det_tvalid !== 1'b1 && cycle < deadline)
      @(negedge clk);
    check(det_tvalid === 1'b1, $sformatf("no detection offered within %0d cycles", timeout));
  endtask

  // ===========================================================================
  // Register ring master
  // ===========================================================================

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [2:0] index;
    logic [7:0] data;
  } ring_entry_t;

  ring_entry_t     ring_tx_queue [$];
  bit              ring_tx_last_driven;
  logic [7:0]      ring_rx_data [$];
  longint unsigned ring_rx_at [$];
  longint unsigned ring_sample_at [0:7];
  int              ring_latency;
  int              ring_gap;
  event            ring_request_sent;

  // A byte driven after ring edge c is sampled by the node at edge c + 1.
  always @(posedge ring_clk) begin
    if (ring_tx_last_driven) begin
      ring_tx_last_driven = 1'b0;
      -> ring_request_sent;
    end
    if (ring_tx_queue.size() > 0) begin
      ring_entry_t entry;
      entry = ring_tx_queue.pop_front();
      ring_in_valid <= entry.valid;
      ring_in_data  <= entry.valid ? entry.data : 8'($urandom);
      if (entry.valid)
        ring_sample_at[entry.index] = ring_cycle + 1;
      ring_tx_last_driven = entry.last;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 8'($urandom);
    end
  end

  always @(posedge ring_clk)
    if (ring_checks_on && ring_rst_n === 1'b1) begin
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data))
          fail("ring_out_data unknown while valid");
        ring_rx_data.push_back(ring_out_data);
        ring_rx_at.push_back(ring_cycle);
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
    end

  task automatic ring_flush();
    ring_rx_data.delete();
    ring_rx_at.delete();
  endtask

  task automatic ring_send(input logic [7:0] packet [0:7], input int length, input int max_gap);
    for (int i = 0; i < length; i++) begin
      if (max_gap > 0)
        repeat ($urandom_range(max_gap))
          ring_tx_queue.push_back('{1'b0, 1'b0, 3'd0, 8'd0});
      ring_tx_queue.push_back('{1'b1, i == length - 1, 3'(i), packet[i]});
    end
    @(ring_request_sent);
  endtask

  task automatic ring_wait_bytes(input int count, input int timeout, output bit received);
    int waited;
    waited = 0;
    while (ring_rx_data.size() < count && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    received = ring_rx_data.size() >= count;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [1:0] status, output logic [31:0] rdata);
    logic [7:0] packet   [0:7];
    logic [7:0] response [0:6];
    bit         received;
    string      kind;
    kind = write ? "write" : "read";
    if (ring_rx_data.size() != 0) begin
      fail($sformatf("%0d stray bytes on ring_out before a request", ring_rx_data.size()));
      ring_flush();
    end
    packet = '{{1'b0, write, 6'd0}, 8'd0, address, wdata[7:0], wdata[15:8], wdata[23:16],
               wdata[31:24], 8'd0};
    ring_send(packet, 7, ring_gap);
    ring_wait_bytes(7, RING_TIMEOUT, received);
    if (!received) begin
      fail($sformatf("no response to %s of address %h within %0d ring cycles", kind, address,
                     RING_TIMEOUT));
      status = 2'bxx;
      rdata  = 'x;
      ring_flush();
      return;
    end
    ring_latency = int'(ring_rx_at[0] - ring_sample_at[6]);
    for (int i = 0; i < 7; i++) begin
      response[i] = ring_rx_data.pop_front();
      void'(ring_rx_at.pop_front());
    end
    check(response[0][7] === 1'b1 && response[0][6] === write && response[0][3:0] === 4'd0,
          $sformatf("response header %h to %s of %h", response[0], kind, address));
    check(response[1] === 8'd0, $sformatf("response hop %h", response[1]));
    check(response[2] === address, $sformatf("response address %h, sent %h", response[2], address));
    status = response[0][5:4];
    rdata  = {response[6], response[5], response[4], response[3]};
    if (write && status !== STATUS_OVERRUN)
      check(rdata === wdata, $sformatf("write data %h echoed as %h", wdata, rdata));
    if (!write && (status === STATUS_NO_REG || status === STATUS_FAILED))
      check(rdata === 32'd0, $sformatf("read of %h with status %b returned %h", address, status,
                                       rdata));

    // A late CODE_DATA write may take one ring cycle more.
    if (status === STATUS_OK || status === STATUS_NO_REG)
      check(ring_latency == RESPONSE_CYCLES
            || (write && address == REG_CODE_DATA && ring_latency == LATE_CODE_CYCLES),
            $sformatf("response header %0d ring cycles after the last byte of %s of %h",
                      ring_latency, kind, address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] echo;
    reg_access(1'b1, address, data, status, echo);
    check(status === STATUS_OK, $sformatf("write %h to %h: status %b", data, address, status));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] status;
    reg_access(1'b0, address, 32'd0, status, data);
    check(status === STATUS_OK, $sformatf("read of %h: status %b", address, status));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === expected, $sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0] === 1'b1)
        return;
    end
    fail("STATUS.idle not set within 200 reads");
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  task automatic load_case(input string name);
    string folder;
    folder    = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_config[i])
      case_config[i] = 32'hffff_ffff;
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "code.hex"}, case_code);
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "expected.hex"}, case_expected);
    case_integ_m1   = int'(case_config[0]);
    case_beat_count = int'(case_config[1]);
    case_det_count  = int'(case_config[2]);
    case_repeats    = int'(case_config[3]);
    case_flags      = int'(case_config[4]);
    if (case_config[1] == 32'hffff_ffff || case_beat_count > MAX_BEATS
        || case_det_count > MAX_DETECTIONS || case_repeats < 1 || case_integ_m1 > 255) begin
      fail($sformatf("case %s missing or out of range (config %h %h %h %h)", name, case_config[0],
                     case_config[1], case_config[2], case_config[3]));
      finish_bench();
    end
    case_periods   = case_beat_count * case_repeats / 128;
    watchdog_limit = watchdog_limit + 80000 + longint'(case_periods + 4) * CYCLES_PER_PERIOD;
    $display("CASE   %s integration %0d, %0d beats x %0d, %0d detections, flags %0d",
             padded(name, 30), case_integ_m1 + 1, case_beat_count, case_repeats, case_det_count,
             case_flags);
  endtask

  task automatic load_code();
    reg_write(REG_CODE_INDEX, 32'd0);
    for (int bin = 0; bin < 256; bin++)
      reg_write(REG_CODE_DATA, case_code[bin]);
    reg_expect(REG_CODE_INDEX, 32'd0, "CODE_INDEX after 256 bins");
  endtask

  task automatic check_errors(input logic [31:0] expected);
    logic [31:0] flags;
    reg_read(REG_ERRORS, flags);
    check(flags === expected, $sformatf("ERRORS %b, expected %b", flags[3:0], expected[3:0]));
    if (flags !== 32'd0) begin
      reg_write(REG_ERRORS, 32'h0000_000f);
      reg_expect(REG_ERRORS, 32'd0, "ERRORS after write-1-to-clear");
    end
  endtask

  function automatic logic [31:0] case_errors();
    return {28'd0, case_flags[2:0], 1'b0};
  endfunction

  function automatic longint unsigned case_timeout();
    return longint'(case_periods + 4) * CYCLES_PER_PERIOD;
  endfunction

  // Code, integration length and enable, then the stream and every detection in order.
  task automatic run_case(input string name, input int gap_percent, input int ready_mode,
                          input bit reload = 1'b1);
    load_case(name);
    group_begin({"detections ", name});
    if (reload)
      load_code();
    reg_write(REG_INTEG, case_integ_m1);
    begin_detections(case_det_count);
    begin_period_log();
    det_ready_mode = ready_mode;
    reg_write(REG_CTRL, 32'd1);
    stream_start(gap_percent, 0);
    wait_stream_done();
    wait_detections(case_det_count, case_timeout());
    wait_cycles(300);
    check(det_count == case_det_count, $sformatf("%0d detections, expected %0d", det_count,
                                                 case_det_count));
    check_errors(case_errors());
    reg_write(REG_CTRL, 32'd0);
    wait_idle();
    group_end($sformatf("%0d detections", det_count));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets from time zero at their minimum lengths.
  task automatic initial_reset();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * clk_period) rst_n = 1'b1;
      #(RING_RESET_CYCLES * ring_period) ring_rst_n = 1'b1;
    join
    repeat (3) @(negedge ring_clk);
    core_checks_on = 1'b1;
    ring_checks_on = 1'b1;
  endtask

  // Called 0.3 cycle after a rising edge. rst_n then stays low for the given number of cycles.
  task automatic core_reset_pulse(input int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(0.3 * clk_period) rst_n = 1'b1;
  endtask

  // Four ring cycles from just before an edge. A request queued on return has its first byte
  // taken at the fourth rising edge after the release, the earliest that the node must process.
  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    #1.0 ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    check(ring_out_valid === 1'b0, "ring_out_valid high at the end of the ring reset");
    #1.0 ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_workload();
    real period;
    real stall;
    int  intervals;
    int  spread;
    run_case("workload", 0, READY_ALWAYS);
    group_begin("throughput");
    measure_period(period, stall, intervals, spread);
    check(intervals >= 2, $sformatf("only %0d steady periods in the workload", intervals));
    $display("FIGURE period_cycles %0d", $rtoi(period + 0.5));
    $display("NOTE   mean over %0d periods, spread %0d cycles, smp_tready low %0.1f cycles each",
             intervals, spread, stall);
    group_end($sformatf("%0.1f cycles per period", period));
  endtask

  // Detections are held for 7,000 cycles from the first pair, so the next pair waits in the
  // bank, its engine holds, and capture must keep smp_tready low once its halves are full.
  task automatic run_integ1();
    longint unsigned hold_start;
    longint unsigned window_start;
    longint unsigned accepted_before;
    longint unsigned stalled_before;
    load_case("integ1");
    group_begin("code load");
    load_code();
    reg_write(REG_INTEG, case_integ_m1);
    begin_detections(case_det_count);
    begin_period_log();
    det_ready_mode = READY_LOW;
    reg_write(REG_CTRL, 32'd1);
    stream_start(0, 0);
    group_end();

    group_begin("backpressure hold");
    wait_det_valid(3 * CYCLES_PER_PERIOD);
    hold_start   = cycle;
    window_start = hold_start + 1000;
    wait_until_cycle(window_start);
    accepted_before = beats_accepted;
    stalled_before  = stall_cycles;
    wait_until_cycle(hold_start + HOLD_CYCLES);
    det_ready_mode = READY_ALWAYS;
    check(beats_accepted == accepted_before,
          $sformatf("%0d beats accepted in the last %0d cycles of the hold",
                    beats_accepted - accepted_before, HOLD_CYCLES - 1000));
    check(stall_cycles - stalled_before == cycle - window_start,
          $sformatf("smp_tready low for %0d of the last %0d hold cycles (source starved?)",
                    stall_cycles - stalled_before, cycle - window_start));
    wait_detections(4, CYCLES_PER_PERIOD);
    check(det_at[2] <= hold_start + HOLD_CYCLES + 200,
          $sformatf("held pair offered %0d cycles after the hold ended",
                    det_at[2] - (hold_start + HOLD_CYCLES)));
    group_end();

    group_begin("detections integ1");
    wait_stream_done();
    wait_detections(case_det_count, case_timeout());
    wait_cycles(300);
    check(det_count == case_det_count, $sformatf("%0d detections, expected %0d", det_count,
                                                 case_det_count));
    check_errors(case_errors());
    group_end($sformatf("%0d detections", det_count));
  endtask

  // Enable falls a few periods into an integration. The running period finishes without a
  // detection, and the next enable starts again at sequence number 0.
  task automatic run_integ256();
    load_case("integ256");
    group_begin("stop mid-integration");
    load_code();
    reg_write(REG_INTEG, case_integ_m1);
    begin_detections(0);
    begin_period_log();
    det_ready_mode = READY_RANDOM;
    reg_write(REG_CTRL, 32'd1);
    stream_start(25, 0);
    while (period_start.size() < 5 && cycle < watchdog_limit)
      @(negedge clk);
    reg_expect(REG_STATUS, 32'h2, "STATUS during the integration");
    reg_write(REG_CTRL, 32'd0);
    stream_stop = 1;
    wait_idle();
    wait_stream_done();
    wait_cycles(1000);
    reg_expect(REG_STATUS, 32'h1, "STATUS after the stop");
    check(det_count == 0, $sformatf("%0d detections after a stop in mid-integration", det_count));
    check_errors(32'd0);
    group_end();

    run_case("integ256", 25, READY_RANDOM, 1'b0);
  endtask

  // The final integration is disabled right after it starts, so its neighbor reads run while
  // enable is low.
  task automatic run_neighbors();
    int integrations;
    load_case("neighbors");
    group_begin("detections neighbors");
    load_code();
    reg_write(REG_INTEG, case_integ_m1);
    begin_detections(case_det_count);
    det_ready_mode = READY_ALWAYS;
    reg_write(REG_CTRL, 32'd1);
    stream_start(15, 0);
    integrations = case_det_count / 2;
    check(case_integ_m1 == 0, "neighbors case must integrate one period");
    if (integrations >= 2) begin
      wait_detections(2 * integrations - 3, case_timeout());
    end else begin
      wait_stream_done();
    end
    wait_cycles(200);
    reg_write(REG_CTRL, 32'd0);
    check(det_count < case_det_count, "enable fell after the final detections");
    wait_stream_done();
    wait_detections(case_det_count, 2 * CYCLES_PER_PERIOD);
    wait_idle();
    wait_cycles(300);
    check(det_count == case_det_count, $sformatf("%0d detections, expected %0d", det_count,
                                                 case_det_count));
    reg_expect(REG_STATUS, 32'h1, "STATUS after disable");
    check_errors(case_errors());
    group_end($sformatf("%0d detections", det_count));
  endtask

  // Values come from the case, stalls from comparing the period and the smp_tready low time
  // with the first periods of the workload run in the same simulation.
  task automatic run_bypass();
    real bypass_period;
    real bypass_stall;
    int  bypass_intervals;
    int  bypass_spread;
    real reference_period;
    real reference_stall;
    int  reference_intervals;
    int  reference_spread;
    run_case("bypass", 0, READY_ALWAYS);
    measure_period(bypass_period, bypass_stall, bypass_intervals, bypass_spread);

    load_case("workload");
    group_begin("bypass reference");
    load_code();
    reg_write(REG_INTEG, case_integ_m1);
    begin_detections(case_det_count, 1'b1);
    begin_period_log();
    det_ready_mode = READY_ALWAYS;
    reg_write(REG_CTRL, 32'd1);
    stream_start(0, 2 * REFERENCE_PERIODS);
    wait_stream_done();
    measure_period(reference_period, reference_stall, reference_intervals, reference_spread);
    reg_write(REG_CTRL, 32'd0);
    wait_idle();
    check_errors(32'd0);
    group_end();

    group_begin("bypass stalls");
    check(bypass_intervals >= 1 && reference_intervals >= 1,
          $sformatf("steady periods: bypass %0d, reference %0d", bypass_intervals,
                    reference_intervals));
    check(bypass_period <= reference_period + PERIOD_TOLERANCE
          && bypass_period >= reference_period - PERIOD_TOLERANCE,
          $sformatf("period %0.1f cycles, reference %0.1f", bypass_period, reference_period));
    check(bypass_stall <= reference_stall + PERIOD_TOLERANCE,
          $sformatf("smp_tready low %0.1f cycles a period, reference %0.1f", bypass_stall,
                    reference_stall));
    check(bypass_spread <= PERIOD_TOLERANCE,
          $sformatf("periods differ by %0d cycles within the bypass run", bypass_spread));
    $display("NOTE   bypass %0.1f cycles (%0d periods, spread %0d, smp_tready low %0.1f)",
             bypass_period, bypass_intervals, bypass_spread, bypass_stall);
    $display("NOTE   reference %0.1f cycles (%0d periods, spread %0d, smp_tready low %0.1f)",
             reference_period, reference_intervals, reference_spread, reference_stall);
    group_end();
  endtask

  task automatic run_framing();
    logic [31:0] expected;
    logic [31:0] flags;
    load_case("framing");
    group_begin("detections framing");
    load_code();
    reg_write(REG_INTEG, case_integ_m1);
    begin_detections(case_det_count);
    det_ready_mode = READY_RANDOM;
    reg_write(REG_CTRL, 32'd1);
    stream_start(20, 0);
    wait_stream_done();
    wait_detections(case_det_count, case_timeout());
    wait_cycles(300);
    check(det_count == case_det_count, $sformatf("%0d detections, expected %0d", det_count,
                                                 case_det_count));
    group_end($sformatf("%0d detections", det_count));

    group_begin("error flags");
    expected = case_errors();
    check(expected != 32'd0, "framing case sets no flag");
    reg_expect(REG_ERRORS, expected, "ERRORS after the framing stream");
    reg_write(REG_ERRORS, 32'd0);
    reg_expect(REG_ERRORS, expected, "ERRORS after writing zero");
    for (int bit_index = 1; bit_index < 4; bit_index++)
      if (expected[bit_index]) begin
        reg_write(REG_ERRORS, 32'd1 << bit_index);
        expected[bit_index] = 1'b0;
        reg_expect(REG_ERRORS, expected, $sformatf("ERRORS after clearing bit %0d", bit_index));
      end
    reg_write(REG_ERRORS, 32'hffff_ffff);
    reg_read(REG_ERRORS, flags);
    check(flags === 32'd0, $sformatf("ERRORS %h after clearing all", flags));
    reg_write(REG_CTRL, 32'd0);
    wait_idle();
    group_end();
  endtask

  task automatic check_registers();
    logic [1:0]  status;
    logic [31:0] data;
    logic [7:0]  unknown_addresses [0:3];
    unknown_addresses = '{8'h06, 8'h07, 8'h3f, 8'hff};
    group_begin("registers");
    reg_expect(REG_CTRL, 32'd0, "CTRL reset value");
    reg_expect(REG_INTEG, 32'd0, "INTEG reset value");
    reg_expect(REG_STATUS, 32'h1, "STATUS reset value");
    reg_expect(REG_ERRORS, 32'd0, "ERRORS reset value");
    reg_expect(REG_CODE_INDEX, 32'd0, "CODE_INDEX reset value");
    reg_expect(REG_CODE_DATA, 32'd0, "CODE_DATA read");

    // field widths
    reg_write(REG_INTEG, 32'h1234_56a5);
    reg_expect(REG_INTEG, 32'h0000_00a5, "INTEG after writing 123456a5");
    reg_write(REG_CTRL, 32'hffff_fffe);
    reg_expect(REG_CTRL, 32'd0, "CTRL after writing fffffffe");
    reg_write(REG_CODE_INDEX, 32'h0000_abcd);
    reg_expect(REG_CODE_INDEX, 32'h0000_00cd, "CODE_INDEX after writing abcd");
    reg_write(REG_CODE_DATA, 32'h0001_0001);
    reg_expect(REG_CODE_INDEX, 32'h0000_00ce, "CODE_INDEX after one CODE_DATA write");
    reg_expect(REG_CODE_DATA, 32'd0, "CODE_DATA read after a write");
    reg_expect(REG_ERRORS, 32'd0, "ERRORS after an idle code write");

    // read-only and unknown addresses
    reg_write(REG_STATUS, 32'd0);
    reg_expect(REG_STATUS, 32'h1, "STATUS after writing zero");
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, 32'h1, "STATUS after writing ones");
    foreach (unknown_addresses[i]) begin
      logic [7:0] address;
      address = unknown_addresses[i];
      reg_access(1'b0, address, 32'd0, status, data);
      check(status === STATUS_NO_REG && data === 32'd0,
            $sformatf("read of %h: status %b data %h", address, status, data));
      reg_access(1'b1, address, 32'h0000_0001, status, data);
      check(status === STATUS_NO_REG, $sformatf("write of %h: status %b", address, status));
    end
    reg_expect(REG_CTRL, 32'd0, "CTRL after writes to unknown addresses");
    reg_expect(REG_INTEG, 32'h0000_00a5, "INTEG after writes to unknown addresses");
    reg_expect(REG_CODE_INDEX, 32'h0000_00ce, "CODE_INDEX after writes to unknown addresses");
    reg_write(REG_INTEG, 32'd0);
    reg_write(REG_CODE_INDEX, 32'd0);
    group_end();
  endtask

  // Bytes leave two ring cycles after they arrive, gaps included, except the header, which
  // leaves one cycle after the hop count.
  task automatic forward_packet(input logic [7:0] packet [0:7], input string what);
    logic [7:0] expected [0:7];
    bit         received;
    expected = packet;
    if (packet[0][7] == 1'b0)
      expected[1] = packet[1] - 8'd1;
    ring_flush();
    ring_send(packet, 7, 2);
    ring_wait_bytes(7, 40, received);
    check(received, $sformatf("%s: %0d of 7 bytes forwarded", what, ring_rx_data.size()));
    if (!received)
      return;
    for (int i = 0; i < 7; i++) begin
      check(ring_rx_data[i] === expected[i],
            $sformatf("%s: byte %0d forwarded as %h, expected %h", what, i, ring_rx_data[i],
                      expected[i]));
      check(ring_rx_at[i] == (i == 0 ? ring_sample_at[1] + HEADER_AFTER_HOP
                                     : ring_sample_at[i] + FORWARD_CYCLES),
            $sformatf("%s: byte %0d left %0d ring cycles after byte %0d arrived", what, i,
                      ring_rx_at[i] - ring_sample_at[i == 0 ? 1 : i], i == 0 ? 1 : i));
    end
    repeat (20) @(negedge ring_clk);
    check(ring_rx_data.size() == 7, $sformatf("%s: %0d bytes out for 7 in", what,
                                              ring_rx_data.size()));
    ring_flush();
  endtask

  task automatic check_ring();
    logic [7:0]  packet [0:7];
    bit          received;
    group_begin("ring forwarding");
    reg_write(REG_INTEG, 32'h0000_0011);
    packet = '{8'h00, 8'd1, REG_INTEG, 8'h5a, 8'h00, 8'h00, 8'h00, 8'h00};
    forward_packet(packet, "read, hop 1");
    packet = '{8'h40, 8'd3, REG_INTEG, 8'h66, 8'h77, 8'h88, 8'h99, 8'h00};
    forward_packet(packet, "write, hop 3");
    packet = '{8'h40, 8'd255, REG_CTRL, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
    forward_packet(packet, "write, hop 255");
    packet = '{8'hc0, 8'd0, REG_CTRL, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
    forward_packet(packet, "write response, hop 0");
    packet = '{8'ha0, 8'd0, REG_INTEG, 8'h12, 8'h34, 8'h56, 8'h78, 8'h00};
    forward_packet(packet, "read response, status 10");
    reg_expect(REG_INTEG, 32'h0000_0011, "INTEG after forwarded writes");
    reg_expect(REG_CTRL, 32'd0, "CTRL after forwarded writes");
    group_end();

    // an eighth byte arrives while the node executes its request
    group_begin("ring overrun");
    ring_flush();
    packet = '{8'h40, 8'd0, REG_INTEG, 8'h22, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_send(packet, 8, 0);
    ring_wait_bytes(7, RING_TIMEOUT, received);
    check(received, "no response to the overrun request");
    if (received)
      check(ring_rx_data[0] === {1'b1, 1'b1, STATUS_OVERRUN, 4'd0} && ring_rx_data[3] === 8'h22,
            $sformatf("overrun response header %h data %h", ring_rx_data[0], ring_rx_data[3]));
    repeat (30) @(negedge ring_clk);
    check(ring_rx_data.size() == 7, $sformatf("%0d bytes out for an overrun request",
                                              ring_rx_data.size()));
    ring_flush();
    reg_expect(REG_INTEG, 32'h0000_0022, "INTEG after an overrun write");
    reg_write(REG_INTEG, 32'd0);
    group_end();
  endtask

  // Code writes between disable and idle are refused and leave the running period intact (R7).
  task automatic run_code_reload();
    logic [1:0]  status;
    logic [31:0] data;
    check_registers();
    check_ring();

    load_case("integ1");
    group_begin("code refused");
    load_code();
    reg_write(REG_INTEG, case_integ_m1);
    reg_write(REG_CODE_INDEX, 32'd17);
    begin_detections(4);
    det_ready_mode = READY_ALWAYS;
    reg_write(REG_CTRL, 32'd1);
    stream_start(0, 0);
    wait_detections(2, 3 * CYCLES_PER_PERIOD);
    wait_until_cycle(det_at[0] + 2000);
    reg_read(REG_STATUS, data);
    check(data === 32'h2, $sformatf("STATUS %h during an integration", data));
    reg_expect(REG_CTRL, 32'h1, "CTRL while enabled");
    reg_expect(REG_INTEG, case_integ_m1, "INTEG while enabled");
    reg_write(REG_CTRL, 32'd0);
    stream_stop = 1;
    for (int i = 0; i < 3; i++) begin
      reg_access(1'b1, REG_CODE_DATA, 32'h7fff_8000 ^ i, status, data);
      check(status === STATUS_OK, $sformatf("refused CODE_DATA write: status %b", status));
    end
    reg_read(REG_STATUS, data);
    check(data[0] === 1'b0, "STATUS.idle set before the engine drained");
    reg_expect(REG_CODE_INDEX, 32'd17, "CODE_INDEX after refused writes");
    reg_expect(REG_ERRORS, 32'h1, "ERRORS after refused writes");
    wait_idle();
    reg_expect(REG_STATUS, 32'h1, "STATUS after disable");
    wait_stream_done();
    wait_detections(4, 2 * CYCLES_PER_PERIOD);
    wait_cycles(1000);
    check(det_count == 4, $sformatf("%0d detections after disable, expected 4", det_count));
    reg_write(REG_ERRORS, 32'h1);
    reg_expect(REG_ERRORS, 32'd0, "ERRORS after clearing code_refused");
    group_end();

    run_case("ties", 10, READY_RANDOM);
  endtask

  // A core reset starts in each core cycle of an access, from the request's last byte to the
  // response (R6). A write that the core repeated after its reset would survive in INTEG.
  task automatic reset_sweep();
    logic [1:0]  status;
    logic [31:0] data;
    int          span;
    int          normal_latency;
    int          answered_ok;
    int          answered_failed;
    group_begin("reset in each access cycle");
    reg_write(REG_INTEG, 32'h0000_005a);
    normal_latency = ring_latency;
    span           = int'(normal_latency * ring_period / clk_period) + 12;
    answered_ok     = 0;
    answered_failed = 0;
    for (int offset = 0; offset <= span; offset++) begin
      fork
        reg_access(1'b1, REG_INTEG, 32'h80 | offset, status, data);
        begin
          @(ring_request_sent);
          @(posedge clk);
          repeat (offset) @(posedge clk);
          #(0.3 * clk_period);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      check(status === STATUS_OK || status === STATUS_FAILED,
            $sformatf("offset %0d: status %b", offset, status));
      if (status === STATUS_OK)
        answered_ok++;
      else
        answered_failed++;
      wait_cycles(4);
      reg_read(REG_INTEG, data);
      check(data === 32'd0, $sformatf("offset %0d: INTEG %h after reset, write repeated", offset,
                                      data));
    end
    check(answered_ok > 0 && answered_failed > 0,
          $sformatf("sweep saw %0d ok and %0d failed answers", answered_ok, answered_failed));
    group_end($sformatf("%0d offsets, %0d ok, %0d failed", span + 1, answered_ok,
                        answered_failed));

    // a request while the core is held in reset is answered at once
    group_begin("access during core reset");
    @(posedge clk);
    #(0.3 * clk_period) rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    reg_access(1'b0, REG_STATUS, 32'd0, status, data);
    check(status === STATUS_FAILED, $sformatf("status %b during core reset", status));
    check(ring_latency == IN_RESET_CYCLES,
          $sformatf("answered %0d ring cycles after the last byte", ring_latency));
    @(posedge clk);
    #(0.3 * clk_period) rst_n = 1'b1;
    wait_cycles(4);
    reg_read(REG_STATUS, data);
    check(data === 32'h1, $sformatf("STATUS %h after reset", data));
    group_end();
  endtask

  // Its last byte arrives more than four ring cycles after the reset ends, so it must be
  // performed.
  task automatic first_access(input logic [31:0] value, input string what);
    reg_write(REG_INTEG, value);
    reg_expect(REG_INTEG, value, what);
  endtask

  // The source offers a beat from the release on, so it must be taken by the fourth edge.
  task automatic check_ready_after_reset();
    longint unsigned accepted;
    accepted = beats_accepted;
    repeat (4) @(posedge clk);
    @(negedge clk);
    check(beats_accepted > accepted, "no beat taken by the fourth clk edge after rst_n rose");
  endtask

  // The first integration follows the minimum-length reset at once, so that a gated stage left
  // valid by a random start state would show as a false detection.
  task automatic run_resets();
    logic [31:0] data;
    logic [7:0]  packet [0:7];
    run_case("neighbors", 5, READY_RANDOM);
    reset_sweep();

    // ring reset alone, idle, in mid-access
    group_begin("ring reset mid-access");
    reg_write(REG_INTEG, 32'h0000_0033);
    ring_flush();
    packet = '{8'h40, 8'd0, REG_INTEG, 8'h44, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_send(packet, 7, 0);
    ring_reset_pulse();
    ring_flush();
    reg_read(REG_INTEG, data);
    check(data === 32'h33 || data === 32'h44, $sformatf("INTEG %h after a lost write", data));
    repeat (20) @(negedge ring_clk);
    check(ring_rx_data.size() == 0, "response of the lost access appeared after the ring reset");
    reg_write(REG_INTEG, 32'd0);
    group_end();

    // core reset alone in mid-traffic (R8)
    group_begin("core reset mid-traffic");
    reg_write(REG_INTEG, case_integ_m1);
    begin_detections(case_det_count, 1'b1);
    det_ready_mode = READY_LOW;
    reg_write(REG_CTRL, 32'd1);
    stream_start(0, 0);
    wait_det_valid(3 * CYCLES_PER_PERIOD);
    do
      @(beat_accepted);
    while (accepted_tid !== 1'b0 || accepted_tlast !== 1'b0);
    #(0.3 * clk_period);
    check(smp_tvalid === 1'b1 && det_tvalid === 1'b1, "traffic not active at the reset edge");
    stream_stop = 2;
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        repeat (4) @(negedge clk);
        begin_detections(0);
        det_ready_mode = READY_ALWAYS;
        stream_start(0, 2);
      end
    join
    fork
      first_access(32'h0000_0066, "INTEG written in the first ring cycle after core reset");
      check_ready_after_reset();
    join
    wait_stream_done();
    reg_expect(REG_ERRORS, 32'd0, "ERRORS after a period sent from the first cycle");
    reg_expect(REG_CTRL, 32'd0, "CTRL after core reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after core reset");
    group_end();

    // Both resets together. They cut a pixel-0 period after at least one beat, and the source
    // carries on with it, so exactly one early-tlast discard must be flagged.
    group_begin("both resets mid-traffic");
    reg_write(REG_INTEG, case_integ_m1);
    begin_detections(case_det_count, 1'b1);
    reg_write(REG_CTRL, 32'd1);
    stream_start(0, 0);
    wait_detections(2, 3 * CYCLES_PER_PERIOD);
    do
      @(beat_accepted);
    while (accepted_tid !== 1'b0 || accepted_tlast !== 1'b0);
    #(0.3 * clk_period);
    fork
      begin
        core_reset_pulse(CORE_RESET_CYCLES);
        check_ready_after_reset();
      end
      ring_reset_pulse();
    join
    begin_detections(0);
    ring_flush();
    stream_stop = 1;
    first_access(32'h0000_0077, "INTEG written in the first ring cycle after both resets");
    wait_stream_done();
    check_errors(32'h0000_0002);
    group_end();

    // ring reset alone during traffic and an access
    group_begin("ring reset mid-traffic");
    reg_write(REG_INTEG, case_integ_m1);
    begin_detections(case_det_count);
    begin_period_log();
    reg_write(REG_CTRL, 32'd1);
    stream_start(10, 0);
    wait_detections(1, 3 * CYCLES_PER_PERIOD);
    packet = '{8'h40, 8'd0, REG_CODE_INDEX, 8'h21, 8'h00, 8'h00, 8'h00, 8'h00};
    ring_send(packet, 7, 0);
    ring_reset_pulse();
    ring_flush();
    reg_read(REG_CODE_INDEX, data);
    check(data === 32'h0 || data === 32'h21, $sformatf("CODE_INDEX %h after a lost write", data));
    wait_stream_done();
    wait_detections(case_det_count, case_timeout());
    wait_cycles(300);
    check(det_count == case_det_count, $sformatf("%0d detections, expected %0d", det_count,
                                                 case_det_count));
    check_errors(32'd0);
    group_end($sformatf("%0d detections", det_count));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    errors         = 0;
    checks         = 0;
    cycle          = 0;
    ring_cycle     = 0;
    core_checks_on = 1'b0;
    ring_checks_on = 1'b0;
    ft_age         = 0;
    ft_checked     = 0;
    ft_errors      = 0;
    beats_accepted = 0;
    stall_cycles   = 0;
    p0_at_start    = 1'b1;
    stream_run     = 1'b0;
    stream_pending = 1'b0;
    stream_stop    = 0;
    stream_index   = 0;
    stream_round   = 0;
    stream_periods = 0;
    stream_limit   = 0;
    stream_gap     = 0;
    ring_tx_last_driven = 1'b0;
    det_ready_mode = READY_ALWAYS;
    det_stall_left = 0;
    det_valid_seen = 1'b0;
    det_held       = 1'b0;
    det_count      = 0;
    det_limit      = 0;
    det_prefix     = 1'b0;
    ring_latency   = 0;
    ring_gap       = 0;
    watchdog_limit = 40000;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    smp_tvalid    = 1'b0;
    smp_tdata     = '0;
    smp_tid       = 1'b0;
    smp_tlast     = 1'b0;
    det_tready    = 1'b0;
    ft_in         = '0;
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
    scan_in       = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (!$value$plusargs("print_limit=%d", print_limit))
      print_limit = 60;

    // The reset runs let the ring clock drift against clk, so the crossings meet every phase.
    ring_period = test_name == "resets" ? RING_DRIFT_NS : RING_PERIOD_NS;
    $display("RUN    %s, clk %0.3f ns, ring_clk %0.2f ns", test_name, clk_period, ring_period);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(RING_PHASE_NS);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    group_begin("reset");
    initial_reset();
    reg_expect(REG_STATUS, 32'h1, "STATUS after reset");
    group_end();

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "integ1") begin
      run_integ1();
    end else if (test_name == "integ256") begin
      run_integ256();
    end else if (test_name == "weak_return") begin
      run_case("weak_return", 10, READY_RANDOM);
    end else if (test_name == "neighbors") begin
      run_neighbors();
      run_case("strong_neighbors", 10, READY_RANDOM, 1'b0);
    end else if (test_name == "ties") begin
      ring_gap = 2;
      run_case("ties", 30, READY_RANDOM);
    end else if (test_name == "bypass") begin
      run_bypass();
    end else if (test_name == "framing") begin
      run_framing();
    end else if (test_name == "code_reload") begin
      watchdog_limit = watchdog_limit + 100000;
      run_code_reload();
    end else if (test_name == "resets") begin
      watchdog_limit = watchdog_limit + 200000;
      run_resets();
    end else begin
      fail({"unknown test ", test_name});
    end

    group_begin("feedthrough");
    check(ft_errors == 0 && ft_checked > 0, $sformatf("%0d of %0d cycles wrong", ft_errors,
                                                      ft_checked));
    group_end($sformatf("%0d cycles", ft_checked));
    finish_bench();
  end

endmodule
