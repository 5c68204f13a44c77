// =============================================================================
// fc_capture.sv
// Sample capture, period framing and sample store halves
// =============================================================================

module fc_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,

  input  logic [95:0]  smp_tdata,
  input  logic         smp_tvalid,
  input  logic         smp_tlast,
  input  logic         smp_tid,
  output logic         smp_tready,

  input  logic         ctrl_enable,
  input  logic [1:0]   eng_release,
  input  logic         eng_discard,

  output logic         cap_wr_en,
  output logic [7:0]   cap_wr_addr,
  output logic [127:0] cap_wr_data,
  output logic [1:0]   cap_ready,
  output logic [1:0]   cap_half,

  output logic         err_tlast_early,
  output logic         err_tlast_missing,
  output logic         err_pixel_lead
);

  // ---------------------------------------------------------------------------
  // Per-pixel state
  // ---------------------------------------------------------------------------

  logic [1:0][5:0] beat_q;
  logic [1:0]      storing_q;
  logic [1:0]      skipping_q;
  logic [1:0]      fill_half_q;
  logic [1:0][1:0] full_q;
  logic [1:0]      oldest_q;
  logic [1:0]      room_q;
  logic            live_q;
  logic [2:0]      ahead_q;

  logic [1:0][5:0] beat_next;
  logic [1:0]      storing_next;
  logic [1:0]      skipping_next;
  logic [1:0]      fill_half_next;
  logic [1:0][1:0] full_next;
  logic [1:0]      oldest_next;
  logic [1:0]      room_next;
  logic [2:0]      ahead_next;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------

  // Both pixels are decoded from their own state in parallel, and smp_tid
  // only picks the result, because it arrives late in the cycle.
  logic            accept;
  logic            open_beat;
  logic [1:0]      hit;
  logic [1:0][1:0] free_half;
  logic [1:0]      first_beat;
  logic [1:0]      store_new;
  logic [1:0]      lead;
  logic [1:0]      store_beat;
  logic [1:0]      half;
  logic [1:0]      beat_end;
  logic [1:0]      complete;
  logic [1:0]      early;
  logic [1:0]      missing;

  assign accept = smp_tvalid && open_beat;
  assign hit[0] = accept && !smp_tid;
  assign hit[1] = accept && smp_tid;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      // A half is free if it holds no complete period or the engine
      // releases it in this cycle.
      free_half[p][0] = !full_q[p][0] || (eng_release[p] && !oldest_q[p]);
      free_half[p][1] = !full_q[p][1] || (eng_release[p] && oldest_q[p]);

      // A period is decided at its first beat. With no free half the beat
      // gets through only when the other pixel has not completed the period
      // that pairs with this pixel's oldest stored one (room_q), and the
      // period is then discarded by the lead rule.
      first_beat[p] = beat_q[p] == 6'd0 && !skipping_q[p];
      store_new[p]  = ctrl_enable && free_half[p] != 2'b00;
      lead[p]       = ctrl_enable && free_half[p] == 2'b00;
      store_beat[p] = first_beat[p] ? store_new[p] : storing_q[p];
      half[p]       = first_beat[p] ? !free_half[p][0] : fill_half_q[p];

      beat_end[p] = beat_q[p] == 6'd63;
      complete[p] = !skipping_q[p] && smp_tlast && beat_end[p];
      early[p]    = !skipping_q[p] && smp_tlast && !beat_end[p];
      missing[p]  = !skipping_q[p] && !smp_tlast && beat_end[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  always_comb begin
    beat_next      = beat_q;
    storing_next   = storing_q;
    skipping_next  = skipping_q;
    fill_half_next = fill_half_q;
    full_next      = full_q;
    oldest_next    = oldest_q;
    ahead_next     = ahead_q;

    for (int p = 0; p < 2; p++) begin
      // Engine release
      if (eng_release[p]) begin
        full_next[p][oldest_q[p]] = 1'b0;
        oldest_next[p]            = !oldest_q[p];
      end

      // Accepted beat
      if (hit[p]) begin
        if (skipping_q[p]) begin
          if (smp_tlast) begin
            skipping_next[p] = 1'b0;
          end
        end else if (smp_tlast || beat_end[p]) begin
          beat_next[p]     = 6'd0;
          storing_next[p]  = 1'b0;
          skipping_next[p] = missing[p];
          if (complete[p] && store_beat[p]) begin
            full_next[p][half[p]] = 1'b1;
            ahead_next            = p == 0 ? ahead_q + 3'd1 : ahead_q - 3'd1;
            if (!eng_release[p] && !full_q[p][!half[p]]) begin
              oldest_next[p] = half[p];
            end
          end
        end else begin
          beat_next[p]      = beat_q[p] + 6'd1;
          storing_next[p]   = store_beat[p];
          fill_half_next[p] = half[p];
        end
      end
    end

    // Stored and partial periods dropped after the bank is disabled
    if (eng_discard) begin
      storing_next = '0;
      full_next    = '0;
      ahead_next   = '0;
    end

    // A pixel has no room while its next beat would open a period with both
    // halves full and it has not stored two more periods than the other
    // pixel (FLUKE-CORR Interface Specification, Section 2.3). ahead_q counts
    // the complete stored periods of pixel 0 less those of pixel 1 since the
    // last discard, from -2 to 2. The beat then waits until the engine frees
    // a half, which it always does: either it reads the waiting pixel's
    // oldest half in forward pass 0, or the other pixel's partner period is
    // complete and the next pair can start.
    room_next[0] = !(beat_next[0] == 6'd0 && !skipping_next[0] && full_next[0] == 2'b11
                     && ahead_next != 3'd2);
    room_next[1] = !(beat_next[1] == 6'd0 && !skipping_next[1] && full_next[1] == 2'b11
                     && ahead_next != 3'b110);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q      <= '0;
      storing_q   <= '0;
      skipping_q  <= '0;
      fill_half_q <= '0;
      full_q      <= '0;
      oldest_q    <= '0;
      room_q      <= '0;
      live_q      <= 1'b0;
      ahead_q     <= '0;
    end else begin
      beat_q      <= beat_next;
      storing_q   <= storing_next;
      skipping_q  <= skipping_next;
      fill_half_q <= fill_half_next;
      full_q      <= full_next;
      oldest_q    <= oldest_next;
      room_q      <= room_next;
      live_q      <= 1'b1;
      ahead_q     <= ahead_next;
    end
  end

  // A disabled bank discards the period, so it never needs room. The raw
  // reset pin blocks the handshake at the port from the edge at which it
  // falls. It stays out of the registers, which may take a beat that the
  // source never handed over in the two cycles before the synchronized reset
  // arrives and clears them, so that no register samples an asynchronous pin.
  logic [1:0] open_pixel;

  assign open_pixel[0] = live_q && (room_q[0] || !ctrl_enable);
  assign open_pixel[1] = live_q && (room_q[1] || !ctrl_enable);
  assign open_beat     = smp_tid ? open_pixel[1] : open_pixel[0];
  assign smp_tready    = rst_n && open_beat;

  assign cap_ready[0] = full_q[0] != 2'b00;
  assign cap_ready[1] = full_q[1] != 2'b00;
  assign cap_half     = oldest_q;

  // ---------------------------------------------------------------------------
  // Store write
  // ---------------------------------------------------------------------------

  // Each 12-bit component lands in bits 14 to 3 of its 16-bit value, with the
  // sign copied into bit 15.
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_wr_en <= 1'b0;
    end else begin
      cap_wr_en <= (hit[0] && !skipping_q[0] && store_beat[0])
                || (hit[1] && !skipping_q[1] && store_beat[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cap_wr_addr <= smp_tid ? {half[1], 1'b1, beat_q[1]} : {half[0], 1'b0, beat_q[0]};
      for (int sample = 0; sample < 4; sample++) begin
        cap_wr_data[32*sample +: 16]      <= {smp_tdata[24*sample + 11], smp_tdata[24*sample +: 12], 3'b000};
        cap_wr_data[32*sample + 16 +: 16] <= {smp_tdata[24*sample + 23], smp_tdata[24*sample + 12 +: 12], 3'b000};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      err_tlast_early   <= 1'b0;
      err_tlast_missing <= 1'b0;
      err_pixel_lead    <= 1'b0;
    end else begin
      err_tlast_early   <= (hit & early) != 2'b00;
      err_tlast_missing <= (hit & missing) != 2'b00;
      err_pixel_lead    <= (hit & first_beat & lead) != 2'b00;
    end
  end

endmodule
