// =============================================================================
// scan_shift_tb.sv
// Shift test through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int  CHAINS         = 20;
  localparam int  RING_CHAIN     = 19;
  localparam real CLK_PERIOD_NS  = 10.0;
  localparam int  MARGIN         = 32;
  localparam int  WALK_BITS      = 64;
  localparam int  MAX_CYCLES     = 8192;

  // ring_clk runs at half the rate of clk and starts a quarter of a clk period
  // late. No edge of one clock then meets an edge of the other, and a chain
  // that shifts on the wrong clock drops or repeats bits.
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_DELAY_NS  = 2.5;

  localparam bit  CORE = 1'b0;
  localparam bit  RING = 1'b1;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         clk        = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rst_n      = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [95:0]  smp_tdata  = '0;
  logic         smp_tvalid = 1'b0;
  logic         smp_tlast  = 1'b0;
  logic         smp_tid    = 1'b0;
  wire          smp_tready;
  logic [256:0] ft_in      = '0;
  wire  [256:0] ft_out;
  wire  [127:0] det_tdata;
  wire          det_tvalid;
  logic         det_tready    = 1'b0;
  logic [7:0]   ring_in_data  = 8'd0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic [19:0]  scan_in   = '0;
  logic         scan_en   = 1'b1;
  logic         test_mode = 1'b1;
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
  // Reporting
  // ===========================================================================

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("FAIL   %s", message);
  endtask

  function automatic bit clock_of(input int chain);
    return chain == RING_CHAIN ? RING : CORE;
  endfunction

  function automatic string clock_name(input bit domain);
    return domain == RING ? "ring_clk" : "clk";
  endfunction

  function automatic string clock_column(input bit domain);
    return domain == RING ? "ring_clk" : "clk     ";
  endfunction

  // ===========================================================================
  // Clock of every output change
  // ===========================================================================

  // The last clock to rise is noted before its edge, so every change of a
  // scan output can be charged to the clock that caused it.
  bit                watching;
  bit                last_rise;
  int                moves [CHAINS][2];
  logic [CHAINS-1:0] last_out;

  always @(scan_out) begin
    if (watching)
      for (int chain = 0; chain < CHAINS; chain++)
        if (scan_out[chain] !== last_out[chain])
          moves[chain][last_rise]++;
    last_out = scan_out;
  end

  // ===========================================================================
  // Streams
  // ===========================================================================

  // Every stream counts the cycles of the chain's own clock.
  int   stitched [CHAINS];
  int   longest;
  int   flush_cycles;
  int   pattern_cycles;
  int   total_cycles;
  logic stream_in  [CHAINS][MAX_CYCLES];
  logic stream_out [CHAINS][MAX_CYCLES];

  // Zeros flush the chain, a single one marks the start, and a walking one,
  // a walking zero and random bits follow. Each chain gets its own random
  // bits, so two chains of equal length that trade inputs are caught.
  function automatic logic stream_bit(input int cycle);
    int offset;
    offset = cycle - flush_cycles - 1;
    if (cycle < flush_cycles || cycle >= flush_cycles + pattern_cycles)
      return 1'b0;
    if (cycle == flush_cycles)
      return 1'b1;
    if (offset < WALK_BITS)
      return offset % 8 == offset / 8 % 8;
    if (offset < 2 * WALK_BITS)
      return offset % 8 != offset / 8 % 8;
    return 1'($urandom_range(1));
  endfunction

  // Outputs are sampled and inputs changed with the chain's clock low, half
  // a period away from its register updates.
  task automatic shift(input bit domain);
    real period;
    period = domain == RING ? RING_PERIOD_NS : CLK_PERIOD_NS;
    if (domain == RING)
      #(RING_DELAY_NS);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (clock_of(chain) == domain) begin
          stream_out[chain][cycle] = scan_out[chain];
          scan_in[chain]           = stream_in[chain][cycle];
        end
      #(period / 2);
      last_rise = domain;
      if (domain == RING)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #(period / 2);
      if (domain == RING)
        ring_clk = 1'b0;
      else
        clk = 1'b0;
    end
  endtask

  // ===========================================================================
  // Chain check
  // ===========================================================================

  // SDFH has only QN, so a chain of odd length returns its input inverted.
  task automatic check_chain(input int chain);
    bit    own;
    logic  flushed;
    logic  expected;
    int    length;
    int    mismatches;
    int    first_mismatch;
    string verdict;

    own     = clock_of(chain);
    verdict = "ok";
    if (moves[chain][!own] > 0) begin
      verdict = "FAIL";
      fail($sformatf("chain %0d: scan_out moves on %s edges (%0d of %0d changes), chain %0d must shift on %s",
                     chain, clock_name(!own), moves[chain][!own],
                     moves[chain][0] + moves[chain][1], chain, clock_name(own)));
    end

    flushed = stream_out[chain][flush_cycles];
    if ($isunknown(flushed)) begin
      fail($sformatf("chain %0d: scan_out unknown after a flush of %0d cycles", chain,
                     flush_cycles));
      $display("CHAIN  %2d  %s  length    -  stitched %4d  FAIL", chain, clock_column(own),
               stitched[chain]);
      return;
    end

    // length from the marker
    length = 0;
    for (int cycle = flush_cycles + 1; cycle < total_cycles && length == 0; cycle++)
      if (stream_out[chain][cycle] !== flushed)
        length = cycle - flush_cycles;
    if (length == 0) begin
      fail($sformatf("chain %0d: marker not seen within %0d cycles", chain,
                     total_cycles - flush_cycles));
      $display("CHAIN  %2d  %s  length    -  stitched %4d  FAIL", chain, clock_column(own),
               stitched[chain]);
      return;
    end

    mismatches = 0;
    for (int cycle = length; cycle < total_cycles; cycle++) begin
      expected = stream_in[chain][cycle - length] ^ length[0];
      if (stream_out[chain][cycle] !== expected) begin
        if (mismatches == 0)
          first_mismatch = cycle;
        mismatches++;
      end
    end

    if (flushed !== length[0]) begin
      verdict = "FAIL";
      fail($sformatf("chain %0d: flushed output %b does not fit a length of %0d", chain,
                     flushed, length));
    end
    if (mismatches > 0) begin
      verdict = "FAIL";
      fail($sformatf("chain %0d: %0d bits differ or are unknown, first at cycle %0d (%b, expected %b)",
                     chain, mismatches, first_mismatch, stream_out[chain][first_mismatch],
                     stream_in[chain][first_mismatch - length] ^ length[0]));
    end
    if (length != stitched[chain]) begin
      verdict = "FAIL";
      fail($sformatf("chain %0d: %0d registers shift, %0d were stitched", chain, length,
                     stitched[chain]));
    end
    $display("CHAIN  %2d  %s  length %4d  stitched %4d  %s  %4d bits  %s", chain,
             clock_column(own), length, stitched[chain], length[0] ? "inverted" : "direct  ",
             total_cycles - length, verdict);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("stitched%0d=%%d", chain), stitched[chain]))
        fail($sformatf("chain %0d: no stitched length given", chain));
      if (stitched[chain] > longest)
        longest = stitched[chain];
    end
    flush_cycles   = longest + MARGIN;
    pattern_cycles = longest + MARGIN;
    total_cycles   = flush_cycles + pattern_cycles + longest + MARGIN;
    if (errors > 0 || total_cycles > MAX_CYCLES || pattern_cycles <= 2 * WALK_BITS)
      $fatal(1, "FAIL scan shift: stitched lengths missing or out of range (longest %0d)",
             longest);

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < total_cycles; cycle++)
        stream_in[chain][cycle] = stream_bit(cycle);

    watching = 1'b1;
    fork
      shift(CORE);
      shift(RING);
    join
    watching = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (errors == 0) begin
      $display("PASS scan shift: %0d chains, %0d shift cycles, clk at %4.1f ns, ring_clk at %4.1f ns on chain %0d",
               CHAINS, total_cycles, CLK_PERIOD_NS, RING_PERIOD_NS, RING_CHAIN);
      $finish;
    end
    $fatal(1, "FAIL scan shift: %0d errors", errors);
  end

endmodule
