// =============================================================================
// fc_peak_search.sv
// Peak search, neighbor reads and detection output
// =============================================================================

module fc_peak_search (
  input  logic              clk,
  input  logic              rst,

  input  logic [3:0]        pk_valid,
  input  logic [3:0][31:0]  pk_value,
  input  logic [3:0][7:0]   pk_lag,
  input  logic [3:0]        pk_pixel,
  input  logic [3:0][2:0]   pk_doppler,
  input  logic [3:0]        pk_last,
  input  logic [15:0]       ln_seq,

  output logic [3:0]        nb_req,
  output logic [7:0]        nb_addr,
  input  logic [3:0][127:0] nb_data,
  output logic              nb_active,

  output logic              peak_busy,

  output logic [127:0]      det_tdata,
  output logic              det_tvalid,
  input  logic              det_tready
);

  // The rank is {power, ~doppler, ~lag}. A larger power wins, then the lower
  // Doppler bin, then the lower lag, all in one unsigned compare.
  typedef struct packed {
    logic        valid;
    logic        pixel;
    logic [42:0] rank;
  } candidate_t;

  function automatic logic beats(logic challenger_valid, logic [42:0] challenger_rank,
                                 logic holder_valid, logic [42:0] holder_rank);
    return challenger_valid && (!holder_valid || challenger_rank > holder_rank);
  endfunction

  // ---------------------------------------------------------------------------
  // Lane inputs
  // ---------------------------------------------------------------------------

  // Only values of the last period of an integration take part.
  candidate_t [3:0] lane_q;
  logic             lane_end_q;
  logic [15:0]      seq_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_q[lane].pixel <= pk_pixel[lane];
      lane_q[lane].rank  <= {pk_value[lane], ~pk_doppler[lane], ~pk_lag[lane]};
    end
    if (pk_valid[0] && pk_last[0]) begin
      seq_q <= ln_seq;
    end
  end

  // The search ends with the last value of pixel 1 at Doppler bin 7.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_q[lane].valid <= 1'b0;
      end
      lane_end_q <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_q[lane].valid <= pk_valid[lane] && pk_last[lane];
      end
      lane_end_q <= pk_valid[0] && pk_last[0] && pk_pixel[0] && pk_doppler[0] == 3'd7
                 && pk_lag[0][5:0] == 6'd63;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare tree
  // ---------------------------------------------------------------------------

  candidate_t pair_low_q;
  candidate_t pair_high_q;
  logic       pair_end_q;
  candidate_t winner_q;
  logic       winner_end_q;

  always_ff @(posedge clk) begin
    if (beats(lane_q[1].valid, lane_q[1].rank, lane_q[0].valid, lane_q[0].rank)) begin
      pair_low_q <= lane_q[1];
    end else begin
      pair_low_q <= lane_q[0];
    end
    if (beats(lane_q[3].valid, lane_q[3].rank, lane_q[2].valid, lane_q[2].rank)) begin
      pair_high_q <= lane_q[3];
    end else begin
      pair_high_q <= lane_q[2];
    end
    if (beats(pair_high_q.valid, pair_high_q.rank, pair_low_q.valid, pair_low_q.rank)) begin
      winner_q <= pair_high_q;
    end else begin
      winner_q <= pair_low_q;
    end
    if (rst) begin
      pair_low_q.valid  <= 1'b0;
      pair_high_q.valid <= 1'b0;
      winner_q.valid    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_end_q   <= 1'b0;
      winner_end_q <= 1'b0;
    end else begin
      pair_end_q   <= lane_end_q;
      winner_end_q <= pair_end_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Running maximum per pixel
  // ---------------------------------------------------------------------------

  candidate_t [1:0] peak_q;
  logic       [1:0] peak_clear;

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (rst || peak_clear[pixel]) begin
        peak_q[pixel].valid <= 1'b0;
      end else if (winner_q.pixel == pixel[0]
                && beats(winner_q.valid, winner_q.rank, peak_q[pixel].valid, peak_q[pixel].rank)) begin
        peak_q[pixel] <= winner_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    COLLECT = 2'd1,
    WAIT    = 2'd2,
    READ    = 2'd3
  } state_t;

  state_t            state;
  logic [2:0]        step;
  logic              push;
  logic              pop;
  logic [1:0][127:0] slot_q;
  logic [1:0]        slot_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (lane_q[0].valid) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (winner_end_q) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!det_tvalid && !slot_valid_q[1]) begin
            state <= READ;
            step  <= '0;
          end
        end
        READ: begin
          if (!step[2]) begin
            step <= step + 3'd1;
          end
          if (push) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign peak_busy  = state != IDLE;
  assign nb_active  = state == READ;
  assign peak_clear = {push, push};

  // ---------------------------------------------------------------------------
  // Neighbor reads
  // ---------------------------------------------------------------------------

  // Steps 0 to 3 read lag - 1 and lag + 1 of pixel 0, then of pixel 1. The
  // lane returns the word in the second cycle after the request, which the
  // tag pipeline follows to pick the lane and field.
  typedef struct packed {
    logic       valid;
    logic [1:0] step;
    logic [1:0] lane;
    logic [1:0] field;
  } tag_t;

  logic [2:0]  target_doppler;
  logic [7:0]  peak_lag;
  logic [7:0]  target_lag;
  tag_t        tag_q [3];
  logic [31:0] neighbor;

  assign target_doppler = ~peak_q[step[1]].rank[10:8];
  assign peak_lag       = ~peak_q[step[1]].rank[7:0];
  assign target_lag     = step[0] ? peak_lag + 8'd1 : peak_lag - 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      nb_req <= '0;
    end else if (state == READ && !step[2]) begin
      nb_req <= 4'b0001 << target_lag[7:6];
    end else begin
      nb_req <= '0;
    end
  end

  always_ff @(posedge clk) begin
    nb_addr        <= {step[1], target_doppler, target_lag[5:2]};
    tag_q[0].step  <= step[1:0];
    tag_q[0].lane  <= target_lag[7:6];
    tag_q[0].field <= target_lag[1:0];
    tag_q[1]       <= tag_q[0];
    tag_q[2]       <= tag_q[1];
    if (rst) begin
      tag_q[0].valid <= 1'b0;
      tag_q[1].valid <= 1'b0;
      tag_q[2].valid <= 1'b0;
    end else begin
      tag_q[0].valid <= state == READ && !step[2];
    end
  end

  assign neighbor = nb_data[tag_q[2].lane][32*tag_q[2].field +: 32];
  assign push     = tag_q[2].valid && tag_q[2].step == 2'd3;

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  // Two entries, filled together only when both are free. Entry 0 drives the
  // output and entry 1 moves into it when entry 0 is taken.
  assign pop = slot_valid_q[0] && det_tready;

  always_ff @(posedge clk) begin
    if (tag_q[2].valid) begin
      if (tag_q[2].step[0]) begin
        slot_q[tag_q[2].step[1]][95:64] <= neighbor;
      end else begin
        slot_q[tag_q[2].step[1]][63:32] <= neighbor;
      end
    end
    if (push) begin
      for (int pixel = 0; pixel < 2; pixel++) begin
        slot_q[pixel][31:0]    <= peak_q[pixel].rank[42:11];
        slot_q[pixel][103:96]  <= ~peak_q[pixel].rank[7:0];
        slot_q[pixel][106:104] <= ~peak_q[pixel].rank[10:8];
        slot_q[pixel][107]     <= pixel[0];
        slot_q[pixel][111:108] <= 4'd0;
        slot_q[pixel][127:112] <= seq_q;
      end
    end else if (pop) begin
      slot_q[0] <= slot_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
    end else if (push) begin
      slot_valid_q <= 2'b11;
    end else if (pop) begin
      slot_valid_q <= {1'b0, slot_valid_q[1]};
    end
  end

  assign det_tdata  = slot_q[0];
  assign det_tvalid = slot_valid_q[0];

endmodule
