// =============================================================================
// engine_tb.sv
// Unit testbench for the transform engine
// =============================================================================

module engine_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int RESET_CYCLES      = 32;
  localparam int FIRST_PERIODS     = 8;
  localparam int LATER_PERIODS     = 3;
  localparam int INTEG_LEN_M1      = 1;
  localparam int STALL_PERIODS     = 2;
  localparam int BUSY_PERIOD       = 3;
  localparam int BUSY_CYCLES       = 200;
  localparam int STOP_DELAY        = 2000;
  localparam int TIMEOUT_CYCLES    = 200000;
  localparam int LANE_DRAIN        = 16;
  localparam int VALUES_PER_PASS   = 64;
  localparam int VALUES_PER_PERIOD = 2 * 8 * VALUES_PER_PASS;
  localparam int WORK_PASSES       = 70;

  // ---------------------------------------------------------------------------
  // Clocks and clock gates
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic eng_clk;
  logic lane_clk;
  logic eng_clk_en;
  logic lane_clk_en;
  logic eng_gate;
  logic lane_gate;

  always #0.5 clk = !clk;

  // latch and AND, as in the integrated clock gate
  always_latch begin
    if (!clk) begin
      eng_gate  = eng_clk_en;
      lane_gate = lane_clk_en;
    end
  end

  assign eng_clk  = clk && eng_gate;
  assign lane_clk = clk && lane_gate;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [127:0] sample_init   [256];
  logic [127:0] spectrum_init [256];
  logic [127:0] lane_expected [2048];
  logic [255:0] code_init     [64];
  logic [33:0]  twiddle_expected [384];
  logic [127:0] work_expected [16384];
  string        vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "engine_tb: +vectors=DIR missing");
    end
    $readmemh({vectors, "/samples.hex"}, sample_init);
    $readmemh({vectors, "/spectrum.hex"}, spectrum_init);
    $readmemh({vectors, "/lanes.hex"}, lane_expected);
    $readmemh({vectors, "/code.hex"}, code_init);
    $readmemh({vectors, "/twiddle.hex"}, twiddle_expected);
    $readmemh({vectors, "/work.hex"}, work_expected);
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic             ctrl_enable = 1'b0;
  logic             peak_busy   = 1'b0;
  logic             seq_idle;
  logic             seq_running;
  logic [1:0]       cap_ready;
  logic [1:0]       cap_half;
  logic [1:0]       eng_release;
  logic             eng_discard;
  logic             smp_rd_en;
  logic [7:0]       smp_rd_addr;
  logic             smp_rd_grant;
  logic [127:0]     smp_rd_data;
  logic             spec_ce;
  logic             spec_we;
  logic [7:0]       spec_addr;
  logic [127:0]     spec_wr_data;
  logic [127:0]     spec_rd_data;
  logic             ws_rd_en;
  logic [6:0]       ws_rd_addr;
  logic [127:0]     ws_rd_data;
  logic             ws_wr_en;
  logic [6:0]       ws_wr_addr;
  logic [127:0]     ws_wr_data;
  logic             code_rd_en;
  logic [5:0]       code_rd_addr;
  logic [255:0]     code_rd_data;
  logic             ln_valid;
  logic [3:0][31:0] ln_data;
  logic             ln_pixel;
  logic [2:0]       ln_doppler;
  logic [5:0]       ln_index;
  logic             ln_first;
  logic             ln_last;
  logic [15:0]      ln_seq;

  fc_engine dut (
    .clk          (clk),
    .eng_clk      (eng_clk),
    .rst          (rst),
    .ctrl_enable  (ctrl_enable),
    .integ_len_m1 (8'(INTEG_LEN_M1)),
    .peak_busy    (peak_busy),
    .seq_idle     (seq_idle),
    .seq_running  (seq_running),
    .eng_clk_en   (eng_clk_en),
    .lane_clk_en  (lane_clk_en),
    .cap_ready    (cap_ready),
    .cap_half     (cap_half),
    .eng_release  (eng_release),
    .eng_discard  (eng_discard),
    .smp_rd_en    (smp_rd_en),
    .smp_rd_addr  (smp_rd_addr),
    .smp_rd_grant (smp_rd_grant),
    .smp_rd_data  (smp_rd_data),
    .spec_ce      (spec_ce),
    .spec_we      (spec_we),
    .spec_addr    (spec_addr),
    .spec_wr_data (spec_wr_data),
    .spec_rd_data (spec_rd_data),
    .ws_rd_en     (ws_rd_en),
    .ws_rd_addr   (ws_rd_addr),
    .ws_rd_data   (ws_rd_data),
    .ws_wr_en     (ws_wr_en),
    .ws_wr_addr   (ws_wr_addr),
    .ws_wr_data   (ws_wr_data),
    .code_rd_en   (code_rd_en),
    .code_rd_addr (code_rd_addr),
    .code_rd_data (code_rd_data),
    .ln_valid     (ln_valid),
    .ln_data      (ln_data),
    .ln_pixel     (ln_pixel),
    .ln_doppler   (ln_doppler),
    .ln_index     (ln_index),
    .ln_first     (ln_first),
    .ln_last      (ln_last),
    .ln_seq       (ln_seq)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // sample store, read side only, since the capture stand-in writes no data
  logic [127:0] sample_mem [256];

  initial begin
    #0.1;
    sample_mem = sample_init;
  end

  always @(posedge clk) begin
    if (smp_rd_en && smp_rd_grant) begin
      smp_rd_data <= sample_mem[smp_rd_addr];
    end else begin
      smp_rd_data <= 'x;
    end
  end

  // spectrum store, single port
  logic [127:0] spectrum_mem [256];

  always @(posedge clk) begin
    if (spec_ce && spec_we) begin
      spectrum_mem[spec_addr] <= spec_wr_data;
    end
    if (spec_ce && !spec_we) begin
      spec_rd_data <= spectrum_mem[spec_addr];
    end else begin
      spec_rd_data <= 'x;
    end
  end

  // working store, two register files side by side
  fc_regfile_128x64 u_ws_mem0 (
    .clk     (clk),
    .wr_en   (ws_wr_en),
    .wr_addr (ws_wr_addr),
    .wr_data (ws_wr_data[63:0]),
    .rd_en   (ws_rd_en),
    .rd_addr (ws_rd_addr),
    .rd_data (ws_rd_data[63:0])
  );

  fc_regfile_128x64 u_ws_mem1 (
    .clk     (clk),
    .wr_en   (ws_wr_en),
    .wr_addr (ws_wr_addr),
    .wr_data (ws_wr_data[127:64]),
    .rd_en   (ws_rd_en),
    .rd_addr (ws_rd_addr),
    .rd_data (ws_rd_data[127:64])
  );

  // code store, loaded through its port while the engine is idle
  logic         loader_ce   = 1'b0;
  logic [5:0]   loader_addr = 6'd0;
  logic [255:0] loader_data = '0;

  fc_ram_64x256 u_code_mem (
    .clk   (clk),
    .ce    (seq_idle ? loader_ce : code_rd_en),
    .we    (seq_idle && loader_ce),
    .addr  (seq_idle ? loader_addr : code_rd_addr),
    .wdata (loader_data),
    .rdata (code_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Capture stand-in
  // ---------------------------------------------------------------------------

  // Each pixel holds up to two stored periods in halves 0 and 1, and half h
  // always holds data set h. A released half is refilled at the full input
  // rate, one beat per cycle, which takes the sample port from the engine.
  int          stored [2]    = '{0, 0};
  logic [1:0]  oldest        = 2'b00;
  logic        fill          = 1'b0;
  int          refill_pixel  = -1;
  int          refill_count  = 0;
  int          refill_queue [$];
  logic        random_stalls = 1'b0;
  logic        cap_wr_en;
  logic        steal;

  assign cap_ready[0]  = stored[0] > 0;
  assign cap_ready[1]  = stored[1] > 0;
  assign cap_half      = oldest;
  assign cap_wr_en     = refill_pixel >= 0 || steal;
  assign smp_rd_grant  = !cap_wr_en;

  always @(posedge clk) begin
    steal <= random_stalls && refill_pixel < 0 && ($urandom_range(3) == 0);
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (eng_release[pixel] && !rst) begin
        stored[pixel] <= stored[pixel] - 1;
        oldest[pixel] <= !oldest[pixel];
        refill_queue.push_back(pixel);
      end
    end
    if (refill_pixel >= 0 && refill_count == VALUES_PER_PASS - 1) begin
      stored[refill_pixel] <= stored[refill_pixel] + 1;
      refill_pixel <= -1;
    end else if (refill_pixel >= 0) begin
      refill_count <= refill_count + 1;
    end else if (refill_queue.size() > 0) begin
      refill_pixel <= refill_queue.pop_front();
      refill_count <= 0;
    end
    if (fill) begin
      stored[0] <= 2;
      stored[1] <= 2;
    end
    if (eng_discard && !rst) begin
      stored[0]    <= 0;
      stored[1]    <= 0;
      oldest       <= 2'b00;
      refill_pixel <= -1;
      refill_queue.delete();
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int          errors            = 0;
  int          lane_checked      = 0;
  int          lane_mismatch     = 0;
  int          spectrum_checked  = 0;
  int          spectrum_mismatch = 0;
  int          period_count      = 0;
  int          session_period    = 0;
  int          value_count       = 0;
  int          release_count [2] = '{0, 0};
  int          discard_count     = 0;
  logic [1:0]  data_set;
  logic        ln_valid_q        = 1'b0;
  logic        spectrum_seen     = 1'b0;
  logic        new_session       = 1'b0;
  logic        never_idle        = 1'b0;
  longint      cycle             = 0;
  longint      release_cycle [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 100000) begin
      $display("engine_tb: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    ln_valid_q <= ln_valid;
  end

  // data set of each pixel, from the half in its first sample read
  always @(posedge clk) begin
    if (smp_rd_en && smp_rd_grant && smp_rd_addr[5:0] == 6'd0) begin
      data_set[smp_rd_addr[6]] <= smp_rd_addr[7];
      if (smp_rd_addr[7] != oldest[smp_rd_addr[6]]) begin
        fail("sample read from a half that is not the oldest");
      end
    end
    if (never_idle && seq_idle) begin
      fail("idle while enable only toggled");
    end
    if (smp_rd_en && peak_busy) begin
      fail("period started while the peak search was busy");
    end
  end

  // release once per pixel and period, pixel 0 first
  always @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (eng_release[pixel] && !rst) begin
        release_count[pixel] <= release_count[pixel] + 1;
        if (release_count[pixel] != (pixel == 0 ? period_count : release_count[0] - 1)) begin
          fail($sformatf("release of pixel %0d out of order", pixel));
        end
      end
    end
    if (eng_release[0] && !rst) begin
      release_cycle.push_back(cycle);
    end
    if (eng_discard && !rst) begin
      discard_count <= discard_count + 1;
    end
  end

  // spectrum store against the model once its period's writes have ended
  always @(posedge clk) begin
    if (spec_ce && spec_we) begin
      spectrum_seen <= 1'b0;
    end
    if (spec_ce && !spec_we && !spectrum_seen && !rst) begin
      spectrum_seen <= 1'b1;
      for (int pixel = 0; pixel < 2; pixel++) begin
        for (int word = 0; word < 64; word++) begin
          spectrum_checked++;
          if (spectrum_mem[{spec_addr[7], 1'(pixel), 6'(word)}] !== spectrum_init[{data_set[pixel], 1'(pixel), 6'(word)}]) begin
            spectrum_mismatch++;
            fail($sformatf("spectrum pixel %0d word %0d", pixel, word));
          end
        end
      end
    end
    if (dut.spectrum_read && dut.spectrum_write) begin
      fail("spectrum read and write in one cycle");
    end
  end

  // Every period writes the working store in 70 passes of 64 words: forward
  // passes 0 to 2, then the multiply pass and inverse passes 0 to 2 of each
  // Doppler bin, each for pixel 0 and then pixel 1. Model table n holds the
  // content after write pass 2 n + pixel.
  int work_writes   = 0;
  int work_checked  = 0;
  int work_mismatch = 0;
  int work_pass;

  assign work_pass = work_writes / VALUES_PER_PASS;

  always @(posedge clk) begin
    if (ws_wr_en && !rst) begin
      work_checked++;
      if (ws_wr_addr[6] != 1'(work_pass % 2)) begin
        fail($sformatf("working store write pass %0d to pixel %0d", work_pass, ws_wr_addr[6]));
      end
      if (ws_wr_data !== work_expected[{data_set[ws_wr_addr[6]], ws_wr_addr[6], 6'(work_pass / 2), ws_wr_addr[5:0]}]) begin
        work_mismatch++;
        fail($sformatf("working store pass %0d word %0d", work_pass, ws_wr_addr[5:0]));
      end
      work_writes <= (work_writes + 1) % (WORK_PASSES * VALUES_PER_PASS);
    end
  end

  // no unknown control output after reset, for the four-state simulators
  always @(posedge clk) begin
    if (!rst && $isunknown({ln_valid, eng_release, eng_discard, seq_idle, seq_running, eng_clk_en, lane_clk_en,
                            smp_rd_en, ws_rd_en, ws_wr_en, spec_ce, spec_we, code_rd_en})) begin
      fail("unknown control output");
    end
    if (!rst && $isunknown({smp_rd_addr, ws_rd_addr, ws_wr_addr, spec_addr, code_rd_addr, ln_pixel, ln_doppler,
                            ln_index, ln_first, ln_last, ln_seq})) begin
      fail("unknown address or lane tag");
    end
  end

  // lanes' clock from each lane value until LANE_DRAIN cycles after it
  int lane_quiet = LANE_DRAIN + 1;

  always @(posedge clk) begin
    lane_quiet <= ln_valid ? 0 : lane_quiet + 1;
    if (!rst && (ln_valid || lane_quiet < LANE_DRAIN) && !lane_clk_en) begin
      fail("lanes' clock gate closed with lane values in flight");
    end
  end

  // every lane value in order against the model
  int     expected_doppler;
  int     expected_pixel;
  int     expected_index;
  logic   expected_first;
  logic   expected_last;
  int     expected_seq;

  assign expected_doppler = value_count / (2 * VALUES_PER_PASS);
  assign expected_pixel   = (value_count / VALUES_PER_PASS) % 2;
  assign expected_index   = value_count % VALUES_PER_PASS;
  assign expected_first   = session_period % (INTEG_LEN_M1 + 1) == 0;
  assign expected_last    = session_period % (INTEG_LEN_M1 + 1) == INTEG_LEN_M1;
  assign expected_seq     = session_period / (INTEG_LEN_M1 + 1);

  always @(posedge clk) begin
    if (ln_valid && !rst) begin
      lane_checked++;
      if (ln_doppler != 3'(expected_doppler) || ln_pixel != 1'(expected_pixel) || ln_index != 6'(expected_index)) begin
        fail($sformatf("lane order: got d %0d pixel %0d c %0d, expected d %0d pixel %0d c %0d",
                       ln_doppler, ln_pixel, ln_index, expected_doppler, expected_pixel, expected_index));
      end
      if (ln_first != expected_first || ln_last != expected_last || ln_seq != 16'(expected_seq)) begin
        fail($sformatf("integration flags first %0d last %0d seq %0d", ln_first, ln_last, ln_seq));
      end
      if (expected_index != 0 && !ln_valid_q) begin
        fail("gap inside a last inverse pass");
      end
      if (ln_data !== lane_expected[{data_set[ln_pixel], ln_pixel, ln_doppler, ln_index}]) begin
        lane_mismatch++;
        fail($sformatf("lane data pixel %0d d %0d c %0d: got %h expected %h", ln_pixel, ln_doppler, ln_index,
                       ln_data, lane_expected[{data_set[ln_pixel], ln_pixel, ln_doppler, ln_index}]));
      end
      if (value_count == VALUES_PER_PERIOD - 1) begin
        value_count    <= 0;
        period_count   <= period_count + 1;
        session_period <= session_period + 1;
      end else begin
        value_count <= value_count + 1;
      end
    end
    if (new_session) begin
      session_period <= 0;
    end
  end

  // every twiddle operand, since transform values stay far below the range
  // where the inverse W(64) rounding shows
  logic [5:0]       table_index   = 6'd0;
  logic             table_inverse = 1'b0;
  logic [2:0][32:0] table_entry;
  logic [3:0][33:0] table_operand;
  int               table_mismatch = 0;

  fc_eng_twiddle_rom u_table (
    .index   (table_index),
    .twiddle (table_entry)
  );

  fc_eng_operand u_table_operand (
    .clk      (clk),
    .multiply (1'b0),
    .inverse  (table_inverse),
    .twiddle  (table_entry),
    .code     ('0),
    .operand  (table_operand)
  );

  task automatic check_twiddles();
    for (int inverse = 0; inverse < 2; inverse++) begin
      for (int index = 0; index < 64; index++) begin
        table_index   <= 6'(index);
        table_inverse <= 1'(inverse);
        @(posedge clk);
        @(negedge clk);
        for (int lane = 1; lane < 4; lane++) begin
          if (table_operand[lane] !== twiddle_expected[192 * inverse + 64 * (lane - 1) + index]) begin
            table_mismatch++;
            fail($sformatf("twiddle q %0d index %0d inverse %0d: got %h", lane, index, inverse,
                           table_operand[lane]));
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic wait_periods(input int count);
    int target;
    int waited;
    target = period_count + count;
    waited = 0;
    while (period_count < target && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) begin
      fail("timeout waiting for periods");
    end
  endtask

  task automatic start_session();
    new_session <= 1'b1;
    @(posedge clk);
    new_session <= 1'b0;
    fill_capture();
    ctrl_enable <= 1'b1;
  endtask

  task automatic fill_capture();
    fill <= 1'b1;
    @(posedge clk);
    fill <= 1'b0;
  endtask

  real mean_cycles;
  int  measured;

  initial begin
    check_twiddles();
    repeat (RESET_CYCLES) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (!seq_idle) begin
      fail("not idle after reset");
    end

    // code load through the port
    for (int word = 0; word < 64; word++) begin
      loader_ce   <= 1'b1;
      loader_addr <= 6'(word);
      loader_data <= code_init[word];
      @(posedge clk);
    end
    loader_ce <= 1'b0;
    @(posedge clk);

    // a stop with no period running discards at once
    ctrl_enable <= 1'b1;
    repeat (20) @(posedge clk);
    if (seq_idle) begin
      fail("idle while enabled");
    end
    ctrl_enable <= 1'b0;
    repeat (5) @(posedge clk);
    if (discard_count != 1 || !seq_idle) begin
      fail("stop without a running period");
    end

    // first session, stalls in the first periods, a busy peak search once
    random_stalls <= 1'b1;
    fill_capture();
    ctrl_enable <= 1'b1;
    wait_periods(STALL_PERIODS);
    random_stalls <= 1'b0;
    wait_periods(BUSY_PERIOD + 1 - STALL_PERIODS);
    repeat (4) @(posedge clk);
    peak_busy <= 1'b1;
    repeat (BUSY_CYCLES) @(posedge clk);
    peak_busy <= 1'b0;
    wait_periods(FIRST_PERIODS - BUSY_PERIOD - 1);

    // stop in the middle of a period, which must still finish
    @(posedge eng_release[1]);
    repeat (STOP_DELAY) @(posedge clk);
    ctrl_enable <= 1'b0;
    wait_periods(1);
    repeat (200) @(posedge clk);
    if (discard_count != 2) begin
      fail($sformatf("%0d discard pulses after the stop", discard_count));
    end
    if (!seq_idle || seq_running) begin
      fail("not idle after the stop");
    end

    // a restart begins a new integration numbered 0
    start_session();
    wait_periods(1);

    // Enable falls and rises within a period. The period finishes, its
    // stored samples are dropped, and the next one starts a new integration
    // without passing through idle.
    @(posedge eng_release[1]);
    repeat (STOP_DELAY) @(posedge clk);
    never_idle  <= 1'b1;
    ctrl_enable <= 1'b0;
    repeat (10) @(posedge clk);
    ctrl_enable <= 1'b1;
    wait_periods(1);
    repeat (LANE_DRAIN + 10) @(posedge clk);
    if (discard_count != 3) begin
      fail($sformatf("%0d discard pulses after the enable toggle", discard_count));
    end
    start_session();
    wait_periods(1);
    never_idle <= 1'b0;
    repeat (100) @(posedge clk);

    // periods after the busy peak search, at the full input rate
    measured    = 0;
    mean_cycles = 0.0;
    for (int period = BUSY_PERIOD + 2; period < FIRST_PERIODS; period++) begin
      mean_cycles += real'(release_cycle[period] - release_cycle[period - 1]);
      measured++;
    end
    mean_cycles /= measured;

    $display("engine_tb: periods %0d, lane values %0d checked, %0d mismatches", period_count, lane_checked,
             lane_mismatch);
    $display("engine_tb: spectrum words %0d checked, %0d mismatches", spectrum_checked, spectrum_mismatch);
    $display("engine_tb: working store writes %0d checked, %0d mismatches", work_checked, work_mismatch);
    $display("engine_tb: twiddle operands 384 checked, %0d mismatches", table_mismatch);
    $display("FIGURE period_cycles %0.1f", mean_cycles);
    if (lane_checked != period_count * VALUES_PER_PERIOD || period_count != FIRST_PERIODS + 1 + LATER_PERIODS) begin
      fail("lane value count");
    end
    if (work_checked - work_writes != period_count * WORK_PASSES * VALUES_PER_PASS) begin
      fail("working store write count");
    end
    if (errors == 0) begin
      $display("engine_tb: PASS");
    end else begin
      $display("engine_tb: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES * 4) @(posedge clk);
    $display("engine_tb: FAIL, global timeout");
    $fatal(1);
  end

endmodule
