// =============================================================================
// ring_tb.sv
// Unit testbench for the ring node and register file
// =============================================================================

module ring_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam int    CORE_RESET_CYCLES = 32;
  localparam int    RING_RESET_CYCLES = 4;
  localparam real   RING_PERIOD       = 10.014;
  localparam int    RESPONSE_TIMEOUT  = 400;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode  = 1'b0;
  logic core_rst;
  logic ring_rst;

  always #0.5 clk = !clk;

  // The ring period is no multiple of the core period, so the phase between
  // the two clocks walks through its range during the sweeps.
  initial begin
    #0.37;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  fc_reset_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  fc_reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // ---------------------------------------------------------------------------
  // Devices under test
  // ---------------------------------------------------------------------------

  logic [7:0]   ring_in_data  = 8'd0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         reg_req;
  logic [7:0]   reg_addr;
  logic         reg_write;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_status;
  logic         ctrl_enable;
  logic [7:0]   integ_len_m1;
  logic         seq_idle          = 1'b1;
  logic         seq_running       = 1'b0;
  logic         err_tlast_early   = 1'b0;
  logic         err_tlast_missing = 1'b0;
  logic         err_pixel_lead    = 1'b0;
  logic         code_ce;
  logic         code_we;
  logic [5:0]   code_addr;
  logic [255:0] code_wd;
  logic [255:0] code_rd;
  logic         hold_request = 1'b0;
  logic         regs_req;

  // Lets a test keep the request high at the register file after the ring
  // node has dropped it, to check the register file on its own.
  assign regs_req = reg_req || hold_request;

  fc_ring_node u_ring (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .core_rst       (core_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_req        (reg_req),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  fc_regfile u_regs (
    .clk               (clk),
    .rst               (core_rst),
    .reg_req           (regs_req),
    .reg_addr          (reg_addr),
    .reg_write         (reg_write),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_status        (reg_status),
    .ctrl_enable       (ctrl_enable),
    .integ_len_m1      (integ_len_m1),
    .seq_idle          (seq_idle),
    .seq_running       (seq_running),
    .err_tlast_early   (err_tlast_early),
    .err_tlast_missing (err_tlast_missing),
    .err_pixel_lead    (err_pixel_lead),
    .code_ce           (code_ce),
    .code_we           (code_we),
    .code_addr         (code_addr),
    .code_wd           (code_wd),
    .code_rd           (code_rd)
  );

  // ---------------------------------------------------------------------------
  // Code store model
  // ---------------------------------------------------------------------------

  // Read data is only defined in the cycle after a read. Any other cycle
  // shows a marker pattern, so a loader that uses stale data is caught.
  localparam logic [255:0] STALE_WORD = {8{32'hDEAD_BEEF}};

  logic [255:0] code_mem [64];

  always @(posedge clk) begin
    if (code_ce && code_we) begin
      code_mem[code_addr] <= code_wd;
    end
    if (code_ce && !code_we) begin
      code_rd <= code_mem[code_addr];
    end else begin
      code_rd <= STALE_WORD;
    end
  end

  function automatic logic [31:0] code_slot(int word, int slot);
    return code_mem[word][32*slot +: 32];
  endfunction

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %t: %s", $realtime, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Handshake monitors
  // ---------------------------------------------------------------------------

  logic        req_prev  = 1'b0;
  logic        ack_prev  = 1'b0;
  logic [40:0] req_fields;
  logic [33:0] ack_fields;
  int          protocol_errors = 0;
  bit          monitor_on = 1'b0;

  // Off until the first resets have cleared the random start state
  always @(posedge clk) begin
    if (monitor_on && reg_req && !req_prev && reg_ack) begin
      protocol_errors++;
      $display("ERROR %t: request raised while acknowledge high", $realtime);
    end
    if (monitor_on && reg_req && req_prev && req_fields != {reg_addr, reg_write, reg_wdata}) begin
      protocol_errors++;
      $display("ERROR %t: request fields changed while request high", $realtime);
    end
    if (monitor_on && reg_ack && ack_prev && ack_fields != {reg_rdata, reg_status}) begin
      protocol_errors++;
      $display("ERROR %t: read data changed while acknowledge high", $realtime);
    end
    req_prev   <= reg_req;
    ack_prev   <= reg_ack;
    req_fields <= {reg_addr, reg_write, reg_wdata};
    ack_fields <= {reg_rdata, reg_status};
  end

  // ---------------------------------------------------------------------------
  // Effect counters
  // ---------------------------------------------------------------------------

  logic enable_prev = 1'b0;
  int   enable_rises = 0;
  int   code_writes = 0;
  int   req_rises = 0;
  int   writes_at_ack = 0;
  time  last_enable_rise = 0;
  time  last_code_write = 0;
  time  core_release_time = 0;

  always @(posedge clk) begin
    enable_prev <= ctrl_enable;
    if (ctrl_enable && !enable_prev) begin
      enable_rises++;
      last_enable_rise = $time;
    end
    if (code_ce && code_we) begin
      code_writes++;
      last_code_write = $time;
    end
  end

  always @(posedge reg_req) req_rises++;
  always @(posedge reg_ack) writes_at_ack = code_writes;
  always @(negedge core_rst) core_release_time = $time;

  // ---------------------------------------------------------------------------
  // Ring master and monitor
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        response;
    logic        write;
    logic [1:0]  status;
    logic [7:0]  hop;
    logic [7:0]  addr;
    logic [31:0] data;
  } packet_t;

  packet_t rx_queue [$];
  logic [7:0] rx_bytes [7];
  int   rx_count = 0;
  int   partial_packets = 0;
  int   ring_cycle = 0;
  int   in_cycles [$];
  int   out_cycles [$];

  function automatic packet_t make_packet(logic response, logic write, logic [1:0] status,
                                          logic [7:0] hop, logic [7:0] addr, logic [31:0] data);
    packet_t packet;
    packet.response = response;
    packet.write    = write;
    packet.status   = status;
    packet.hop      = hop;
    packet.addr     = addr;
    packet.data     = data;
    return packet;
  endfunction

  function automatic logic [7:0] packet_byte(packet_t packet, int index);
    case (index)
      0:       return {packet.response, packet.write, packet.status, 4'b0000};
      1:       return packet.hop;
      2:       return packet.addr;
      default: return packet.data[8*(index-3) +: 8];
    endcase
  endfunction

  // Bytes are taken at the rising edge, as the node takes them
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_in_valid) begin
      in_cycles.push_back(ring_cycle);
    end
    if (ring_rst) begin
      if (rx_count != 0) begin
        partial_packets++;
      end
      rx_count = 0;
    end else if (ring_out_valid) begin
      out_cycles.push_back(ring_cycle);
      rx_bytes[rx_count] = ring_out_data;
      rx_count++;
      if (rx_count == 7) begin
        rx_queue.push_back(make_packet(rx_bytes[0][7], rx_bytes[0][6], rx_bytes[0][5:4], rx_bytes[1],
                                       rx_bytes[2], {rx_bytes[6], rx_bytes[5], rx_bytes[4], rx_bytes[3]}));
        check(rx_bytes[0][3:0] == 4'd0, "header low bits not zero");
        rx_count = 0;
      end
    end
  end

  // Called at a falling edge; leaves the ring idle at a falling edge
  task automatic send_packet(input packet_t packet, input int gap = 0);
    for (int index = 0; index < 7; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = packet_byte(packet, index);
      @(negedge ring_clk);
      for (int idle = 0; idle < gap && index < 6; idle++) begin
        ring_in_valid = 1'b0;
        @(negedge ring_clk);
      end
    end
    ring_in_valid = 1'b0;
  endtask

  task automatic send_request(input logic write, input logic [7:0] addr, input logic [31:0] data,
                              input logic [7:0] hop = 8'd0, input int gap = 0);
    @(negedge ring_clk);
    send_packet(make_packet(1'b0, write, 2'b00, hop, addr, data), gap);
  endtask

  task automatic wait_packet(output packet_t packet, output bit received);
    int waited = 0;
    while (rx_queue.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    received = rx_queue.size() != 0;
    if (received) begin
      packet = rx_queue.pop_front();
    end else begin
      packet = '0;
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Register access through the ring
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_CTRL       = 8'h00;
  localparam logic [7:0] ADDR_INTEG      = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_ERRORS     = 8'h03;
  localparam logic [7:0] ADDR_CODE_INDEX = 8'h04;
  localparam logic [7:0] ADDR_CODE_DATA  = 8'h05;

  localparam logic [1:0] ST_OK          = 2'b00;
  localparam logic [1:0] ST_NO_REGISTER = 2'b01;
  localparam logic [1:0] ST_FAILED      = 2'b10;
  localparam logic [1:0] ST_OVERRUN     = 2'b11;

  // Checks the response framing and returns its status and data
  task automatic response_of(input logic write, input logic [7:0] addr, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] rdata);
    packet_t packet;
    bit      received;
    wait_packet(packet, received);
    check(received, $sformatf("no response to %s of 0x%02h", write ? "write" : "read", addr));
    check(packet.response && packet.write == write && packet.hop == 8'd0 && packet.addr == addr,
          $sformatf("response header or address wrong for 0x%02h", addr));
    if (write) begin
      check(packet.data == data, $sformatf("write data not echoed for 0x%02h", addr));
    end
    status = packet.status;
    rdata  = packet.data;
  endtask

  task automatic ring_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] rdata);
    send_request(write, addr, data);
    response_of(write, addr, data, status, rdata);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data,
                           input logic [1:0] expected = ST_OK);
    logic [1:0]  status;
    logic [31:0] rdata;
    ring_access(1'b1, addr, data, status, rdata);
    check(status == expected, $sformatf("write 0x%02h status %b, expected %b", addr, status, expected));
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] value,
                          input logic [1:0] expected = ST_OK);
    logic [1:0] status;
    ring_access(1'b0, addr, 32'd0, status, value);
    check(status == expected, $sformatf("read 0x%02h status %b, expected %b", addr, status, expected));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(addr, value);
    check(value == expected, $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", addr, value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both pins are taken low between edges, as an asynchronous source would
  task automatic pulse_core_reset(input int cycles = CORE_RESET_CYCLES);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    #0.3;
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  // Waits until both domains are out of reset and the ring has seen the core
  task automatic settle();
    wait (rst_n && ring_rst_n);
    ring_idle(8);
  endtask

  // ---------------------------------------------------------------------------
  // Register tests
  // ---------------------------------------------------------------------------

  task automatic test_reset_values();
    $display("-- reset values");
    expect_reg(ADDR_CTRL, 32'd0);
    expect_reg(ADDR_INTEG, 32'd0);
    expect_reg(ADDR_STATUS, 32'd1);
    expect_reg(ADDR_ERRORS, 32'd0);
    expect_reg(ADDR_CODE_INDEX, 32'd0);
    expect_reg(ADDR_CODE_DATA, 32'd0);
    check(!ctrl_enable && integ_len_m1 == 8'd0, "control outputs not at reset values");
  endtask

  task automatic test_registers();
    $display("-- register writes and reads");
    write_reg(ADDR_CTRL, 32'h0000_0001);
    check(ctrl_enable, "CTRL.enable not driven out");
    expect_reg(ADDR_CTRL, 32'h0000_0001);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    check(!ctrl_enable, "CTRL.enable not cleared");
    expect_reg(ADDR_CTRL, 32'h0000_0000);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_reg(ADDR_CTRL, 32'h0000_0001);
    write_reg(ADDR_CTRL, 32'h0000_0000);

    write_reg(ADDR_INTEG, 32'h1234_56A5);
    check(integ_len_m1 == 8'hA5, "INTEG not driven out");
    expect_reg(ADDR_INTEG, 32'h0000_00A5);
    write_reg(ADDR_INTEG, 32'h0000_00FF);
    expect_reg(ADDR_INTEG, 32'h0000_00FF);

    write_reg(ADDR_CODE_INDEX, 32'hFFFF_FF7E);
    expect_reg(ADDR_CODE_INDEX, 32'h0000_007E);
    write_reg(ADDR_CODE_INDEX, 32'h0000_0000);
    expect_reg(ADDR_CODE_DATA, 32'h0000_0000);

    for (int combination = 0; combination < 4; combination++) begin
      @(negedge clk);
      seq_idle    = combination[0];
      seq_running = combination[1];
      expect_reg(ADDR_STATUS, {30'd0, combination[1:0]});
    end
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'h0000_0003);
    @(negedge clk);
    seq_idle    = 1'b1;
    seq_running = 1'b0;
    expect_reg(ADDR_STATUS, 32'h0000_0001);
  endtask

  task automatic pulse_error(input int bit_index);
    @(negedge clk);
    err_tlast_early   = bit_index == 1;
    err_tlast_missing = bit_index == 2;
    err_pixel_lead    = bit_index == 3;
    @(negedge clk);
    {err_tlast_early, err_tlast_missing, err_pixel_lead} = 3'b000;
  endtask

  task automatic test_errors();
    $display("-- error flags");
    pulse_error(1);
    expect_reg(ADDR_ERRORS, 32'h2);
    pulse_error(3);
    pulse_error(2);
    expect_reg(ADDR_ERRORS, 32'hE);
    write_reg(ADDR_ERRORS, 32'h0);
    expect_reg(ADDR_ERRORS, 32'hE);
    write_reg(ADDR_ERRORS, 32'hFFFF_FFF4);
    expect_reg(ADDR_ERRORS, 32'hA);

    // An event in the cycle of the clear must survive it
    fork
      write_reg(ADDR_ERRORS, 32'h2);
      begin
        @(negedge clk iff u_regs.error_clear != 4'd0);
        err_tlast_early = 1'b1;
        @(negedge clk);
        err_tlast_early = 1'b0;
      end
    join
    expect_reg(ADDR_ERRORS, 32'hA);
    write_reg(ADDR_ERRORS, 32'hF);
    expect_reg(ADDR_ERRORS, 32'h0);
  endtask

  task automatic test_unknown_addresses();
    logic [7:0] addresses [4] = '{8'h06, 8'h07, 8'h80, 8'hFF};
    logic [31:0] value;
    $display("-- unknown addresses");
    write_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_INTEG, 32'h3C);
    write_reg(ADDR_CODE_INDEX, 32'h11);
    foreach (addresses[index]) begin
      read_reg(addresses[index], value, ST_NO_REGISTER);
      check(value == 32'd0, "unknown address read data not zero");
      write_reg(addresses[index], 32'hFFFF_FFFF, ST_NO_REGISTER);
    end
    expect_reg(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_INTEG, 32'h3C);
    expect_reg(ADDR_ERRORS, 32'h0);
    expect_reg(ADDR_CODE_INDEX, 32'h11);
    write_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_CODE_INDEX, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Forwarding and overrun
  // ---------------------------------------------------------------------------

  // Sends one packet that is not for this node and checks what comes out
  task automatic forward_one(input packet_t packet, input int gap, input packet_t expected);
    packet_t seen;
    bit      received;
    int      rises = req_rises;
    in_cycles.delete();
    out_cycles.delete();
    @(negedge ring_clk);
    send_packet(packet, gap);
    wait_packet(seen, received);
    check(received, "forwarded packet missing");
    check(seen == expected, $sformatf("forwarded packet 0x%014h, expected 0x%014h", seen, expected));
    check(req_rises == rises, "forwarded packet reached the register file");
    if (gap == 0 && in_cycles.size() == 7 && out_cycles.size() == 7) begin
      for (int index = 0; index < 7; index++) begin
        check(out_cycles[index] - in_cycles[index] == 2,
              $sformatf("byte %0d forwarded after %0d cycles", index, out_cycles[index] - in_cycles[index]));
      end
    end
  endtask

  task automatic test_forwarding();
    packet_t request;
    packet_t response;
    logic [1:0]  status;
    logic [31:0] rdata;
    $display("-- forwarding");
    write_reg(ADDR_INTEG, 32'h21);

    request = make_packet(1'b0, 1'b1, 2'b00, 8'd3, ADDR_INTEG, 32'hCAFE_F00D);
    forward_one(request, 0, make_packet(1'b0, 1'b1, 2'b00, 8'd2, ADDR_INTEG, 32'hCAFE_F00D));
    request = make_packet(1'b0, 1'b0, 2'b00, 8'd1, ADDR_CTRL, 32'h0);
    forward_one(request, 3, make_packet(1'b0, 1'b0, 2'b00, 8'd0, ADDR_CTRL, 32'h0));
    request = make_packet(1'b0, 1'b1, 2'b00, 8'hFF, ADDR_CTRL, 32'h1);
    forward_one(request, 1, make_packet(1'b0, 1'b1, 2'b00, 8'hFE, ADDR_CTRL, 32'h1));

    // Responses pass unchanged, whatever their hop count
    response = make_packet(1'b1, 1'b1, ST_NO_REGISTER, 8'd0, ADDR_CTRL, 32'h1);
    forward_one(response, 0, response);
    response = make_packet(1'b1, 1'b0, ST_OVERRUN, 8'd5, 8'h44, 32'h8765_4321);
    forward_one(response, 2, response);
    check(!ctrl_enable && integ_len_m1 == 8'h21, "forwarded requests changed a register");

    // Back to back: a forwarded packet, then one for this node at once
    @(negedge ring_clk);
    send_packet(make_packet(1'b0, 1'b1, 2'b00, 8'd7, ADDR_CTRL, 32'h1));
    send_packet(make_packet(1'b0, 1'b1, 2'b00, 8'd0, ADDR_INTEG, 32'h5A));
    begin
      packet_t seen;
      bit      received;
      wait_packet(seen, received);
      check(received && seen == make_packet(1'b0, 1'b1, 2'b00, 8'd6, ADDR_CTRL, 32'h1),
            "first of two back-to-back packets not forwarded");
    end
    response_of(1'b1, ADDR_INTEG, 32'h5A, status, rdata);
    check(status == ST_OK, "second of two back-to-back packets not executed");
    check(integ_len_m1 == 8'h5A && !ctrl_enable, "back-to-back packets reached the wrong node");
  endtask

  task automatic test_overrun();
    logic [1:0]  status;
    logic [31:0] rdata;
    $display("-- overrun");
    write_reg(ADDR_INTEG, 32'h10);

    // A byte right behind a read
    @(negedge ring_clk);
    send_packet(make_packet(1'b0, 1'b0, 2'b00, 8'd0, ADDR_INTEG, 32'h0));
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h55;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    response_of(1'b0, ADDR_INTEG, 32'h0, status, rdata);
    check(status == ST_OVERRUN, $sformatf("overrun status %b", status));
    ring_idle(20);
    check(rx_queue.size() == 0 && rx_count == 0, "dropped byte left the node");
    expect_reg(ADDR_INTEG, 32'h10);

    // A whole packet behind a write: the write is still performed
    @(negedge ring_clk);
    send_packet(make_packet(1'b0, 1'b1, 2'b00, 8'd0, ADDR_INTEG, 32'h33));
    send_packet(make_packet(1'b0, 1'b1, 2'b00, 8'd0, ADDR_CTRL, 32'h1));
    response_of(1'b1, ADDR_INTEG, 32'h33, status, rdata);
    check(status == ST_OVERRUN, $sformatf("overrun status %b", status));
    ring_idle(20);
    check(rx_queue.size() == 0 && rx_count == 0, "dropped packet left the node");
    check(integ_len_m1 == 8'h33 && !ctrl_enable, "overrun write not performed once");
    expect_reg(ADDR_INTEG, 32'h33);
  endtask

  // ---------------------------------------------------------------------------
  // Code loader
  // ---------------------------------------------------------------------------

  task automatic fill_code_store();
    for (int word = 0; word < 64; word++) begin
      for (int slot = 0; slot < 8; slot++) begin
        code_mem[word][32*slot +: 32] = $urandom;
      end
    end
  endtask

  task automatic code_write(input logic [31:0] value);
    int writes_before = code_writes;
    write_reg(ADDR_CODE_DATA, value);
    check(code_writes - writes_before == 2, $sformatf("code write made %0d store writes", code_writes - writes_before));
    check(writes_at_ack - writes_before == 2, "code write acknowledged before both store writes");
  endtask

  task automatic test_code_single();
    logic [255:0] image [64];
    int bin_list [6] = '{0, 3, 4, 130, 252, 255};
    $display("-- code writes while idle");
    fill_code_store();
    foreach (bin_list[index]) begin
      logic [31:0] value = $urandom;
      int bin = bin_list[index];
      int first_word = bin / 4;
      int second_word = (bin / 4 + 63) % 64;
      image = code_mem;
      write_reg(ADDR_CODE_INDEX, bin);
      code_write(value);
      check(code_slot(first_word, bin % 4) == value, $sformatf("bin %0d first copy wrong", bin));
      check(code_slot(second_word, bin % 4 + 4) == value, $sformatf("bin %0d second copy wrong", bin));
      for (int word = 0; word < 64; word++) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (!(word == first_word && slot == bin % 4) && !(word == second_word && slot == bin % 4 + 4)) begin
            check(code_slot(word, slot) == image[word][32*slot +: 32],
                  $sformatf("bin %0d write disturbed word %0d slot %0d", bin, word, slot));
          end
        end
      end
      expect_reg(ADDR_CODE_INDEX, (bin + 1) % 256);
    end
  endtask

  task automatic test_code_full();
    logic [31:0] spectrum [256];
    $display("-- full code load");
    fill_code_store();
    write_reg(ADDR_CODE_INDEX, 32'h0);
    for (int bin = 0; bin < 256; bin++) begin
      spectrum[bin] = $urandom;
      code_write(spectrum[bin]);
    end
    for (int word = 0; word < 64; word++) begin
      for (int slot = 0; slot < 8; slot++) begin
        check(code_slot(word, slot) == spectrum[(4*word + slot) % 256],
              $sformatf("code word %0d slot %0d wrong after full load", word, slot));
      end
    end
    expect_reg(ADDR_CODE_INDEX, 32'h0);
  endtask

  task automatic test_code_refused();
    logic [255:0] image [64];
    int writes_before;
    $display("-- code write refused while not idle");
    write_reg(ADDR_ERRORS, 32'hF);
    write_reg(ADDR_CODE_INDEX, 32'h7);
    @(negedge clk);
    seq_idle    = 1'b0;
    seq_running = 1'b1;
    image  = code_mem;
    writes_before = code_writes;
    write_reg(ADDR_CODE_DATA, 32'h1234_5678);
    check(code_writes == writes_before, "refused code write reached the store");
    check(code_mem == image, "refused code write changed the store");
    expect_reg(ADDR_ERRORS, 32'h1);
    expect_reg(ADDR_CODE_INDEX, 32'h7);
    @(negedge clk);
    seq_idle    = 1'b1;
    seq_running = 1'b0;
    code_write(32'h1234_5678);
    check(code_slot(1, 3) == 32'h1234_5678 && code_slot(0, 7) == 32'h1234_5678, "code write after idle wrong");
    write_reg(ADDR_ERRORS, 32'h1);
    expect_reg(ADDR_ERRORS, 32'h0);
    expect_reg(ADDR_CODE_INDEX, 32'h8);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset against an access
  // ---------------------------------------------------------------------------

  task automatic test_requests_in_core_reset();
    logic [1:0]  status;
    logic [31:0] rdata;
    int rises = enable_rises;
    int writes = code_writes;
    $display("-- requests while the core is in reset");
    fork
      pulse_core_reset(1000);
      begin
        ring_idle(5);
        ring_access(1'b1, ADDR_CTRL, 32'h1, status, rdata);
        check(status == ST_FAILED, $sformatf("write in core reset status %b", status));
        ring_access(1'b1, ADDR_CODE_DATA, 32'hABCD, status, rdata);
        check(status == ST_FAILED, $sformatf("code write in core reset status %b", status));
        ring_access(1'b0, ADDR_STATUS, 32'h0, status, rdata);
        check(status == ST_FAILED && rdata == 32'd0, "read in core reset not failed with zero data");
      end
    join
    settle();
    check(enable_rises == rises && code_writes == writes, "request performed while the core was in reset");
    expect_reg(ADDR_CTRL, 32'h0);
  endtask

  // A core reset of minimum length starts in each core cycle after the
  // request rises. Each access must be performed once or reported failed,
  // and never performed after the reset.
  task automatic sweep_core_reset(input bit code);
    int failed = 0;
    int passed = 0;
    int performed_failed = 0;
    $display("-- core reset in each cycle of %s", code ? "a code write" : "a CTRL write");
    write_reg(ADDR_CODE_INDEX, 32'h0);
    for (int offset = 0; offset < 64; offset++) begin
      logic [1:0]  status;
      logic [31:0] rdata;
      logic [31:0] value = code ? $urandom : 32'h1;
      logic [7:0]  addr = code ? ADDR_CODE_DATA : ADDR_CTRL;
      int rises = enable_rises;
      int writes = code_writes;
      int performed;

      fork
        ring_access(1'b1, addr, value, status, rdata);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          pulse_core_reset();
        end
      join
      settle();
      ring_idle(40);

      performed = code ? code_writes - writes : 2 * (enable_rises - rises);
      check(status == ST_OK || status == ST_FAILED, $sformatf("offset %0d status %b", offset, status));
      check(performed <= 2, $sformatf("offset %0d access repeated", offset));
      if (status == ST_OK) begin
        check(performed == 2, $sformatf("offset %0d reported ok but not performed", offset));
        passed++;
      end else begin
        failed++;
        performed_failed += performed != 0;
      end
      if (code) begin
        check(code_writes == writes || last_code_write < core_release_time,
              $sformatf("offset %0d code written after the reset", offset));
        if (performed == 2) begin
          check(code_slot(0, 0) == value && code_slot(63, 4) == value,
                $sformatf("offset %0d code bin 0 not written", offset));
        end
      end else begin
        check(enable_rises == rises || last_enable_rise < core_release_time,
              $sformatf("offset %0d CTRL written after the reset", offset));
      end
      check(!ctrl_enable, $sformatf("offset %0d enable high after reset", offset));
      expect_reg(ADDR_CTRL, 32'h0);
      expect_reg(ADDR_CODE_INDEX, 32'h0);
    end
    $display("   %0d performed, %0d reported failed, %0d of them performed", passed, failed, performed_failed);
    check(passed > 0 && failed > performed_failed && performed_failed > 0, "sweep did not reach every outcome");
  endtask

  // At the minimum reset length the ring node drops its request before the
  // core leaves reset. Here the request is held high well past the reset,
  // and the register file alone must not perform it again.
  task automatic test_request_held_over_reset();
    $display("-- request held high across a core reset");
    for (int offset = 2; offset < 14; offset += 3) begin
      logic [1:0]  status;
      logic [31:0] rdata;
      int rises = enable_rises;
      fork
        ring_access(1'b1, ADDR_CTRL, 32'h1, status, rdata);
        begin
          @(posedge reg_req);
          hold_request = 1'b1;
          repeat (offset) @(posedge clk);
          pulse_core_reset();
          repeat (100) @(posedge clk);
          hold_request = 1'b0;
        end
      join
      settle();
      ring_idle(20);
      check(enable_rises - rises <= 1, $sformatf("offset %0d: held request repeated", offset));
      check(enable_rises == rises || last_enable_rise < core_release_time,
            $sformatf("offset %0d: held request performed after the reset", offset));
      check(!ctrl_enable, $sformatf("offset %0d: CTRL set after the reset", offset));
      write_reg(ADDR_CTRL, 32'h1);
      check(ctrl_enable, $sformatf("offset %0d: no access after the held request", offset));
      write_reg(ADDR_CTRL, 32'h0);
    end
  endtask

  // The request's last byte lands a few ring cycles either side of the end
  // of a core reset. A failed request has no effect, an accepted one has
  // exactly one.
  task automatic sweep_core_release();
    string outcomes = "";
    $display("-- access at the end of a core reset");
    for (int release_cycle = -6; release_cycle <= 4; release_cycle++) begin
      logic [1:0]  status;
      logic [31:0] rdata;
      int rises = enable_rises;

      @(negedge ring_clk);
      rst_n = 1'b0;
      ring_idle(6);
      fork
        ring_access(1'b1, ADDR_CTRL, 32'h1, status, rdata);
        begin
          repeat (7 + release_cycle) @(posedge ring_clk);
          #0.3;
          rst_n = 1'b1;
        end
      join
      settle();
      ring_idle(20);

      if (status == ST_OK) begin
        check(enable_rises - rises == 1 && ctrl_enable, $sformatf("release %0d: ok without one write", release_cycle));
      end else begin
        check(status == ST_FAILED, $sformatf("release %0d: status %b", release_cycle, status));
        check(enable_rises == rises, $sformatf("release %0d: failed request performed", release_cycle));
      end
      if (release_cycle <= -4) begin
        check(status == ST_OK, $sformatf("release %0d: request after the reset refused", release_cycle));
      end
      if (release_cycle >= 0) begin
        check(status == ST_FAILED, $sformatf("release %0d: request during the reset accepted", release_cycle));
      end
      if (status == ST_OK) begin
        outcomes = {outcomes, $sformatf(" %0d:ok", release_cycle)};
      end else begin
        outcomes = {outcomes, $sformatf(" %0d:failed", release_cycle)};
      end
      write_reg(ADDR_CTRL, 32'h0);
    end
    $display("   release against last byte, in ring cycles:%s", outcomes);
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset against an access
  // ---------------------------------------------------------------------------

  // The core keeps running through a ring reset and performs an access at
  // most once, whose response may be lost.
  task automatic sweep_ring_reset();
    int lost = 0;
    $display("-- ring reset in each cycle of an access");
    write_reg(ADDR_INTEG, 32'h5A);
    for (int offset = 0; offset < 160; offset += 3) begin
      logic [31:0] value;
      int rises = enable_rises;

      @(negedge ring_clk);
      fork
        send_packet(make_packet(1'b0, 1'b1, 2'b00, 8'd0, ADDR_CTRL, 32'h1));
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          pulse_ring_reset();
        end
      join
      settle();
      ring_idle(30);
      if (rx_queue.size() == 0) begin
        lost++;
      end
      while (rx_queue.size() != 0) begin
        packet_t packet = rx_queue.pop_front();
        check(packet.response && packet.status == ST_OK && enable_rises - rises == 1,
              $sformatf("offset %0d: response without the write", offset));
      end

      check(enable_rises - rises <= 1, $sformatf("offset %0d: access repeated", offset));
      read_reg(ADDR_CTRL, value);
      check(value == 32'(enable_rises - rises), $sformatf("offset %0d: CTRL reads %0d", offset, value));
      expect_reg(ADDR_INTEG, 32'h5A);
      write_reg(ADDR_CTRL, 32'h0);
    end
    $display("   %0d responses lost, %0d partial packets cut by reset", lost, partial_packets);
  endtask

  task automatic test_ring_release();
    $display("-- access in the first ring cycle after a ring reset");
    write_reg(ADDR_INTEG, 32'h77);
    @(negedge ring_clk);
    pulse_ring_reset();
    do @(negedge ring_clk); while (ring_rst);
    send_packet(make_packet(1'b0, 1'b0, 2'b00, 8'd0, ADDR_INTEG, 32'h0));
    begin
      logic [1:0]  status;
      logic [31:0] rdata;
      response_of(1'b0, ADDR_INTEG, 32'h0, status, rdata);
      check(status == ST_OK && rdata == 32'h77, "first access after ring reset wrong");
    end
  endtask

  // The last byte of a request arrives in the first ring cycle in which the
  // node sees the core out of reset.
  task automatic test_core_release_first_cycle();
    packet_t     request = make_packet(1'b0, 1'b1, 2'b00, 8'd0, ADDR_CTRL, 32'h1);
    logic [1:0]  status;
    logic [31:0] rdata;
    int rises = enable_rises;
    $display("-- access in the first ring cycle after a core reset");
    fork
      pulse_core_reset(200);
      begin
        while (!u_ring.core_rst_seen) @(negedge ring_clk);
        for (int index = 0; index < 6; index++) begin
          ring_in_valid = 1'b1;
          ring_in_data  = packet_byte(request, index);
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        while (u_ring.core_rst_seen) @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = packet_byte(request, 6);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    join
    response_of(1'b1, ADDR_CTRL, 32'h1, status, rdata);
    check(status == ST_OK, $sformatf("access right after core reset status %b", status));
    check(enable_rises - rises == 1 && ctrl_enable, "access right after core reset not performed once");
    write_reg(ADDR_CTRL, 32'h0);
  endtask

  task automatic sweep_both_resets();
    $display("-- both resets in mid-access");
    for (int offset = 0; offset < 48; offset += 3) begin
      int rises = enable_rises;
      @(negedge ring_clk);
      fork
        send_packet(make_packet(1'b0, 1'b1, 2'b00, 8'd0, ADDR_CTRL, 32'h1));
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          fork
            pulse_core_reset();
            pulse_ring_reset();
          join
        end
      join
      settle();
      ring_idle(30);
      rx_queue.delete();
      check(enable_rises - rises <= 1, $sformatf("offset %0d: access repeated", offset));
      check(!ctrl_enable, $sformatf("offset %0d: CTRL left set", offset));
      check(enable_rises == rises || last_enable_rise < core_release_time,
            $sformatf("offset %0d: CTRL written after the reset", offset));
      expect_reg(ADDR_CTRL, 32'h0);
      expect_reg(ADDR_INTEG, 32'h0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scan bypass
  // ---------------------------------------------------------------------------

  task automatic test_scan_bypass();
    $display("-- reset synchronizer bypass");
    settle();
    @(negedge clk);
    test_mode = 1'b1;
    #0.1;
    check(!core_rst && !ring_rst, "bypass asserts a reset while the pins are high");
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    check(core_rst && ring_rst, "bypass does not pass the reset pins through");
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    check(!core_rst && !ring_rst, "bypass does not pass the release through");
    test_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // Both resets at their minimum lengths from the random start state
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
    check(ring_out_valid == 1'b0 && reg_req == 1'b0 && reg_ack == 1'b0, "handshake not idle after reset");
    settle();
    monitor_on = 1'b1;

    test_reset_values();
    test_registers();
    test_errors();
    test_unknown_addresses();
    test_forwarding();
    test_overrun();
    test_code_single();
    test_code_full();
    test_code_refused();
    test_requests_in_core_reset();
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);
    test_request_held_over_reset();
    sweep_core_release();
    test_core_release_first_cycle();
    sweep_ring_reset();
    test_ring_release();
    sweep_both_resets();
    test_scan_bypass();

    check(protocol_errors == 0, $sformatf("%0d handshake protocol errors", protocol_errors));
    if (errors == 0) begin
      $display("PASS ring_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL ring_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1, "ring_tb failed");
    end
  end

  initial begin
    #5ms;
    $display("FAIL ring_tb: timeout");
    $fatal(1, "ring_tb timeout");
  end

endmodule
