diff --git a/tb/README.rst b/tb/README.rst
index 0c31f17..6c04bad 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,12 +22,15 @@ holds ``scan_en`` and ``test_mode`` at 0. Every register access goes through
 the ring, as seven-byte requests with hop count 0 whose responses are checked
 byte by byte.
 
-Stimulus and expected detections come from the model's cases in
-``tests/cases/``, which are read with ``$readmemh`` relative to the project's
-root. For each case the testbench loads the code through the ring (a write of
-0 to CODE_INDEX and 256 CODE_DATA writes), writes INTEG, sets CTRL.enable,
-sends the beats, and compares every detection in order with
-``expected.hex``.
+Stimulus and expected detections come from the model's cases, which are read
+with ``$readmemh`` from ``build/eco/src/tests/cases/`` relative to the
+project's root. That folder holds the cases that the patched model writes
+into the release 1.1 copy, because the frozen ``tests/cases/`` carry bit 108
+as 0. For each case the testbench loads the code through the ring (a write of
+0 to CODE_INDEX and 256 CODE_DATA writes), writes INTEG and THRESHOLD, sets
+CTRL.enable, sends the beats, and compares every detection in order with
+``expected.hex``. Every detection word is compared whole, so bit 108 is
+checked in every run.
 
 A run is selected with ``+test=NAME``. ``+period_ns=P`` sets the clk period
 (1.0 ns by default), and the ring clock runs at 10 ns. A run prints one
@@ -52,12 +55,15 @@ Run (plusargs)               Cases             Content
 ``+test=integ256``           integ256          Enable cleared a few periods into an
                                                integration, then a full 256-period
                                                integration from sequence number 0 (S4).
+                                               THRESHOLD 0xFFFF, which both peaks
+                                               pass by their upper halves alone.
 ``+test=weak_return``        weak_return       300 LSB return in 400 LSB noise (R2).
 ``+test=neighbors``          neighbors,        Peaks at lags 0, 63, 64 and 255. Enable is
                              strong_neighbors  cleared 200 cycles after the second last
                                                pair is taken (R3). Then one 64-period
                                                integration whose four neighbor powers
-                                               lie between 2^14 and 2^15.
+                                               lie between 2^14 and 2^15, at THRESHOLD
+                                               0x7400 (flags 0 and 1).
 ``+test=ties``               ties              Exact ties across lanes, lags and Doppler
                                                bins, with gaps between ring bytes (S6).
 ``+test=bypass``             bypass, workload  Accumulate forwarding by value and by
@@ -74,6 +80,10 @@ Run (plusargs)               Cases             Content
 ``+test=resets``             neighbors         The same from a random start state of every
 ``+verilator+rand+reset+2``                    variable and memory (R5).
 ``+verilator+seed+7``
+``+test=threshold``          threshold,        THRESHOLD register, flags at set values,
+                             threshold_hold,   writes while a pair waits and around the
+                             threshold_edge    compare edge, and the first access after a
+                                               core reset (Section 6).
 ===========================  ================  ==========================================
 
 Sample beats are sent with random gaps of 0 to 30 % of cycles, and
@@ -107,7 +117,7 @@ Register ring           Every response has bit 7 set, the request's write bit
                         zero read data with status 01 or 10.
 Errors                  ERRORS matches the case flags after every case and
                         clears by a write of 1.
-Clock gates             In the gating testbench of Section 8 only. Neither
+Clock gates             In the gating testbench of Section 9 only. Neither
                         gated clock has an edge while the bank is idle, and
                         both have an edge in every cycle of a core reset.
 ======================  =======================================================
@@ -186,7 +196,76 @@ Step  Content
 ====  =========================================================================
 
 
