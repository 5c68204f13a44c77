// =============================================================================
// fc_eng_sequencer.sv
// Period, pass and integration control of the engine
// =============================================================================

module fc_eng_sequencer
  import fc_eng_pkg::*;
#(
  parameter int WRITE_LATENCY = 16,
  parameter int LANE_DRAIN    = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ctrl_enable,
  input  logic [7:0]  integ_len_m1,
  input  logic [1:0]  cap_ready,
  input  logic [1:0]  cap_half,
  input  logic        peak_busy,
  input  logic        request_ready,
  output logic        request_valid,
  output group_tag_t  request_tag,
  output logic [1:0]  request_index,
  output logic        busy,
  output logic        parity,
  output logic [1:0]  half,
  output logic        period_first,
  output logic        period_last,
  output logic [15:0] period_seq,
  output logic        eng_discard,
  output logic        seq_idle,
  output logic        seq_running
);

  // The multiply passes read the single-port spectrum store, so they wait
  // until the last write of forward pass 3 has left the pipeline. A period
  // ends LANE_DRAIN cycles after its last lane value, so that peak_busy is
  // valid when the next period is decided.
  localparam int SPECTRUM_GAP = WRITE_LATENCY - 1;
  localparam int PERIOD_DRAIN = WRITE_LATENCY + LANE_DRAIN;

  typedef enum logic [1:0] {
    PHASE_RUN   = 2'd0,
    PHASE_GAP   = 2'd1,
    PHASE_DRAIN = 2'd2
  } phase_t;

  // ---------------------------------------------------------------------------
  // Enable edges and integration
  // ---------------------------------------------------------------------------

  logic        enable_q;
  logic        rise;
  logic        fall;
  logic        restart;
  logic        restart_now;
  logic        stop_pending;
  logic        stop_done;
  logic        start;
  logic        period_done;
  logic [7:0]  integ_len;
  logic [7:0]  integ_len_now;
  logic [7:0]  period_index;
  logic [7:0]  period_index_now;
  logic [15:0] sequence_number;

  assign rise             = ctrl_enable && !enable_q;
  assign fall             = !ctrl_enable && enable_q;
  assign restart_now      = restart || rise;
  assign integ_len_now    = rise ? integ_len_m1 : integ_len;
  assign period_index_now = restart_now ? 8'd0 : period_index;
  assign stop_done        = !busy && stop_pending;
  // No period starts in the cycle of a discard, in which cap_ready still
  // shows the halves that the capture is clearing.
  assign start            = !busy && !stop_pending && !eng_discard && ctrl_enable
                            && cap_ready == 2'b11 && !peak_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q        <= 1'b0;
      integ_len       <= 8'd0;
      restart         <= 1'b0;
      stop_pending    <= 1'b0;
      period_index    <= 8'd0;
      sequence_number <= 16'd0;
      eng_discard     <= 1'b0;
    end else begin
      enable_q     <= ctrl_enable;
      stop_pending <= (stop_pending && !stop_done) || fall;
      eng_discard  <= stop_done;
      if (rise) begin
        integ_len <= integ_len_m1;
        restart   <= 1'b1;
      end

      // a new integration restarts numbering at the period that starts
      if (start) begin
        restart         <= 1'b0;
        period_index    <= period_index_now;
        sequence_number <= restart_now ? 16'd0 : sequence_number;
      end

      if (period_done && period_last) begin
        period_index    <= 8'd0;
        sequence_number <= sequence_number + 16'd1;
      end else if (period_done) begin
        period_index    <= period_index + 8'd1;
      end

      // a stop drops the unfinished integration
      if (stop_done) begin
        period_index <= 8'd0;
      end
    end
  end

  // held for the whole period
  always_ff @(posedge clk) begin
    if (rst) begin
      parity       <= 1'b0;
      half         <= 2'b00;
      period_first <= 1'b0;
      period_last  <= 1'b0;
      period_seq   <= 16'd0;
    end else if (start) begin
      parity       <= !parity;
      half         <= cap_half;
      period_first <= period_index_now == 8'd0;
      period_last  <= period_index_now == integ_len_now;
      period_seq   <= restart_now ? 16'd0 : sequence_number;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_idle    <= 1'b1;
      seq_running <= 1'b0;
    end else begin
      seq_idle    <= !ctrl_enable && !stop_pending && !busy;
      seq_running <= busy || period_index != 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Passes
  // ---------------------------------------------------------------------------

  // Order in a period: forward passes 0 to 3, then for each Doppler bin the
  // multiply pass and inverse passes 0 to 3, every pass for pixel 0 and then
  // pixel 1.
  phase_t     phase;
  kind_t      kind;
  logic [1:0] stage;
  logic       pixel;
  logic [2:0] doppler;
  logic [5:0] word;
  logic [5:0] countdown;
  logic       accept;
  logic       pass_done;

  assign request_valid = busy && phase == PHASE_RUN;
  assign request_tag   = '{kind: kind, stage: stage, pixel: pixel, doppler: doppler, group: word[5:2]};
  assign request_index = word[1:0];
  assign accept        = request_valid && request_ready;
  assign pass_done     = accept && word == 6'd63;
  assign period_done   = busy && phase == PHASE_DRAIN && countdown == 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      phase     <= PHASE_RUN;
      kind      <= KIND_FORWARD;
      stage     <= 2'd0;
      pixel     <= 1'b0;
      doppler   <= 3'd0;
      word      <= 6'd0;
      countdown <= 6'd0;
    end else if (start) begin
      busy      <= 1'b1;
      phase     <= PHASE_RUN;
      kind      <= KIND_FORWARD;
      stage     <= 2'd0;
      pixel     <= 1'b0;
      doppler   <= 3'd0;
      word      <= 6'd0;
    end else if (busy && phase != PHASE_RUN) begin
      countdown <= countdown - 6'd1;
      if (period_done) begin
        busy <= 1'b0;
      end
      if (countdown == 6'd0) begin
        phase <= PHASE_RUN;
      end
    end else if (accept) begin
      word <= word + 6'd1;

      // next pass
      if (pass_done) begin
        pixel <= !pixel;
      end
      if (pass_done && pixel) begin
        case (kind)
          KIND_FORWARD: begin
            stage <= stage + 2'd1;
            if (stage == 2'd3) begin
              kind      <= KIND_MULTIPLY;
              phase     <= PHASE_GAP;
              countdown <= 6'(SPECTRUM_GAP);
            end
          end
          KIND_MULTIPLY: begin
            kind  <= KIND_INVERSE;
            stage <= 2'd0;
          end
          default: begin
            stage <= stage + 2'd1;
            if (stage == 2'd3 && doppler != 3'd7) begin
              kind    <= KIND_MULTIPLY;
              doppler <= doppler + 3'd1;
            end
            if (stage == 2'd3 && doppler == 3'd7) begin
              phase     <= PHASE_DRAIN;
              countdown <= 6'(PERIOD_DRAIN);
            end
          end
        endcase
      end
    end
  end

endmodule
