// =============================================================================
// fc_lane.sv
// Power and accumulate lane with read-modify-write forwarding
// =============================================================================

module fc_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         ln_valid,
  input  logic [31:0]  ln_data,
  input  logic         ln_pixel,
  input  logic [2:0]   ln_doppler,
  input  logic [5:0]   ln_index,
  input  logic         ln_first,
  input  logic         ln_last,

  input  logic         nb_req,
  input  logic [7:0]   nb_addr,
  output logic [127:0] nb_data,

  output logic         acc_ce,
  output logic         acc_we,
  output logic [7:0]   acc_addr,
  output logic [127:0] acc_wdata,
  input  logic [127:0] acc_rdata,

  output logic         pk_valid,
  output logic [31:0]  pk_value,
  output logic [7:0]   pk_lag,
  output logic         pk_pixel,
  output logic [2:0]   pk_doppler,
  output logic         pk_last
);

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic        s1_valid;
  logic [31:0] s1_data;
  logic        s1_pixel;
  logic [2:0]  s1_doppler;
  logic [5:0]  s1_index;
  logic        s1_first;
  logic        s1_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= ln_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_data    <= ln_data;
    s1_pixel   <= ln_pixel;
    s1_doppler <= ln_doppler;
    s1_index   <= ln_index;
    s1_first   <= ln_first;
    s1_last    <= ln_last;
  end

  // ---------------------------------------------------------------------------
  // Power
  // ---------------------------------------------------------------------------

  logic [23:0] power;

  fc_lane_power u_power (
    .clk   (clk),
    .value (s1_data),
    .power (power)
  );

  // ---------------------------------------------------------------------------
  // Tag pipeline alongside the power
  // ---------------------------------------------------------------------------

  logic       s2_valid;
  logic       s2_pixel;
  logic [2:0] s2_doppler;
  logic [5:0] s2_index;
  logic       s2_first;
  logic       s2_last;

  logic       s3_valid;
  logic       s3_pixel;
  logic [2:0] s3_doppler;
  logic [5:0] s3_index;
  logic       s3_first;
  logic       s3_last;

  logic       s4_valid;
  logic       s4_pixel;
  logic [2:0] s4_doppler;
  logic [5:0] s4_index;
  logic       s4_last;
  logic [3:0] s4_field;
  logic       s4_take_ram;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // The field decode for the add stage is registered here, one stage ahead,
  // to keep it off the accumulate loop.
  always_ff @(posedge clk) begin
    s2_pixel    <= s1_pixel;
    s2_doppler  <= s1_doppler;
    s2_index    <= s1_index;
    s2_first    <= s1_first;
    s2_last     <= s1_last;
    s3_pixel    <= s2_pixel;
    s3_doppler  <= s2_doppler;
    s3_index    <= s2_index;
    s3_first    <= s2_first;
    s3_last     <= s2_last;
    s4_pixel    <= s3_pixel;
    s4_doppler  <= s3_doppler;
    s4_index    <= s3_index;
    s4_last     <= s3_last;
    s4_field    <= 4'b0001 << s3_index[1:0];
    s4_take_ram <= s3_index[1:0] == 2'd0 && !s3_first;
  end

  // ---------------------------------------------------------------------------
  // Accumulator port
  // ---------------------------------------------------------------------------

  // The read for a word is issued one cycle before its field 0 reaches the
  // add stage, and the write one cycle after field 3. Both fall in one cycle
  // only if two words are one idle cycle apart, which the engine never
  // sends.
  logic       read_request;
  logic [7:0] read_addr;
  logic       write_request;
  logic [7:0] write_addr;
  logic       port_ce_q;
  logic       port_we_q;
  logic [7:0] port_addr_q;

  assign read_request  = s2_valid && s2_index[1:0] == 2'd0 && !s2_first;
  assign read_addr     = {s2_pixel, s2_doppler, s2_index[5:2]};
  assign write_request = s4_valid && s4_field[3];
  assign write_addr    = {s4_pixel, s4_doppler, s4_index[5:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce_q <= 1'b0;
      port_we_q <= 1'b0;
    end else begin
      port_ce_q <= read_request || write_request || nb_req;
      port_we_q <= write_request && !read_request;
    end
  end

  // Neighbor reads of the peak search come last, because they arrive only
  // while no accumulation is in flight.
  always_ff @(posedge clk) begin
    if (read_request) begin
      port_addr_q <= read_addr;
    end else if (write_request) begin
      port_addr_q <= write_addr;
    end else begin
      port_addr_q <= nb_addr;
    end
  end

  assign acc_ce   = port_ce_q;
  assign acc_we   = port_we_q;
  assign acc_addr = port_addr_q;
  assign nb_data  = acc_rdata;

  // ---------------------------------------------------------------------------
  // Add stage
  // ---------------------------------------------------------------------------

  // Field 0 takes the word just read (zero in the first period). Fields 1 to
  // 3 take the add stage's own word register, which forwards the updates of
  // the earlier fields at distances 1, 2 and 3.
  logic [127:0] word_q;
  logic [127:0] word_next;
  logic [31:0]  old_value;

  assign old_value = ({32{s4_take_ram}} & acc_rdata[31:0])
                   | ({32{s4_field[1]}} & word_q[63:32])
                   | ({32{s4_field[2]}} & word_q[95:64])
                   | ({32{s4_field[3]}} & word_q[127:96]);

  // Saturating add as a carry select over bytes. The power has 24 bits, so
  // the top byte only increments, and its carry out selects the saturation.
  logic [8:0]  byte0_sum;
  logic [8:0]  byte1_sum;
  logic [8:0]  byte1_sum_carry;
  logic [8:0]  byte2_sum;
  logic [8:0]  byte2_sum_carry;
  logic [8:0]  byte3_sum_carry;
  logic        carry8;
  logic        carry16;
  logic        carry24;
  logic        carry32;
  logic [31:0] sum;
  logic [31:0] result;

  assign byte0_sum       = {1'b0, old_value[7:0]} + {1'b0, power[7:0]};
  assign byte1_sum       = {1'b0, old_value[15:8]} + {1'b0, power[15:8]};
  assign byte1_sum_carry = {1'b0, old_value[15:8]} + {1'b0, power[15:8]} + 9'd1;
  assign byte2_sum       = {1'b0, old_value[23:16]} + {1'b0, power[23:16]};
  assign byte2_sum_carry = {1'b0, old_value[23:16]} + {1'b0, power[23:16]} + 9'd1;
  assign byte3_sum_carry = {1'b0, old_value[31:24]} + 9'd1;

  assign carry8  = byte0_sum[8];
  assign carry16 = carry8 ? byte1_sum_carry[8] : byte1_sum[8];
  assign carry24 = carry16 ? byte2_sum_carry[8] : byte2_sum[8];
  assign carry32 = carry24 && byte3_sum_carry[8];

  assign sum[7:0]   = byte0_sum[7:0];
  assign sum[15:8]  = carry8 ? byte1_sum_carry[7:0] : byte1_sum[7:0];
  assign sum[23:16] = carry16 ? byte2_sum_carry[7:0] : byte2_sum[7:0];
  assign sum[31:24] = carry24 ? byte3_sum_carry[7:0] : old_value[31:24];

  assign result = sum | {32{carry32}};

  // Word update
  always_comb begin
    word_next[31:0] = s4_field[0] ? result : word_q[31:0];
    for (int field = 1; field < 4; field++) begin
      if (s4_field[field]) begin
        word_next[32*field +: 32] = result;
      end else if (s4_field[0]) begin
        word_next[32*field +: 32] = {32{s4_take_ram}} & acc_rdata[32*field +: 32];
      end else begin
        word_next[32*field +: 32] = word_q[32*field +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      word_q <= word_next;
    end
  end

  assign acc_wdata = word_q;

  // ---------------------------------------------------------------------------
  // Values to the peak search
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_valid <= 1'b0;
    end else begin
      pk_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    pk_value   <= result;
    pk_lag     <= {2'(LANE_INDEX), s4_index};
    pk_pixel   <= s4_pixel;
    pk_doppler <= s4_doppler;
    pk_last    <= s4_last;
  end

endmodule
