// =============================================================================
// fc_engine.sv
// Radix-4 transform engine with spectral multiply
// =============================================================================

module fc_engine
  import fc_eng_pkg::*;
(
  input  logic             clk,
  input  logic             eng_clk,
  input  logic             rst,

  input  logic             ctrl_enable,
  input  logic [7:0]       integ_len_m1,
  input  logic             peak_busy,
  output logic             seq_idle,
  output logic             seq_running,
  output logic             eng_clk_en,
  output logic             lane_clk_en,

  input  logic [1:0]       cap_ready,
  input  logic [1:0]       cap_half,
  output logic [1:0]       eng_release,
  output logic             eng_discard,

  output logic             smp_rd_en,
  output logic [7:0]       smp_rd_addr,
  input  logic             smp_rd_grant,
  input  logic [127:0]     smp_rd_data,

  output logic             spec_ce,
  output logic             spec_we,
  output logic [7:0]       spec_addr,
  output logic [127:0]     spec_wr_data,
  input  logic [127:0]     spec_rd_data,

  output logic             ws_rd_en,
  output logic [6:0]       ws_rd_addr,
  input  logic [127:0]     ws_rd_data,
  output logic             ws_wr_en,
  output logic [6:0]       ws_wr_addr,
  output logic [127:0]     ws_wr_data,

  output logic             code_rd_en,
  output logic [5:0]       code_rd_addr,
  input  logic [255:0]     code_rd_data,

  output logic             ln_valid,
  output logic [3:0][31:0] ln_data,
  output logic             ln_pixel,
  output logic [2:0]       ln_doppler,
  output logic [5:0]       ln_index,
  output logic             ln_first,
  output logic             ln_last,
  output logic [15:0]      ln_seq
);

  // Cycles from the read port registers to the write port and lane
  // registers, the same for every pass: 2 to the word register, 4 in the
  // input transposer, 2 in the butterfly, 3 in the multipliers, 4 in the
  // output transposer and 1 to the port.
  localparam int WRITE_LATENCY = 16;
  localparam int LANE_DRAIN    = 16;
  localparam int LANE_WINDOW   = WRITE_LATENCY + LANE_DRAIN;
  localparam int TAG_WIDTH     = $bits(group_tag_t);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic        request_valid;
  logic        request_ready;
  group_tag_t  request_tag;
  logic [1:0]  request_index;
  logic        busy;
  logic        parity;
  logic [1:0]  half;
  logic        period_first;
  logic        period_last;
  logic [15:0] period_seq;

  fc_eng_sequencer #(
    .WRITE_LATENCY (WRITE_LATENCY),
    .LANE_DRAIN    (LANE_DRAIN)
  ) u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .ctrl_enable   (ctrl_enable),
    .integ_len_m1  (integ_len_m1),
    .cap_ready     (cap_ready),
    .cap_half      (cap_half),
    .peak_busy     (peak_busy),
    .request_ready (request_ready),
    .request_valid (request_valid),
    .request_tag   (request_tag),
    .request_index (request_index),
    .busy          (busy),
    .parity        (parity),
    .half          (half),
    .period_first  (period_first),
    .period_last   (period_last),
    .period_seq    (period_seq),
    .eng_discard   (eng_discard),
    .seq_idle      (seq_idle),
    .seq_running   (seq_running)
  );

  // Every gated register is written and read within one period and its
  // drain, so the engine clock runs for whole periods only.
  assign eng_clk_en = rst || busy;

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  logic        from_sample;
  logic        from_spectrum;
  logic        from_work;
  logic [7:0]  read_sample_addr;
  logic [7:0]  read_spectrum_addr;
  logic [6:0]  read_work_addr;

  fc_eng_read_addr u_read_addr (
    .tag           (request_tag),
    .index         (request_index),
    .half          (half),
    .parity        (parity),
    .from_sample   (from_sample),
    .from_spectrum (from_spectrum),
    .from_work     (from_work),
    .sample_addr   (read_sample_addr),
    .spectrum_addr (read_spectrum_addr),
    .work_addr     (read_work_addr)
  );

  // A refused sample read stays in the port registers and is retried.
  logic        stall;
  logic        read_valid;
  logic        read_done;
  group_tag_t  read_tag;
  logic [1:0]  read_index;
  logic [2:0]  read_source;

  assign stall         = smp_rd_en && !smp_rd_grant;
  assign request_ready = !stall;
  assign read_done     = read_valid && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      smp_rd_en   <= 1'b0;
      smp_rd_addr <= 8'd0;
      ws_rd_en    <= 1'b0;
      ws_rd_addr  <= 7'd0;
    end else if (!stall) begin
      read_valid  <= request_valid;
      smp_rd_en   <= request_valid && from_sample;
      smp_rd_addr <= read_sample_addr;
      ws_rd_en    <= request_valid && from_work;
      ws_rd_addr  <= read_work_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      read_tag    <= request_tag;
      read_index  <= request_index;
      read_source <= {from_spectrum, from_work, from_sample};
    end
  end

  // ---------------------------------------------------------------------------
  // Capture release and lane gate
  // ---------------------------------------------------------------------------

  logic                   last_sample_read;
  logic                   last_inverse_read;
  logic [5:0]             lane_count;

  assign last_sample_read  = read_done && read_source[0] && read_tag.group == 4'd15 && read_index == 2'd3;
  assign last_inverse_read = read_valid && read_tag.kind == KIND_INVERSE && read_tag.stage == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_release <= 2'b00;
    end else begin
      eng_release[0] <= last_sample_read && !read_tag.pixel;
      eng_release[1] <= last_sample_read && read_tag.pixel;
    end
  end

  // The lanes' clock opens with the first read of a last inverse pass and
  // closes LANE_DRAIN cycles after the last lane value of it.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_count <= 6'd0;
    end else if (last_inverse_read) begin
      lane_count <= 6'(LANE_WINDOW);
    end else if (lane_count != 6'd0) begin
      lane_count <= lane_count - 6'd1;
    end
  end

  assign lane_clk_en = rst || lane_count != 6'd0;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic             fetch_valid;
  group_tag_t       fetch_tag;
  logic [1:0]       fetch_index;
  logic [2:0]       fetch_source;
  logic             word_valid;
  group_tag_t       word_tag;
  logic [1:0]       word_index;
  logic [3:0][31:0] word_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      fetch_valid <= read_done;
      word_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_tag    <= read_tag;
    fetch_index  <= read_index;
    fetch_source <= read_source;
    word_tag     <= fetch_tag;
    word_index   <= fetch_index;
  end

  // One-hot select only, so each macro output sees one gate before its
  // register.
  always_ff @(posedge eng_clk) begin
    word_data <= ({128{fetch_source[0]}} & smp_rd_data)
               | ({128{fetch_source[1]}} & ws_rd_data)
               | ({128{fetch_source[2]}} & spec_rd_data);
  end

  // ---------------------------------------------------------------------------
  // Input transposer
  // ---------------------------------------------------------------------------

  logic             emit_valid;
  logic [1:0]       emit_index;
  group_tag_t       emit_tag;
  logic [3:0][31:0] emit_data;

  fc_eng_transpose #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_input_transpose (
    .clk          (clk),
    .data_clk     (eng_clk),
    .rst          (rst),
    .in_valid     (word_valid),
    .in_index     (word_index),
    .in_transpose (!direct_input(word_tag)),
    .in_tag       (word_tag),
    .in_data      (word_data),
    .out_valid    (emit_valid),
    .out_index    (emit_index),
    .out_tag      (emit_tag),
    .out_data     (emit_data)
  );

  // ---------------------------------------------------------------------------
  // Code read
  // ---------------------------------------------------------------------------

  // A multiply pass never stalls, so a word leaves the input transposer
  // exactly four cycles after the word register. The code read follows the
  // word register by three cycles to arrive with it at the operand stage.
  // Spectrum word w in Doppler bin d starts at code bin 4 w + 4 - d.
  logic [1:0]      code_valid;
  logic [1:0][5:0] code_word;
  logic [1:0][2:0] code_doppler;
  logic [5:0]      code_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 2'b00;
    end else begin
      code_valid <= {code_valid[0], word_valid && word_tag.kind == KIND_MULTIPLY};
    end
  end

  always_ff @(posedge clk) begin
    code_word    <= {code_word[0], word_tag.group, word_index};
    code_doppler <= {code_doppler[0], word_tag.doppler};
  end

  always_comb begin
    if (code_doppler[1] == 3'd0) begin
      code_shift = 6'd1;
    end else if (code_doppler[1] > 3'd4) begin
      code_shift = 6'd63;
    end else begin
      code_shift = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_rd_en   <= 1'b0;
      code_rd_addr <= 6'd0;
    end else begin
      code_rd_en   <= code_valid[1];
      code_rd_addr <= code_word[1] + code_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly and operands
  // ---------------------------------------------------------------------------

  // stage tags after the input transposer
  logic [5:1]       pipe_valid;
  logic [5:1][1:0]  pipe_index;
  group_tag_t       pipe_tag [1:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= 5'd0;
    end else begin
      pipe_valid <= {pipe_valid[4:1], emit_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_index <= {pipe_index[4:1], emit_index};
    pipe_tag[1] <= emit_tag;
    for (int step = 2; step <= 5; step++) begin
      pipe_tag[step] <= pipe_tag[step - 1];
    end
  end

  logic [3:0][31:0] butterfly;
  logic [2:0][32:0] twiddle;
  logic [3:0][31:0] code_bins;
  logic [3:0][33:0] operand;

  fc_eng_butterfly u_butterfly (
    .clk          (eng_clk),
    .bypass       (emit_tag.kind == KIND_MULTIPLY),
    .in_data      (emit_data),
    .late_bypass  (pipe_tag[1].kind == KIND_MULTIPLY),
    .late_inverse (pipe_tag[1].kind == KIND_INVERSE),
    .out_data     (butterfly)
  );

  fc_eng_twiddle u_twiddle (
    .clk     (eng_clk),
    .stage   (emit_tag.stage),
    .group   (emit_tag.group),
    .index   (emit_index),
    .twiddle (twiddle)
  );

  fc_eng_code_select u_code_select (
    .clk       (eng_clk),
    .doppler   (emit_tag.doppler),
    .code_word (code_rd_data),
    .selected  (code_bins)
  );

  fc_eng_operand u_operand (
    .clk      (eng_clk),
    .multiply (pipe_tag[1].kind == KIND_MULTIPLY),
    .inverse  (pipe_tag[1].kind == KIND_INVERSE),
    .twiddle  (twiddle),
    .code     (code_bins),
    .operand  (operand)
  );

  // ---------------------------------------------------------------------------
  // Complex multipliers
  // ---------------------------------------------------------------------------

  logic [3:0][31:0] product;

  for (genvar lane = 0; lane < 4; lane++) begin : g_cmul
    fc_eng_cmul u_cmul (
      .clk     (eng_clk),
      .a       (butterfly[lane]),
      .b       (operand[lane]),
      .product (product[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Output transposer
  // ---------------------------------------------------------------------------

  logic             out_valid;
  logic [1:0]       out_index;
  group_tag_t       out_tag;
  logic [3:0][31:0] out_data;

  fc_eng_transpose #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_output_transpose (
    .clk          (clk),
    .data_clk     (eng_clk),
    .rst          (rst),
    .in_valid     (pipe_valid[5]),
    .in_index     (pipe_index[5]),
    .in_transpose (!direct_output(pipe_tag[5])),
    .in_tag       (pipe_tag[5]),
    .in_data      (product),
    .out_valid    (out_valid),
    .out_index    (out_index),
    .out_tag      (out_tag),
    .out_data     (out_data)
  );

  // ---------------------------------------------------------------------------
  // Write ports and lanes
  // ---------------------------------------------------------------------------

  logic        to_work;
  logic        to_spectrum;
  logic        to_lanes;
  logic [6:0]  write_work_addr;
  logic [7:0]  write_spectrum_addr;
  logic [5:0]  lane_index;
  logic        spectrum_read;
  logic        spectrum_write;

  fc_eng_write_addr u_write_addr (
    .tag           (out_tag),
    .index         (out_index),
    .parity        (parity),
    .to_work       (to_work),
    .to_spectrum   (to_spectrum),
    .to_lanes      (to_lanes),
    .work_addr     (write_work_addr),
    .spectrum_addr (write_spectrum_addr),
    .lane_index    (lane_index)
  );

  // The sequencer keeps spectrum reads clear of the forward pass 3 writes.
  assign spectrum_read  = !stall && request_valid && from_spectrum;
  assign spectrum_write = out_valid && to_spectrum;

  always_ff @(posedge clk) begin
    if (rst) begin
      ws_wr_en   <= 1'b0;
      ws_wr_addr <= 7'd0;
      spec_ce    <= 1'b0;
      spec_we    <= 1'b0;
      spec_addr  <= 8'd0;
    end else begin
      ws_wr_en   <= out_valid && to_work;
      if (out_valid && to_work) begin
        ws_wr_addr <= write_work_addr;
      end
      spec_ce    <= spectrum_read || spectrum_write;
      spec_we    <= spectrum_write;
      spec_addr  <= spectrum_write ? write_spectrum_addr : read_spectrum_addr;
    end
  end

  always_ff @(posedge clk) begin
    ws_wr_data   <= out_data;
    spec_wr_data <= out_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ln_valid   <= 1'b0;
      ln_pixel   <= 1'b0;
      ln_doppler <= 3'd0;
      ln_index   <= 6'd0;
      ln_first   <= 1'b0;
      ln_last    <= 1'b0;
      ln_seq     <= 16'd0;
    end else begin
      ln_valid <= out_valid && to_lanes;
      if (out_valid && to_lanes) begin
        ln_pixel   <= out_tag.pixel;
        ln_doppler <= out_tag.doppler;
        ln_index   <= lane_index;
        ln_first   <= period_first;
        ln_last    <= period_last;
        ln_seq     <= period_seq;
      end
    end
  end

  always_ff @(posedge eng_clk) begin
    if (out_valid && to_lanes) begin
      ln_data <= out_data;
    end
  end

endmodule
