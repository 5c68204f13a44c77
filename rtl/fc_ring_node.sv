// =============================================================================
// fc_ring_node.sv
// Register ring node and core access handshake
// =============================================================================

module fc_ring_node (
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        reg_req,
  output logic [7:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  // ---------------------------------------------------------------------------
  // Packet format
  // ---------------------------------------------------------------------------

  localparam logic [2:0] POS_HOP       = 3'd1;
  localparam logic [2:0] POS_ADDR      = 3'd2;
  localparam logic [2:0] POS_DATA      = 3'd3;
  localparam logic [2:0] POS_LAST      = 3'd6;

  localparam logic [1:0] STATUS_FAILED  = 2'b10;
  localparam logic [1:0] STATUS_OVERRUN = 2'b11;

  typedef enum logic [2:0] {
    FORWARD = 3'd0,
    RECEIVE = 3'd1,
    START   = 3'd2,
    ACCESS  = 3'd3,
    ANSWER  = 3'd4
  } state_t;

  state_t      state;
  logic [2:0]  rx_pos;
  logic [2:0]  tx_pos;
  logic [7:0]  header;
  logic [7:0]  pend_data;
  logic        pend_valid;
  logic [1:0]  answer_status;
  logic        overrun;
  logic        ack_sync;
  logic        core_rst_seen;
  logic        accepting;
  logic        byte_in;
  logic        own_packet;
  logic        header_release;
  logic        forward_byte;
  logic        own_byte;
  logic        request_done;
  logic        access_failed;
  logic        access_done;
  logic [1:0]  header_status;
  logic [7:0]  answer_byte;

  // ---------------------------------------------------------------------------
  // Crossings from the core
  // ---------------------------------------------------------------------------

  // Not reset with the ring, so that after a ring reset alone the node still
  // waits for an acknowledge that the core has not yet dropped.
  fc_sync2 u_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (reg_ack),
    .q   (ack_sync)
  );

  fc_sync2 u_core_rst_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  // ---------------------------------------------------------------------------
  // Incoming bytes
  // ---------------------------------------------------------------------------

  // Bytes that arrive while the node holds its own request are dropped and
  // not counted, so the next byte after the answer is taken as a header.
  assign accepting      = state == FORWARD || state == RECEIVE;
  assign byte_in        = ring_in_valid && accepting;
  assign own_packet     = !header[7] && ring_in_data == 8'd0;
  assign header_release = byte_in && state == FORWARD && rx_pos == POS_HOP && !own_packet;
  assign forward_byte   = byte_in && state == FORWARD && rx_pos != 3'd0 && !(rx_pos == POS_HOP && own_packet);
  assign own_byte       = byte_in && state == RECEIVE;
  assign request_done   = own_byte && rx_pos == POS_LAST;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      rx_pos <= 3'd0;
    end else if (byte_in) begin
      rx_pos <= rx_pos == POS_LAST ? 3'd0 : rx_pos + 3'd1;
    end
  end

  // The header is held until the hop count shows whose packet it is
  always_ff @(posedge ring_clk) begin
    if (byte_in && rx_pos == 3'd0) begin
      header <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward_byte) begin
      pend_data <= rx_pos == POS_HOP && !header[7] ? ring_in_data - 8'd1 : ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= forward_byte;
    end
  end

  // ---------------------------------------------------------------------------
  // Own request
  // ---------------------------------------------------------------------------

  assign access_failed = core_rst_seen && (request_done || state == START || state == ACCESS);
  assign access_done   = state == ACCESS && ack_sync && !core_rst_seen;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      state <= FORWARD;
    end else begin
      case (state)
        FORWARD: begin
          if (byte_in && rx_pos == POS_HOP && own_packet) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (request_done) begin
            state <= core_rst_seen ? ANSWER : START;
          end
        end
        START: begin
          if (core_rst_seen) begin
            state <= ANSWER;
          end else if (!ack_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (core_rst_seen || ack_sync) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (tx_pos == POS_LAST) begin
            state <= FORWARD;
          end
        end
        default: begin
          state <= FORWARD;
        end
      endcase
    end
  end

  // A new request waits for the acknowledge of the previous one to fall
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      reg_req <= 1'b0;
    end else if (state == START && !core_rst_seen && !ack_sync) begin
      reg_req <= 1'b1;
    end else if (state == ACCESS && (core_rst_seen || ack_sync)) begin
      reg_req <= 1'b0;
    end
  end

  // Address, write and data have no reset. After a ring reset the core may
  // still be taking them from a request that was high just before it.
  always_ff @(posedge ring_clk) begin
    if (byte_in && state == FORWARD && rx_pos == POS_HOP) begin
      reg_write <= header[6];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_byte && rx_pos == POS_ADDR) begin
      reg_addr <= ring_in_data;
    end
  end

  // The data register carries the write data out and the read data back. A
  // failed read returns zero, also when it fails at its last request byte.
  always_ff @(posedge ring_clk) begin
    if (access_failed && !reg_write) begin
      reg_wdata <= 32'd0;
    end else if (own_byte && rx_pos >= POS_DATA) begin
      case (rx_pos)
        3'd3:    reg_wdata[7:0]   <= ring_in_data;
        3'd4:    reg_wdata[15:8]  <= ring_in_data;
        3'd5:    reg_wdata[23:16] <= ring_in_data;
        default: reg_wdata[31:24] <= ring_in_data;
      endcase
    end else if (access_done && !reg_write) begin
      reg_wdata <= reg_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (access_done) begin
      answer_status <= reg_status;
    end else if (access_failed) begin
      answer_status <= STATUS_FAILED;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else if (state == ANSWER && tx_pos == POS_LAST) begin
      overrun <= 1'b0;
    end else if (ring_in_valid && !accepting) begin
      overrun <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Outgoing bytes
  // ---------------------------------------------------------------------------

  assign header_status = overrun || ring_in_valid ? STATUS_OVERRUN : answer_status;

  always_comb begin
    case (tx_pos)
      3'd0:    answer_byte = {1'b1, reg_write, header_status, 4'b0000};
      3'd1:    answer_byte = 8'd0;
      3'd2:    answer_byte = reg_addr;
      3'd3:    answer_byte = reg_wdata[7:0];
      3'd4:    answer_byte = reg_wdata[15:8];
      3'd5:    answer_byte = reg_wdata[23:16];
      default: answer_byte = reg_wdata[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      tx_pos <= 3'd0;
    end else if (state == ANSWER) begin
      tx_pos <= tx_pos == POS_LAST ? 3'd0 : tx_pos + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else if (state == ANSWER) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= answer_byte;
    end else if (header_release) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= header;
    end else if (pend_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= pend_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
