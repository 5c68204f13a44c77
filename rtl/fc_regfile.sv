// =============================================================================
// fc_regfile.sv
// Control registers and code spectrum loader
// =============================================================================

module fc_regfile (
  input  logic         clk,
  input  logic         rst,

  input  logic         reg_req,
  input  logic [7:0]   reg_addr,
  input  logic         reg_write,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic [1:0]   reg_status,

  output logic         ctrl_enable,
  output logic [7:0]   integ_len_m1,
  input  logic         seq_idle,
  input  logic         seq_running,
  input  logic         err_tlast_early,
  input  logic         err_tlast_missing,
  input  logic         err_pixel_lead,

  output logic         code_ce,
  output logic         code_we,
  output logic [5:0]   code_addr,
  output logic [255:0] code_wd,
  input  logic [255:0] code_rd
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_CTRL       = 8'h00;
  localparam logic [7:0] ADDR_INTEG      = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_ERRORS     = 8'h03;
  localparam logic [7:0] ADDR_CODE_INDEX = 8'h04;
  localparam logic [7:0] ADDR_CODE_DATA  = 8'h05;

  localparam logic [1:0] STATUS_OK          = 2'b00;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'b01;

  typedef enum logic [2:0] {
    WAIT_LOW     = 3'd0,
    READY        = 3'd1,
    EXECUTE      = 3'd2,
    READ_FIRST   = 3'd3,
    WRITE_FIRST  = 3'd4,
    READ_SECOND  = 3'd5,
    WRITE_SECOND = 3'd6,
    ACKNOWLEDGE  = 3'd7
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        req_sync;
  logic [7:0]  access_addr;
  logic        access_write;
  logic [31:0] access_data;
  logic [3:0]  errors;
  logic [7:0]  code_index;
  logic [7:0]  slot_select;
  logic [7:0]  read_value;
  logic [7:0]  read_data;
  logic        no_register;
  logic        addr_known;
  logic        code_write;
  logic        code_refused;
  logic [3:0]  error_set;
  logic [3:0]  error_clear;

  // ---------------------------------------------------------------------------
  // Request crossing
  // ---------------------------------------------------------------------------

  // Kept out of the core reset on purpose. Right after a core reset the state
  // machine must see the ring's real request level, or a request left high
  // from before the reset would look new and be performed a second time.
  fc_sync2 u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reg_req),
    .q   (req_sync)
  );

  // The ring side holds address, write and data while its request is high,
  // so they are taken only once the synchronized request has arrived.
  always_ff @(posedge clk) begin
    if (state == READY && req_sync) begin
      access_addr  <= reg_addr;
      access_write <= reg_write;
      access_data  <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  assign addr_known   = access_addr <= ADDR_CODE_DATA;
  assign code_write   = access_write && access_addr == ADDR_CODE_DATA;
  assign code_refused = state == EXECUTE && code_write && !seq_idle;

  // WAIT_LOW after reset and ACKNOWLEDGE after an access both wait for a low
  // request, so one request level is never performed twice.
  always_comb begin
    state_next = state;
    case (state)
      WAIT_LOW:     if (!req_sync) state_next = READY;
      READY:        if (req_sync) state_next = EXECUTE;
      EXECUTE:      state_next = code_write && seq_idle ? READ_FIRST : ACKNOWLEDGE;
      READ_FIRST:   state_next = WRITE_FIRST;
      WRITE_FIRST:  state_next = READ_SECOND;
      READ_SECOND:  state_next = WRITE_SECOND;
      WRITE_SECOND: state_next = ACKNOWLEDGE;
      ACKNOWLEDGE:  if (!req_sync) state_next = READY;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= WAIT_LOW;
      reg_ack <= 1'b0;
    end else begin
      state   <= state_next;
      reg_ack <= state_next == ACKNOWLEDGE;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and status
  // ---------------------------------------------------------------------------

  // Every readable field fits in the low byte
  always_comb begin
    read_value = 8'd0;
    case (access_addr)
      ADDR_CTRL:       read_value[0]   = ctrl_enable;
      ADDR_INTEG:      read_value      = integ_len_m1;
      ADDR_STATUS:     read_value[1:0] = {seq_running, seq_idle};
      ADDR_ERRORS:     read_value[3:0] = errors;
      ADDR_CODE_INDEX: read_value      = code_index;
      default:         read_value      = 8'd0;
    endcase
  end

  // No reset on read data and status. The ring side may still sample them
  // for a few cycles after a core reset has dropped the acknowledge.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      read_data   <= read_value;
      no_register <= !addr_known;
    end
  end

  assign reg_rdata  = {24'd0, read_data};
  assign reg_status = no_register ? STATUS_NO_REGISTER : STATUS_OK;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable  <= 1'b0;
      integ_len_m1 <= 8'd0;
      code_index   <= 8'd0;
    end else if (state == EXECUTE && access_write) begin
      case (access_addr)
        ADDR_CTRL:       ctrl_enable  <= access_data[0];
        ADDR_INTEG:      integ_len_m1 <= access_data[7:0];
        ADDR_CODE_INDEX: code_index   <= access_data[7:0];
        default:         ;
      endcase
    end else if (state == WRITE_SECOND) begin
      code_index <= code_index + 8'd1;
    end
  end

  // Sticky error flags, write one to clear; a new event wins over a clear
  assign error_set   = {err_pixel_lead, err_tlast_missing, err_tlast_early, code_refused};
  assign error_clear = state == EXECUTE && access_write && access_addr == ADDR_ERRORS ? access_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 4'd0;
    end else begin
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Code loader
  // ---------------------------------------------------------------------------

  // Bin b sits in word b/4 at slot b%4 and again in word b/4-1 at slot b%4+4.
  // Each copy is read and written back with the one slot replaced.
  always_ff @(posedge clk) begin
    if (rst) begin
      code_ce   <= 1'b0;
      code_we   <= 1'b0;
      code_addr <= 6'd0;
    end else begin
      code_ce <= state_next inside {READ_FIRST, WRITE_FIRST, READ_SECOND, WRITE_SECOND};
      code_we <= state_next inside {WRITE_FIRST, WRITE_SECOND};
      if (state == EXECUTE) begin
        code_addr <= code_index[7:2];
      end else if (state == WRITE_FIRST) begin
        code_addr <= code_addr - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      slot_select <= 8'd1 << code_index[1:0];
    end else if (state == WRITE_FIRST) begin
      slot_select <= slot_select << 4;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      code_wd[32*slot +: 32] = slot_select[slot] ? access_data : code_rd[32*slot +: 32];
    end
  end

endmodule
