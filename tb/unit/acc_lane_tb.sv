// =============================================================================
// acc_lane_tb.sv
// Unit testbench of the power and accumulate lane
// =============================================================================

module acc_lane_tb;

  localparam int           LANE       = 2;
  localparam logic [127:0] IDLE_DATA  = {4{32'hA5A5_5A5A}};
  localparam int           READ_DELAY = 3;
  localparam int           PEAK_DELAY = 5;
  localparam int           LOOP       = 5;

  // ---------------------------------------------------------------------------
  // Clock, reset and device
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         ln_valid   = 1'b0;
  logic [31:0]  ln_data    = '0;
  logic         ln_pixel   = 1'b0;
  logic [2:0]   ln_doppler = '0;
  logic [5:0]   ln_index   = '0;
  logic         ln_first   = 1'b0;
  logic         ln_last    = 1'b0;
  logic         nb_req     = 1'b0;
  logic [7:0]   nb_addr    = '0;
  logic [127:0] nb_data;
  logic         acc_ce;
  logic         acc_we;
  logic [7:0]   acc_addr;
  logic [127:0] acc_wdata;
  logic [127:0] acc_rdata;
  logic         pk_valid;
  logic [31:0]  pk_value;
  logic [7:0]   pk_lag;
  logic         pk_pixel;
  logic [2:0]   pk_doppler;
  logic         pk_last;

  always #500ps clk = !clk;

  fc_lane #(
    .LANE_INDEX (LANE)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .ln_valid   (ln_valid),
    .ln_data    (ln_data),
    .ln_pixel   (ln_pixel),
    .ln_doppler (ln_doppler),
    .ln_index   (ln_index),
    .ln_first   (ln_first),
    .ln_last    (ln_last),
    .nb_req     (nb_req),
    .nb_addr    (nb_addr),
    .nb_data    (nb_data),
    .acc_ce     (acc_ce),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata),
    .pk_valid   (pk_valid),
    .pk_value   (pk_value),
    .pk_lag     (pk_lag),
    .pk_pixel   (pk_pixel),
    .pk_doppler (pk_doppler),
    .pk_last    (pk_last)
  );

  // ---------------------------------------------------------------------------
  // Accumulator memory
  // ---------------------------------------------------------------------------

  // Single port with the macro's behavior: read data the cycle after a read,
  // old data on a write cycle. Other cycles give a fixed pattern, so that
  // data used without a read shows up as a wrong value.
  logic [127:0] mem [256];

  always @(posedge clk) begin
    if (acc_ce) begin
      if (acc_we) begin
        mem[acc_addr] = acc_wdata;
      end
      acc_rdata <= mem[acc_addr];
    end else begin
      acc_rdata <= IDLE_DATA;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] power_of(logic signed [15:0] re, logic signed [15:0] im);
    longint total;
    total = longint'(re) * longint'(re) + longint'(im) * longint'(im);
    return 24'(total >> 8);
  endfunction

  function automatic logic [31:0] saturating_add(logic [31:0] old, logic [23:0] power);
    logic [32:0] total;
    total = {1'b0, old} + {9'b0, power};
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  function automatic longint root_of(longint value);
    longint root;
    root = longint'($sqrt(real'(value)));
    while (root * root > value) begin
      root--;
    end
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  // Finds a sample whose power is exactly the target, searching magnitudes
  // up to 32768 and using negative components.
  function automatic logic [31:0] sample_for(logic [23:0] target);
    longint low;
    longint high;
    longint re_mag;
    longint im_mag;
    longint rest;
    low  = longint'(target) * 256;
    high = low + 255;
    re_mag = root_of(high);
    if (re_mag > 32768) begin
      re_mag = 32768;
    end
    for (; re_mag >= 0; re_mag--) begin
      rest = low - re_mag * re_mag;
      if (rest <= 0) begin
        im_mag = 0;
      end else begin
        im_mag = root_of(rest - 1) + 1;
      end
      if (im_mag <= 32768 && re_mag * re_mag + im_mag * im_mag <= high) begin
        return {16'(-im_mag), 16'(-re_mag)};
      end
    end
    $fatal(1, "no sample with power %0d", target);
    return '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  // One entry per accumulator word that enters the lane. The expected word is
  // built from what the memory holds at the word's read issue, which is the
  // value a read without forwarding gives.
  typedef struct {
    logic [7:0]   addr;
    logic         last;
    logic         pixel;
    logic [2:0]   doppler;
    logic [5:0]   index;
    logic [23:0]  power [4];
    logic [127:0] base;
    int           read_cycle;
    int           write_cycle;
  } word_t;

  word_t    words [$];
  int       read_at [int];
  int       write_at [int];
  int       peak_at [int];
  int       neighbor_at [int];
  int       cycle = 0;
  int       errors = 0;
  int       checks = 0;
  int       writes_seen = 0;
  int       reads_seen = 0;

  function automatic logic [127:0] expected_word(int number);
    logic [127:0] word;
    word = words[number].base;
    for (int field = 0; field < 4; field++) begin
      word[32*field +: 32] = saturating_add(word[32*field +: 32], words[number].power[field]);
    end
    return word;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Port, peak outputs and clock request, checked on every edge
  always @(posedge clk) begin
    int number;
    logic [127:0] word;
    if (!rst) begin
      if (read_at.exists(cycle) && write_at.exists(cycle)) begin
        fail("read and write fall in the same cycle");
      end
      if (acc_ce && acc_we) begin
        writes_seen++;
        if (!write_at.exists(cycle)) begin
          fail($sformatf("unexpected write to %02x", acc_addr));
        end else begin
          number = write_at[cycle];
          word   = expected_word(number);
          checks++;
          if (acc_addr !== words[number].addr || acc_wdata !== word) begin
            fail($sformatf("write %02x %032x, expected %02x %032x", acc_addr, acc_wdata,
                           words[number].addr, word));
          end
          if (cycle - words[number].read_cycle != LOOP) begin
            fail($sformatf("write %0d cycles after read issue", cycle - words[number].read_cycle));
          end
        end
      end else if (acc_ce) begin
        reads_seen++;
        if (read_at.exists(cycle)) begin
          number = read_at[cycle];
          checks++;
          if (acc_addr !== words[number].addr) begin
            fail($sformatf("read of %02x, expected %02x", acc_addr, words[number].addr));
          end
          words[number].base = mem[acc_addr];
        end else if (!neighbor_at.exists(cycle)) begin
          fail($sformatf("unexpected read of %02x", acc_addr));
        end
      end else begin
        if (read_at.exists(cycle)) begin
          fail("read missing");
        end
        if (write_at.exists(cycle)) begin
          fail("write missing");
        end
      end
      if (pk_valid) begin
        if (!peak_at.exists(cycle)) begin
          fail("unexpected peak value");
        end else begin
          number = peak_at[cycle] / 4;
          word   = expected_word(number);
          checks++;
          if (pk_value   !== word[32*(peak_at[cycle]%4) +: 32]
           || pk_lag     !== {2'(LANE), words[number].index[5:2], 2'(peak_at[cycle]%4)}
           || pk_pixel   !== words[number].pixel
           || pk_doppler !== words[number].doppler
           || pk_last    !== words[number].last) begin
            fail($sformatf("peak value %08x lag %02x, expected %08x", pk_value, pk_lag,
                           word[32*(peak_at[cycle]%4) +: 32]));
          end
        end
      end else if (peak_at.exists(cycle)) begin
        fail("peak value missing or late");
      end
    end
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Drives the four values of one word at the next four edges and schedules
  // its read, write and peak values. ln_valid stays high, so a second call
  // follows with no gap.
  task automatic send_word(logic pixel, logic [2:0] doppler, logic [3:0] word_index,
                           logic first, logic last, logic [31:0] samples [4]);
    word_t entry;
    int    number;
    @(negedge clk);
    entry.addr        = {pixel, doppler, word_index};
    entry.last        = last;
    entry.pixel       = pixel;
    entry.doppler     = doppler;
    entry.index       = {word_index, 2'b00};
    entry.base        = '0;
    entry.read_cycle  = cycle + READ_DELAY;
    entry.write_cycle = entry.read_cycle + LOOP;
    for (int field = 0; field < 4; field++) begin
      entry.power[field] = power_of(samples[field][15:0], samples[field][31:16]);
    end
    words.push_back(entry);
    number = words.size() - 1;
    if (!first) begin
      read_at[entry.read_cycle] = number;
    end
    write_at[entry.write_cycle] = number;
    for (int field = 0; field < 4; field++) begin
      if (field > 0) begin
        @(negedge clk);
      end
      peak_at[cycle + PEAK_DELAY] = 4 * number + field;
      ln_valid   = 1'b1;
      ln_data    = samples[field];
      ln_pixel   = pixel;
      ln_doppler = doppler;
      ln_index   = {word_index, 2'(field)};
      ln_first   = first;
      ln_last    = last;
    end
  endtask

  // Same, with the power of each value given
  task automatic send_powers(logic pixel, logic [2:0] doppler, logic [3:0] word_index,
                             logic first, logic [23:0] powers [4]);
    logic [31:0] samples [4];
    for (int field = 0; field < 4; field++) begin
      samples[field] = sample_for(powers[field]);
    end
    send_word(pixel, doppler, word_index, first, 1'b0, samples);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      ln_valid = 1'b0;
    end
  endtask

  task automatic drain();
    idle(12);
  endtask

  task automatic check_word(logic [7:0] addr, logic [127:0] expected, string name);
    checks++;
    if (mem[addr] !== expected) begin
      fail($sformatf("%s: word %02x is %032x, expected %032x", name, addr, mem[addr], expected));
    end else begin
      $display("ok    %s", name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------

  logic [23:0] zero [4] = '{24'd0, 24'd0, 24'd0, 24'd0};

  // Each forwarding distance is shown present or absent on its own, by value
  // and by the fixed timing of the port, as in Functional and Timing
  // Validation of Partially Bypassed Processor Pipelines, section "Fault
  // models for partial bypassing".

  // Old word for the forwarding cases: fields 0x1000_0000 to 0x4000_0000
  localparam logic [127:0] OLD = {32'h4000_0000, 32'h3000_0000, 32'h2000_0000, 32'h1000_0000};

  task automatic forward_case(int producer, int consumer, logic [7:0] addr);
    logic [23:0]  powers [4];
    logic [127:0] expected;
    powers = zero;
    powers[producer] = 24'h00_0105 + 24'(producer);
    powers[consumer] = 24'h02_0300 + 24'(consumer);
    mem[addr] = OLD;
    expected = OLD;
    expected[32*producer +: 32] = OLD[32*producer +: 32] + 32'(powers[producer]);
    expected[32*consumer +: 32] = OLD[32*consumer +: 32] + 32'(powers[consumer]);
    send_powers(addr[7], addr[6:4], addr[3:0], 1'b0, powers);
    drain();
    check_word(addr, expected, $sformatf("distance %0d present, field %0d to %0d",
                                         consumer - producer, producer, consumer));
  endtask

  // The consumer is in the next word, which has the same address, so a read
  // without forwarding returns the word from before the producer's update and
  // the producer's update is lost when the consumer's word is written.
  task automatic absent_case(int producer, int consumer, logic [7:0] addr);
    logic [23:0]  powers_a [4];
    logic [23:0]  powers_b [4];
    logic [127:0] expected;
    powers_a = zero;
    powers_b = zero;
    powers_a[producer] = 24'h00_4000 + 24'(producer);
    powers_b[consumer] = 24'h00_0020 + 24'(consumer);
    mem[addr] = OLD;
    expected = OLD;
    expected[32*consumer +: 32] = OLD[32*consumer +: 32] + 32'(powers_b[consumer]);
    send_powers(addr[7], addr[6:4], addr[3:0], 1'b0, powers_a);
    send_powers(addr[7], addr[6:4], addr[3:0], 1'b0, powers_b);
    drain();
    check_word(addr, expected, $sformatf("distance %0d absent, field %0d to next word field %0d",
                                         consumer + 4 - producer, producer, consumer));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [23:0]  powers [4];
    logic [23:0]  powers_b [4];
    logic [31:0]  samples [4];
    logic [127:0] expected;

    for (int addr = 0; addr < 256; addr++) begin
      mem[addr] = {4{32'h0BAD_0000 | 32'(addr)}};
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle(2);

    // Power of extreme samples, first period
    samples = '{{16'h8000, 16'h8000}, {16'h7FFF, 16'h7FFF}, {16'h0000, 16'hFFFF}, {16'h0010, 16'h0000}};
    send_word(1'b0, 3'd0, 4'd0, 1'b1, 1'b1, samples);
    drain();
    check_word(8'h00, {32'h0000_0001, 32'h0000_0000, 32'h007F_FE00, 32'h0080_0000},
               "power of extreme samples, first period");

    // First period takes zero, not the memory
    powers = '{24'd7, 24'd11, 24'd13, 24'd17};
    send_powers(1'b1, 3'd5, 4'd9, 1'b1, powers);
    drain();
    check_word(8'hD9, {32'd17, 32'd13, 32'd11, 32'd7}, "first period ignores old word");

    // Forwarding inside a word, each distance alone
    forward_case(0, 1, 8'h10);
    forward_case(1, 2, 8'h11);
    forward_case(2, 3, 8'h12);
    forward_case(0, 2, 8'h13);
    forward_case(1, 3, 8'h14);
    forward_case(0, 3, 8'h15);

    // No forwarding into the next word, each distance alone
    absent_case(0, 0, 8'h20);
    absent_case(1, 1, 8'h21);
    absent_case(2, 2, 8'h22);
    absent_case(3, 3, 8'h23);
    absent_case(0, 1, 8'h24);
    absent_case(0, 2, 8'h25);
    absent_case(0, 3, 8'h26);

    // Distance 4 into a different word with the same field. A forward would
    // put the first word's field 1 into the second word's field 1.
    powers   = '{24'd0, 24'h00_1234, 24'd0, 24'd0};
    powers_b = '{24'd0, 24'h00_0042, 24'd0, 24'd0};
    mem[8'h30] = OLD;
    mem[8'h31] = {32'h0400_0000, 32'h0300_0000, 32'h0200_0000, 32'h0100_0000};
    send_powers(1'b0, 3'd3, 4'd0, 1'b0, powers);
    send_powers(1'b0, 3'd3, 4'd1, 1'b0, powers_b);
    drain();
    expected = OLD;
    expected[63:32] = 32'h2000_1234;
    check_word(8'h30, expected, "distance 4 next word, producer kept");
    check_word(8'h31, {32'h0400_0000, 32'h0300_0000, 32'h0200_0042, 32'h0100_0000},
               "distance 4 next word, same field, read from memory");

    // Distance 8 reaches the consumer through the memory
    powers   = '{24'h00_0100, 24'd0, 24'd0, 24'd0};
    powers_b = '{24'd0, 24'd0, 24'd0, 24'd0};
    mem[8'h40] = OLD;
    mem[8'h41] = OLD;
    send_powers(1'b0, 3'd4, 4'd0, 1'b0, powers);
    send_powers(1'b0, 3'd4, 4'd1, 1'b0, powers_b);
    send_powers(1'b0, 3'd4, 4'd0, 1'b0, '{24'h00_0001, 24'd0, 24'd0, 24'd0});
    drain();
    expected = OLD;
    expected[31:0] = 32'h1000_0101;
    check_word(8'h40, expected, "distance 8 sees the earlier write");

    // Saturation and the carries of the byte-wise add
    mem[8'h50] = {32'hFFFF_FFFB, 32'hFFFF_FFFB, 32'h00FF_FFFF, 32'h0000_FFFF};
    mem[8'h51] = {32'hFFFF_FF00, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h0000_00FF};
    powers   = '{24'd1, 24'd1, 24'd5, 24'd8};
    powers_b = '{24'd1, 24'd1, 24'h80_0000, 24'h00_0100};
    send_powers(1'b0, 3'd5, 4'd0, 1'b0, powers);
    send_powers(1'b0, 3'd5, 4'd1, 1'b0, powers_b);
    drain();
    check_word(8'h50, {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0100_0000, 32'h0001_0000},
               "carry into bytes 2 and 3, exact maximum, saturation");
    check_word(8'h51, {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h8000_0000, 32'h0000_0100},
               "carry into byte 1 and 3, saturation by the largest power");

    // Saturated field between forwarded fields
    mem[8'h52] = {32'h0000_0010, 32'hFFFF_F000, 32'h0000_0020, 32'h0000_0030};
    powers = '{24'd3, 24'd4, 24'h00_2000, 24'd6};
    send_powers(1'b0, 3'd5, 4'd2, 1'b0, powers);
    drain();
    check_word(8'h52, {32'h0000_0016, 32'hFFFF_FFFF, 32'h0000_0024, 32'h0000_0033},
               "saturated field keeps its neighbors");

    // Random traffic over a few addresses, so that repeats fall at every
    // distance. Gaps of zero or two to four cycles, since a gap of one cycle
    // is not legal traffic.
    for (int number = 0; number < 600; number++) begin
      logic [7:0] addr;
      logic       first;
      addr  = 8'(8'h80 + $urandom_range(0, 5));
      first = $urandom_range(0, 9) == 0;
      for (int field = 0; field < 4; field++) begin
        samples[field] = $urandom;
      end
      send_word(addr[7], addr[6:4], addr[3:0], first, 1'b1, samples);
      if ($urandom_range(0, 1) == 1) begin
        idle($urandom_range(2, 4));
      end
    end
    drain();

    // Neighbor reads while idle, data two cycles after the request
    for (int addr = 'h80; addr < 'h86; addr++) begin
      @(negedge clk);
      nb_req  = 1'b1;
      nb_addr = 8'(addr);
      neighbor_at[cycle + 1] = addr;
      @(negedge clk);
      nb_req = 1'b0;
      @(negedge clk);
      checks++;
      if (nb_data !== mem[addr]) begin
        fail($sformatf("neighbor read of %02x gave %032x", addr, nb_data));
      end
    end
    drain();

    // Result
    $display("words %0d, reads %0d, writes %0d, checks %0d",
             words.size(), reads_seen, writes_seen, checks);
    if (errors == 0 && writes_seen == words.size()) begin
      $display("PASS acc_lane_tb");
      $finish;
    end else begin
      $display("FAIL acc_lane_tb: %0d errors", errors);
      $fatal(1, "acc_lane_tb failed");
    end
  end

endmodule