-6 Mutants
+6 Threshold Run
+===============
+
+The threshold run takes the groups in the following table. Every detection
+is compared whole with the model's word, whose bit 108 the model sets from
+the THRESHOLD that the case gives for that integration.
+
+===============================  ==============================================
+Group                            Content
+===============================  ==============================================
+threshold register               Reset value 0, and six patterns written and
+                                 read back, so every bit is written both ways.
+                                 Writes to every other register leave
+                                 THRESHOLD alone and the reverse. Addresses
+                                 0x07, 0x08, 0xFF and the aliases 0x0E, 0x16,
+                                 0x26, 0x46 and 0x86 answer status 01, read
+                                 as 0 and change nothing.
+detections threshold             41 one-period integrations of two pairs.
+                                 THRESHOLD is 0, P - 1, P, P + 1 (P is pixel
+                                 0's peak in pair A), Q - 1, Q, Q + 1 (pixel
+                                 1's in pair B), 0x80000001, 0xFFFFFFFF, and
+                                 P with each of its 32 bits inverted. Each
+                                 value is written after the integration before
+                                 is offered and must be performed before the
+                                 integration's own compare edge.
+threshold while a pair waits     ``det_tready`` is held low for 7,000 cycles
+                                 from the first offer, twice. The next
+                                 integration is compared while the pair before
+                                 is held, and capture must stall through the
+                                 last 1,000 cycles of the hold. THRESHOLD is
+                                 then changed (0 to 0xFFFFFFFF, then back).
+                                 The waiting pair keeps its flags, and the
+                                 integration after it takes the new value.
+threshold compare edge           Five integrations of one pair, each streamed
+                                 into an idle engine. The first measures the
+                                 latency with an early write. The next three
+                                 write one cycle before, at and one cycle after
+                                 the compare edge, and the last writes nothing.
+threshold after core reset       A core reset while a pair is held with
+                                 THRESHOLD at 0xC3A55A3C. The first access is
+                                 a read of THRESHOLD (0), and the next
+                                 integration has both flags 1. After a second
+                                 reset the first access writes THRESHOLD.
+===============================  ==============================================
+
+P and Q are even, so that a compare bit stuck at either value changes a flag
+at P or P + 1 (or Q or Q + 1). All of them lie below 2^9 because one period
+gives little power. The upper half of the compare is reached only by the
+integ256 run (peaks 127,488 and 92,928) and the strong_neighbors
+integration (29,416 and 29,840).
+
+The compare edge cannot be seen at the ports, so it is taken as the seventh
+``clk`` edge before ``det_tvalid`` rises with the output buffer empty. The
+write is taken to be performed at the fourth rising ``clk`` edge after the
+ring edge at which the request rises, one ring cycle after the node takes
+the last byte. The ring clock edge falls 0.13 ns before a ``clk`` edge in
+this run, so the first synchronizer stage never misses. Only the difference
+of these two rules is checked, so a design that is late by the same number
+of cycles in both would pass.
+
+The trials place the writes by delaying the stream start by 0 to 9 cycles
+against the ring clock. The latency from the stream start to the compare edge,
+less that from the launch of a request to its write, is measured in the first
+trial and gives the start and launch for each offset. Each trial then
+measures the offset again and fails unless it is the one planned. This needs
+a ring period of whole ``clk`` cycles, and the trials fail at any other
+``+period_ns``.
+
+
+7 Mutants
 =========
 
 The sign-off mutant check left seven survivors before the strong_neighbors
@@ -227,7 +306,7 @@ stuck at 1                                  cycle. Its registers either load
                                             stages that reach a port only
                                             beside such a bit. No port shows
                                             the extra edges, but the gating
-                                            testbench of Section 8 fails in
+                                            testbench of Section 9 fails in
                                             every run. It catches the mutant in
                                             sign-off's mutant check and in
                                             ``make gating``, and the planted
@@ -257,8 +336,17 @@ cycle, not only at a period start           one cycle late. The oldest half of
                                             those reads alone.
 ==========================================  ==================================
 
+On the patched design of release 1.1, the mutant check of the
+configuration ``fluke_corr_eco`` draws no mutant from the lines of the
+change, and leaves five survivors, all of the table above: the power
+unit's ``im_low_sq_q[1]``, the saturation compare, ``ws_wr_addr``, the
+forward passes that also write the spectrum store, and ``half``. The lines
+of the change are held by the 21 directed mutants of ``make eco-mutants``
+(``tests/cases/eco_mutants/mutants.toml``), each of which the threshold run
+catches.
+
 
-7 Running
+8 Running
 =========
 
 The testbench is built with Verilator from the project's root. The SRAM
@@ -278,7 +366,7 @@ write into the old word and so breaks every read-modify-write of the
 accumulators.
 
 
-8 Clock Gating Testbench
+9 Clock Gating Testbench
 ========================
 
 ``fluke_corr_gating_tb`` in ``gating/`` checks the two clock gates, whose
diff --git a/tb/fluke_corr_tb.sv b/tb/fluke_corr_tb.sv
index 091e60b..9102314 100644
--- a/tb/fluke_corr_tb.sv
+++ b/tb/fluke_corr_tb.sv
@@ -10,6 +10,10 @@ module fluke_corr_tb;
   // Constants
   // ===========================================================================
 
+  // The bench runs from the project's root and reads the cases that the patched model wrote
+  // into the copy.
+  localparam string CASE_ROOT       = "build/eco/src/tests/cases/";
+
   localparam int  MAX_BEATS         = 65536;
   localparam int  MAX_DETECTIONS    = 4096;
   localparam real RING_PERIOD_NS    = 10.0;
@@ -32,12 +36,24 @@ module fluke_corr_tb;
   localparam int  LATE_CODE_CYCLES    = 7;
   localparam int  IN_RESET_CYCLES     = 2;
 
+  // Clk edges from the ring edge at which the request rises to the access, and from the compare
+  // edge to the rise of det_tvalid with the output buffer empty.
+  localparam int  REQUEST_TO_ACCESS   = 4;
+  localparam int  COMPARE_TO_VALID    = 7;
+
+  // Compare edge trials: a calibration write well before the compare, writes at these offsets
+  // from the compare edge, and an integration without a write.
+  localparam int  EDGE_TRIALS         = 5;
+  localparam int  EDGE_OFFSETS [1:3]  = '{-1, 0, 1};
+  localparam int  CALIBRATION_STEPS   = 100;
+
   localparam logic [7:0] REG_CTRL       = 8'h00;
   localparam logic [7:0] REG_INTEG      = 8'h01;
   localparam logic [7:0] REG_STATUS     = 8'h02;
   localparam logic [7:0] REG_ERRORS     = 8'h03;
   localparam logic [7:0] REG_CODE_INDEX = 8'h04;
   localparam logic [7:0] REG_CODE_DATA  = 8'h05;
+  localparam logic [7:0] REG_THRESHOLD  = 8'h06;
 
   localparam logic [1:0] STATUS_OK       = 2'b00;
   localparam logic [1:0] STATUS_NO_REG   = 2'b01;
@@ -125,6 +141,7 @@ module fluke_corr_tb;
   logic [31:0]  case_code     [0:255];
   logic [99:0]  case_beats    [0:MAX_BEATS-1];
   logic [127:0] case_expected [0:MAX_DETECTIONS-1];
+  logic [31:0]  case_thresholds [0:MAX_DETECTIONS/2-1];
   int           case_integ_m1;
   int           case_beat_count;
   int           case_det_count;
@@ -180,8 +197,9 @@ module fluke_corr_tb;
   endtask
 
   function automatic string detection_text(input logic [127:0] d);
-    return $sformatf("pixel %0d doppler %0d lag %0d power %0d left %0d right %0d seq %0d",
-                     d[107], d[106:104], d[103:96], d[31:0], d[63:32], d[95:64], d[127:112]);
+    return $sformatf("pixel %0d doppler %0d lag %0d power %0d left %0d right %0d above %0d seq %0d",
+                     d[107], d[106:104], d[103:96], d[31:0], d[63:32], d[95:64], d[108],
+                     d[127:112]);
   endfunction
 
   // ===========================================================================
@@ -409,6 +427,8 @@ module fluke_corr_tb;
   int              det_limit;
   bit              det_prefix;
   longint unsigned det_at [0:MAX_DETECTIONS-1];
+  longint unsigned det_offered_at [0:MAX_DETECTIONS-1];
+  bit              det_shown;
   logic [127:0]    det_held_data;
   bit              det_held;
 
@@ -440,6 +460,15 @@ module fluke_corr_tb;
     det_held      = rst_n === 1'b1 && det_tvalid === 1'b1 && det_tready !== 1'b1;
     det_held_data = det_tdata;
 
+    // The values sampled here were set at the edge before.
+    if (rst_n !== 1'b1) begin
+      det_shown = 1'b0;
+    end else if (det_tvalid === 1'b1 && !det_shown) begin
+      if (det_count < MAX_DETECTIONS)
+        det_offered_at[det_count] = cycle - 1;
+      det_shown = 1'b1;
+    end
+
     // compare in order
     if (rst_n === 1'b1 && det_tvalid === 1'b1 && det_tready === 1'b1) begin
       int limit;
@@ -453,6 +482,7 @@ module fluke_corr_tb;
       if (det_count < MAX_DETECTIONS)
         det_at[det_count] = cycle;
       det_count++;
+      det_shown = 1'b0;
     end
   end
 
@@ -640,7 +670,7 @@ module fluke_corr_tb;
 
   task automatic load_case(input string name);
     string folder;
-    folder    = {"tests/cases/", name, "/"};
+    folder    = {CASE_ROOT, name, "/"};
     case_name = name;
     foreach (case_config[i])
       case_config[i] = 32'hffff_ffff;
@@ -648,6 +678,7 @@ module fluke_corr_tb;
     $readmemh({folder, "code.hex"}, case_code);
     $readmemh({folder, "beats.hex"}, case_beats);
     $readmemh({folder, "expected.hex"}, case_expected);
+    $readmemh({folder, "thresholds.hex"}, case_thresholds);
     case_integ_m1   = int'(case_config[0]);
     case_beat_count = int'(case_config[1]);
     case_det_count  = int'(case_config[2]);
@@ -699,6 +730,7 @@ module fluke_corr_tb;
     if (reload)
       load_code();
     reg_write(REG_INTEG, case_integ_m1);
+    reg_write(REG_THRESHOLD, case_thresholds[0]);
     begin_detections(case_det_count);
     begin_period_log();
     det_ready_mode = ready_mode;
@@ -971,7 +1003,7 @@ module fluke_corr_tb;
     logic [1:0]  status;
     logic [31:0] data;
     logic [7:0]  unknown_addresses [0:3];
-    unknown_addresses = '{8'h06, 8'h07, 8'h3f, 8'hff};
+    unknown_addresses = '{8'h07, 8'h08, 8'h3f, 8'hff};
     group_begin("registers");
     reg_expect(REG_CTRL, 32'd0, "CTRL reset value");
     reg_expect(REG_INTEG, 32'd0, "INTEG reset value");
@@ -1307,6 +1339,303 @@ module fluke_corr_tb;
     group_end($sformatf("%0d detections", det_count));
   endtask
 
+  // ===========================================================================
+  // Detection threshold
+  // ===========================================================================
+
+  // Returns the clk edge at which the core performs the write, counted from the ring edge at
+  // which the request rises, one ring cycle after the node takes the last byte.
+  task automatic threshold_write(input logic [31:0] value, output longint unsigned performed);
+    fork
+      reg_write(REG_THRESHOLD, value);
+      begin
+        @(ring_request_sent);
+        @(posedge ring_clk);
+        repeat (REQUEST_TO_ACCESS) @(posedge clk);
+        performed = cycle;
+      end
+    join
+  endtask
+
+  // Aliases of 0x06 with one more address bit set must not reach THRESHOLD.
+  task automatic threshold_registers();
+    logic [1:0]  status;
+    logic [31:0] data;
+    logic [31:0] patterns [0:5];
+    logic [7:0]  unknown_addresses [0:7];
+    patterns          = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a,
+                          32'h8000_0001, 32'h7fff_fffe};
+    unknown_addresses = '{8'h07, 8'h08, 8'h0e, 8'h16, 8'h26, 8'h46, 8'h86, 8'hff};
+    group_begin("threshold register");
+    reg_expect(REG_THRESHOLD, 32'd0, "THRESHOLD reset value");
+    foreach (patterns[i]) begin
+      reg_write(REG_THRESHOLD, patterns[i]);
+      reg_expect(REG_THRESHOLD, patterns[i], $sformatf("THRESHOLD after writing %h", patterns[i]));
+    end
+
+    // writes to the other registers
+    reg_write(REG_THRESHOLD, 32'h3c96_69c3);
+    reg_write(REG_CTRL, 32'd0);
+    reg_write(REG_INTEG, 32'h0000_005a);
+    reg_write(REG_STATUS, 32'hffff_ffff);
+    reg_write(REG_ERRORS, 32'h0000_000f);
+    reg_write(REG_CODE_INDEX, 32'h0000_0021);
+    reg_write(REG_CODE_DATA, 32'h0001_0001);
+    reg_expect(REG_THRESHOLD, 32'h3c96_69c3, "THRESHOLD after writes to the other registers");
+    reg_write(REG_THRESHOLD, 32'hc369_963c);
+    reg_expect(REG_CTRL, 32'd0, "CTRL after a THRESHOLD write");
+    reg_expect(REG_INTEG, 32'h0000_005a, "INTEG after a THRESHOLD write");
+    reg_expect(REG_STATUS, 32'h1, "STATUS after a THRESHOLD write");
+    reg_expect(REG_ERRORS, 32'd0, "ERRORS after a THRESHOLD write");
+    reg_expect(REG_CODE_INDEX, 32'h0000_0022, "CODE_INDEX after a THRESHOLD write");
+
+    // unknown addresses
+    foreach (unknown_addresses[i]) begin
+      logic [7:0] address;
+      address = unknown_addresses[i];
+      reg_access(1'b0, address, 32'd0, status, data);
+      check(status === STATUS_NO_REG && data === 32'd0,
+            $sformatf("read of %h: status %b data %h", address, status, data));
+      reg_access(1'b1, address, 32'hffff_ffff, status, data);
+      check(status === STATUS_NO_REG, $sformatf("write of %h: status %b", address, status));
+    end
+    reg_expect(REG_THRESHOLD, 32'hc369_963c, "THRESHOLD after writes to unknown addresses");
+    reg_expect(REG_INTEG, 32'h0000_005a, "INTEG after writes to unknown addresses");
+    reg_expect(REG_CODE_INDEX, 32'h0000_0022, "CODE_INDEX after writes to unknown addresses");
+    reg_write(REG_INTEG, 32'd0);
+    reg_write(REG_CODE_INDEX, 32'd0);
+    reg_write(REG_THRESHOLD, 32'd0);
+    group_end();
+  endtask
+
+  // Each integration's THRESHOLD is written after the integration before has been offered, and
+  // must land before the integration's own compare edge.
+  task automatic threshold_values();
+    longint unsigned performed [0:MAX_DETECTIONS/2-1];
+    int              integrations;
+    load_case("threshold");
+    group_begin("detections threshold");
+    load_code();
+    reg_write(REG_INTEG, case_integ_m1);
+    threshold_write(case_thresholds[0], performed[0]);
+    begin_detections(case_det_count);
+    det_ready_mode = READY_ALWAYS;
+    reg_write(REG_CTRL, 32'd1);
+    stream_start(0, 0);
+    integrations = case_det_count / 2;
+    for (int i = 1; i < integrations; i++) begin
+      wait_detections(2 * i - 1, 3 * CYCLES_PER_PERIOD);
+      threshold_write(case_thresholds[i], performed[i]);
+    end
+    wait_stream_done();
+    wait_detections(case_det_count, case_timeout());
+    wait_cycles(300);
+    check(det_count == case_det_count, $sformatf("%0d detections, expected %0d", det_count,
+                                                 case_det_count));
+    for (int i = 1; i < integrations && 2 * i < det_count; i++)
+      check(performed[i] < det_offered_at[2 * i] - COMPARE_TO_VALID,
+            $sformatf("THRESHOLD of integration %0d written at edge %0d, compare edge %0d", i,
+                      performed[i], det_offered_at[2 * i] - COMPARE_TO_VALID));
+    check_errors(case_errors());
+    reg_write(REG_CTRL, 32'd0);
+    wait_idle();
+    group_end($sformatf("%0d detections", det_count));
+  endtask
+
+  // Integrations 1 and 3 are compared while the pair before is held in the output buffer, and
+  // THRESHOLD changes while they wait. Capture stalling for the last 1,000 cycles of the hold
+  // shows that the engine waits for the buffer.
+  task automatic threshold_hold();
+    longint unsigned hold_start;
+    longint unsigned window_start;
+    longint unsigned accepted_before;
+    longint unsigned stalled_before;
+    load_case("threshold_hold");
+    group_begin("threshold while a pair waits");
+    reg_write(REG_INTEG, case_integ_m1);
+    reg_write(REG_THRESHOLD, case_thresholds[0]);
+    begin_detections(case_det_count);
+    det_ready_mode = READY_LOW;
+    reg_write(REG_CTRL, 32'd1);
+    stream_start(0, 0);
+    for (int waiting = 1; waiting <= 3; waiting += 2) begin
+      check(case_thresholds[waiting] != case_thresholds[waiting + 1],
+            $sformatf("integration %0d: the case does not change THRESHOLD while it waits",
+                      waiting));
+      wait_det_valid(3 * CYCLES_PER_PERIOD);
+      hold_start   = cycle;
+      window_start = hold_start + HOLD_CYCLES - 1000;
+      wait_until_cycle(window_start);
+      accepted_before = beats_accepted;
+      stalled_before  = stall_cycles;
+      wait_until_cycle(hold_start + HOLD_CYCLES);
+      check(beats_accepted == accepted_before && stall_cycles - stalled_before == cycle - window_start,
+            $sformatf("integration %0d not waiting: %0d beats taken, smp_tready low %0d of %0d cycles",
+                      waiting, beats_accepted - accepted_before, stall_cycles - stalled_before,
+                      cycle - window_start));
+      reg_write(REG_THRESHOLD, case_thresholds[waiting + 1]);
+      det_ready_mode = READY_ALWAYS;
+      wait_detections(2 * waiting + 2, CYCLES_PER_PERIOD);
+      det_ready_mode = READY_LOW;
+    end
+    det_ready_mode = READY_ALWAYS;
+    wait_stream_done();
+    wait_detections(case_det_count, case_timeout());
+    wait_cycles(300);
+    check(det_count == case_det_count, $sformatf("%0d detections, expected %0d", det_count,
+                                                 case_det_count));
+    check_errors(case_errors());
+    reg_write(REG_CTRL, 32'd0);
+    wait_idle();
+    group_end($sformatf("%0d detections", det_count));
+  endtask
+
+  // One pair at a time from an idle engine, so that every integration has the same latency. The
+  // first trial measures it with an early write, and the next three place their writes one cycle
+  // before, at and one cycle after the compare edge by delaying the stream against the ring
+  // clock. The last trial writes nothing and must use the value written one cycle late.
+  task automatic threshold_edge();
+    int              ratio;
+    int              lead;
+    int              need;
+    int              steps;
+    int              delay;
+    int              offset;
+    bit              targeted;
+    bit              early;
+    logic [31:0]     written;
+    logic [31:0]     value;
+    longint unsigned align;
+    longint unsigned launch;
+    longint unsigned performed;
+    longint unsigned compare_edge;
+    load_case("threshold_edge");
+    group_begin("threshold compare edge");
+    ratio = $rtoi(ring_period / clk_period + 0.5);
+    if (ring_period - ratio * clk_period > 0.001 || ratio * clk_period - ring_period > 0.001
+        || case_det_count != 2 * EDGE_TRIALS) begin
+      fail($sformatf("edge trials need whole clk cycles per ring cycle (%0.3f ns) and %0d pairs",
+                     clk_period, EDGE_TRIALS));
+      group_end();
+      return;
+    end
+    reg_write(REG_INTEG, case_integ_m1);
+    written = ~case_thresholds[0];
+    reg_write(REG_THRESHOLD, written);
+    begin_detections(case_det_count);
+    det_ready_mode = READY_ALWAYS;
+    reg_write(REG_CTRL, 32'd1);
+    lead = 0;
+    for (int trial = 0; trial < EDGE_TRIALS; trial++) begin
+      targeted = trial >= 1 && trial <= 3;
+      offset   = targeted ? EDGE_OFFSETS[trial] : 0;
+      early    = !targeted || offset < 0;
+
+      // value and plan against the case
+      value = early ? case_thresholds[trial] : case_thresholds[trial + 1];
+      if (trial == EDGE_TRIALS - 1)
+        check(case_thresholds[trial] == written,
+              $sformatf("trial %0d: case threshold %h, last written %h", trial,
+                        case_thresholds[trial], written));
+      else
+        check(value != written && case_thresholds[trial] == (early ? value : written),
+              $sformatf("trial %0d: case threshold %h does not fit a write of %h over %h", trial,
+                        case_thresholds[trial], value, written));
+
+      // stream start against the ring clock
+      if (trial == 0) begin
+        steps = CALIBRATION_STEPS;
+        delay = 0;
+      end else begin
+        need  = offset + lead;
+        steps = (need + ratio - 1) / ratio;
+        delay = steps * ratio - need;
+      end
+      @(negedge ring_clk);
+      align = cycle;
+      repeat (delay) @(negedge clk);
+      stream_start(0, 2);
+
+      if (trial < EDGE_TRIALS - 1) begin
+        repeat (steps) @(negedge ring_clk);
+        launch = cycle;
+        threshold_write(value, performed);
+        written = value;
+      end
+      wait_detections(2 * trial + 2, 3 * CYCLES_PER_PERIOD);
+      wait_cycles(300);
+      compare_edge = det_offered_at[2 * trial] - COMPARE_TO_VALID;
+
+      // The latency from the stream start to the compare edge, less that from the launch to the
+      // write, gives the launch for every offset.
+      if (trial == 0) begin
+        lead = int'(compare_edge - align) - int'(performed - launch);
+        check(performed + 100 < compare_edge,
+              $sformatf("calibration write at edge %0d, compare edge %0d", performed,
+                        compare_edge));
+      end else if (targeted) begin
+        check(longint'(performed) - longint'(compare_edge) == offset,
+              $sformatf("trial %0d: write at edge %0d, compare edge %0d, planned offset %0d", trial,
+                        performed, compare_edge, offset));
+        $display("NOTE   trial %0d: THRESHOLD written at edge %0d, compare edge %0d", trial,
+                 performed, compare_edge);
+      end
+    end
+    check(det_count == case_det_count, $sformatf("%0d detections, expected %0d", det_count,
+                                                 case_det_count));
+    check_errors(case_errors());
+    reg_write(REG_CTRL, 32'd0);
+    wait_idle();
+    group_end($sformatf("lead %0d cycles", lead));
+  endtask
+
+  // The first access after each core reset is sent at once. The held pair is discarded, and the
+  // next integration is compared with the reset value.
+  task automatic threshold_reset();
+    load_case("threshold_edge");
+    group_begin("threshold after core reset");
+    reg_write(REG_INTEG, case_integ_m1);
+    reg_write(REG_THRESHOLD, 32'hc3a5_5a3c);
+    begin_detections(0);
+    det_ready_mode = READY_LOW;
+    reg_write(REG_CTRL, 32'd1);
+    stream_start(0, 2);
+    wait_det_valid(3 * CYCLES_PER_PERIOD);
+    wait_stream_done();
+    @(posedge clk);
+    #(0.3 * clk_period);
+    core_reset_pulse(CORE_RESET_CYCLES);
+    reg_expect(REG_THRESHOLD, 32'd0, "THRESHOLD read in the first ring cycle after core reset");
+
+    begin_detections(2);
+    det_ready_mode = READY_ALWAYS;
+    reg_write(REG_CTRL, 32'd1);
+    stream_start(0, 2);
+    wait_stream_done();
+    wait_detections(2, 3 * CYCLES_PER_PERIOD);
+    wait_cycles(300);
+    check(det_count == 2, $sformatf("%0d detections after the reset, expected 2", det_count));
+    reg_write(REG_CTRL, 32'd0);
+    wait_idle();
+
+    @(posedge clk);
+    #(0.3 * clk_period);
+    core_reset_pulse(CORE_RESET_CYCLES);
+    reg_write(REG_THRESHOLD, 32'h3c5a_a5c3);
+    reg_expect(REG_THRESHOLD, 32'h3c5a_a5c3,
+               "THRESHOLD written in the first ring cycle after core reset");
+    check_errors(32'd0);
+    group_end();
+  endtask
+
+  task automatic run_threshold();
+    threshold_registers();
+    threshold_values();
+    threshold_hold();
+    threshold_edge();
+    threshold_reset();
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
@@ -1337,6 +1666,7 @@ module fluke_corr_tb;
     det_stall_left = 0;
     det_valid_seen = 1'b0;
     det_held       = 1'b0;
+    det_shown      = 1'b0;
     det_count      = 0;
     det_limit      = 0;
     det_prefix     = 1'b0;
@@ -1406,6 +1736,9 @@ module fluke_corr_tb;
     end else if (test_name == "resets") begin
       watchdog_limit = watchdog_limit + 200000;
       run_resets();
+    end else if (test_name == "threshold") begin
+      watchdog_limit = watchdog_limit + 100000;
+      run_threshold();
     end else begin
       fail({"unknown test ", test_name});
     end
