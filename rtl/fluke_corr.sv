// =============================================================================
// fluke_corr.sv
// Correlator bank of two lidar pixels
// =============================================================================

module fluke_corr #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [95:0]  smp_tdata,
  input  logic         smp_tvalid,
  input  logic         smp_tlast,
  input  logic         smp_tid,
  output logic         smp_tready,

  input  logic [256:0] ft_in,
  output logic [256:0] ft_out,

  output logic [127:0] det_tdata,
  output logic         det_tvalid,
  input  logic         det_tready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic [19:0]  scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Size
  // ---------------------------------------------------------------------------

  // The memory map, the lane slices of the floorplan and the bench's timing
  // hold for four lanes only.
  if (LANES != 4) begin : g_lanes
    $fatal(1, "fluke_corr: LANES = %0d is not built; only LANES = 4 is supported", LANES);
  end

  // ---------------------------------------------------------------------------
  // Resets and clocks
  // ---------------------------------------------------------------------------

  logic rst;
  logic ring_rst;
  logic eng_clk;
  logic eng_clk_en;
  logic lane_clk;
  logic lane_clk_en;
  logic lane_gate_en;
  logic nb_active;

  fc_reset_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  fc_reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  fc_clock_gate u_eng_cg (
    .clk     (clk),
    .en      (eng_clk_en),
    .test_en (scan_en),
    .gclk    (eng_clk)
  );

  // The peak search's neighbor reads use the accumulator macros after the
  // last inverse pass, so they hold the lanes' clock open as well.
  assign lane_gate_en = lane_clk_en || nb_active || rst;

  fc_clock_gate u_lane_cg (
    .clk     (clk),
    .en      (lane_gate_en),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Feedthrough
  // ---------------------------------------------------------------------------

  fc_feedthrough u_ft (
    .clk    (clk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // ---------------------------------------------------------------------------
  // Register ring and control
  // ---------------------------------------------------------------------------

  logic         reg_req;
  logic [7:0]   reg_addr;
  logic         reg_write;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_status;

  logic         ctrl_enable;
  logic [7:0]   integ_len_m1;
  logic         seq_idle;
  logic         seq_running;
  logic         err_tlast_early;
  logic         err_tlast_missing;
  logic         err_pixel_lead;

  logic         loader_ce;
  logic         loader_we;
  logic [5:0]   loader_addr;
  logic [255:0] loader_wdata;
  logic [255:0] code_rdata;

  fc_ring_node u_ring (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .core_rst       (rst),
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
    .rst               (rst),
    .reg_req           (reg_req),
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
    .code_ce           (loader_ce),
    .code_we           (loader_we),
    .code_addr         (loader_addr),
    .code_wd           (loader_wdata),
    .code_rd           (code_rdata)
  );

  // ---------------------------------------------------------------------------
  // Sample capture and sample store
  // ---------------------------------------------------------------------------

  logic         cap_wr_en;
  logic [7:0]   cap_wr_addr;
  logic [127:0] cap_wr_data;
  logic [1:0]   cap_ready;
  logic [1:0]   cap_half;
  logic [1:0]   eng_release;
  logic         eng_discard;

  logic         smp_rd_en;
  logic [7:0]   smp_rd_addr;
  logic         smp_rd_grant;
  logic [127:0] smp_rd_data;

  fc_capture u_capture (
    .clk               (clk),
    .rst               (rst),
    .rst_n             (rst_n),
    .smp_tdata         (smp_tdata),
    .smp_tvalid        (smp_tvalid),
    .smp_tlast         (smp_tlast),
    .smp_tid           (smp_tid),
    .smp_tready        (smp_tready),
    .ctrl_enable       (ctrl_enable),
    .eng_release       (eng_release),
    .eng_discard       (eng_discard),
    .cap_wr_en         (cap_wr_en),
    .cap_wr_addr       (cap_wr_addr),
    .cap_wr_data       (cap_wr_data),
    .cap_ready         (cap_ready),
    .cap_half          (cap_half),
    .err_tlast_early   (err_tlast_early),
    .err_tlast_missing (err_tlast_missing),
    .err_pixel_lead    (err_pixel_lead)
  );

  // A capture write takes the port, and the engine repeats a refused read.
  assign smp_rd_grant = !cap_wr_en;

  fc_ram_256x128 u_smp_mem (
    .clk   (clk),
    .ce    (cap_wr_en || smp_rd_en),
    .we    (cap_wr_en),
    .addr  (cap_wr_en ? cap_wr_addr : smp_rd_addr),
    .wdata (cap_wr_data),
    .rdata (smp_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Transform engine and its stores
  // ---------------------------------------------------------------------------

  logic                   peak_busy;

  logic                   spec_ce;
  logic                   spec_we;
  logic [7:0]             spec_addr;
  logic [127:0]           spec_wr_data;
  logic [127:0]           spec_rd_data;

  logic                   ws_rd_en;
  logic [6:0]             ws_rd_addr;
  logic [127:0]           ws_rd_data;
  logic                   ws_wr_en;
  logic [6:0]             ws_wr_addr;
  logic [127:0]           ws_wr_data;

  logic                   code_rd_en;
  logic [5:0]             code_rd_addr;

  logic                   ln_valid;
  logic [LANES-1:0][31:0] ln_data;
  logic                   ln_pixel;
  logic [2:0]             ln_doppler;
  logic [5:0]             ln_index;
  logic                   ln_first;
  logic                   ln_last;
  logic [15:0]            ln_seq;

  fc_engine u_engine (
    .clk          (clk),
    .eng_clk      (eng_clk),
    .rst          (rst),
    .ctrl_enable  (ctrl_enable),
    .integ_len_m1 (integ_len_m1),
    .peak_busy    (peak_busy),
    .seq_idle     (seq_idle),
    .seq_running  (seq_running),
    .eng_clk_en   (eng_clk_en),
    .lane_clk_en  (lane_clk_en),
    .cap_ready    (cap_ready),
    .cap_half     (cap_half),
    .eng_release  (eng_release),
    .eng_discard  (eng_discard),
    .smp_rd_en    (smp_rd_en),
    .smp_rd_addr  (smp_rd_addr),
    .smp_rd_grant (smp_rd_grant),
    .smp_rd_data  (smp_rd_data),
    .spec_ce      (spec_ce),
    .spec_we      (spec_we),
    .spec_addr    (spec_addr),
    .spec_wr_data (spec_wr_data),
    .spec_rd_data (spec_rd_data),
    .ws_rd_en     (ws_rd_en),
    .ws_rd_addr   (ws_rd_addr),
    .ws_rd_data   (ws_rd_data),
    .ws_wr_en     (ws_wr_en),
    .ws_wr_addr   (ws_wr_addr),
    .ws_wr_data   (ws_wr_data),
    .code_rd_en   (code_rd_en),
    .code_rd_addr (code_rd_addr),
    .code_rd_data (code_rdata),
    .ln_valid     (ln_valid),
    .ln_data      (ln_data),
    .ln_pixel     (ln_pixel),
    .ln_doppler   (ln_doppler),
    .ln_index     (ln_index),
    .ln_first     (ln_first),
    .ln_last      (ln_last),
    .ln_seq       (ln_seq)
  );

  fc_ram_256x128 u_spec_mem (
    .clk   (clk),
    .ce    (spec_ce),
    .we    (spec_we),
    .addr  (spec_addr),
    .wdata (spec_wr_data),
    .rdata (spec_rd_data)
  );

  fc_regfile_128x64 u_ws_mem0 (
    .clk     (clk),
    .wr_en   (ws_wr_en),
    .wr_addr (ws_wr_addr),
    .wr_data (ws_wr_data[63:0]),
    .rd_en   (ws_rd_en),
    .rd_addr (ws_rd_addr),
    .rd_data (ws_rd_data[63:0])
  );

  fc_regfile_128x64 u_ws_mem1 (
    .clk     (clk),
    .wr_en   (ws_wr_en),
    .wr_addr (ws_wr_addr),
    .wr_data (ws_wr_data[127:64]),
    .rd_en   (ws_rd_en),
    .rd_addr (ws_rd_addr),
    .rd_data (ws_rd_data[127:64])
  );

  // The loader owns the code store while the bank is idle, the engine
  // otherwise.
  fc_ram_64x256 u_code_mem (
    .clk   (clk),
    .ce    (seq_idle ? loader_ce : code_rd_en),
    .we    (seq_idle && loader_we),
    .addr  (seq_idle ? loader_addr : code_rd_addr),
    .wdata (loader_wdata),
    .rdata (code_rdata)
  );

  // ---------------------------------------------------------------------------
  // Power and accumulate lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]        acc_ce;
  logic [LANES-1:0]        acc_we;
  logic [LANES-1:0][7:0]   acc_addr;
  logic [LANES-1:0][127:0] acc_wdata;
  logic [LANES-1:0][127:0] acc_rdata;

  logic [LANES-1:0]        nb_req;
  logic [7:0]              nb_addr;
  logic [LANES-1:0][127:0] nb_data;

  logic [LANES-1:0]        pk_valid;
  logic [LANES-1:0][31:0]  pk_value;
  logic [LANES-1:0][7:0]   pk_lag;
  logic [LANES-1:0]        pk_pixel;
  logic [LANES-1:0][2:0]   pk_doppler;
  logic [LANES-1:0]        pk_last;

  fc_lane #(
    .LANE_INDEX (0)
  ) u_lane0 (
    .clk        (lane_clk),
    .rst        (rst),
    .ln_valid   (ln_valid),
    .ln_data    (ln_data[0]),
    .ln_pixel   (ln_pixel),
    .ln_doppler (ln_doppler),
    .ln_index   (ln_index),
    .ln_first   (ln_first),
    .ln_last    (ln_last),
    .nb_req     (nb_req[0]),
    .nb_addr    (nb_addr),
    .nb_data    (nb_data[0]),
    .acc_ce     (acc_ce[0]),
    .acc_we     (acc_we[0]),
    .acc_addr   (acc_addr[0]),
    .acc_wdata  (acc_wdata[0]),
    .acc_rdata  (acc_rdata[0]),
    .pk_valid   (pk_valid[0]),
    .pk_value   (pk_value[0]),
    .pk_lag     (pk_lag[0]),
    .pk_pixel   (pk_pixel[0]),
    .pk_doppler (pk_doppler[0]),
    .pk_last    (pk_last[0])
  );

  fc_lane #(
    .LANE_INDEX (1)
  ) u_lane1 (
    .clk        (lane_clk),
    .rst        (rst),
    .ln_valid   (ln_valid),
    .ln_data    (ln_data[1]),
    .ln_pixel   (ln_pixel),
    .ln_doppler (ln_doppler),
    .ln_index   (ln_index),
    .ln_first   (ln_first),
    .ln_last    (ln_last),
    .nb_req     (nb_req[1]),
    .nb_addr    (nb_addr),
    .nb_data    (nb_data[1]),
    .acc_ce     (acc_ce[1]),
    .acc_we     (acc_we[1]),
    .acc_addr   (acc_addr[1]),
    .acc_wdata  (acc_wdata[1]),
    .acc_rdata  (acc_rdata[1]),
    .pk_valid   (pk_valid[1]),
    .pk_value   (pk_value[1]),
    .pk_lag     (pk_lag[1]),
    .pk_pixel   (pk_pixel[1]),
    .pk_doppler (pk_doppler[1]),
    .pk_last    (pk_last[1])
  );

  fc_lane #(
    .LANE_INDEX (2)
  ) u_lane2 (
    .clk        (lane_clk),
    .rst        (rst),
    .ln_valid   (ln_valid),
    .ln_data    (ln_data[2]),
    .ln_pixel   (ln_pixel),
    .ln_doppler (ln_doppler),
    .ln_index   (ln_index),
    .ln_first   (ln_first),
    .ln_last    (ln_last),
    .nb_req     (nb_req[2]),
    .nb_addr    (nb_addr),
    .nb_data    (nb_data[2]),
    .acc_ce     (acc_ce[2]),
    .acc_we     (acc_we[2]),
    .acc_addr   (acc_addr[2]),
    .acc_wdata  (acc_wdata[2]),
    .acc_rdata  (acc_rdata[2]),
    .pk_valid   (pk_valid[2]),
    .pk_value   (pk_value[2]),
    .pk_lag     (pk_lag[2]),
    .pk_pixel   (pk_pixel[2]),
    .pk_doppler (pk_doppler[2]),
    .pk_last    (pk_last[2])
  );

  fc_lane #(
    .LANE_INDEX (3)
  ) u_lane3 (
    .clk        (lane_clk),
    .rst        (rst),
    .ln_valid   (ln_valid),
    .ln_data    (ln_data[3]),
    .ln_pixel   (ln_pixel),
    .ln_doppler (ln_doppler),
    .ln_index   (ln_index),
    .ln_first   (ln_first),
    .ln_last    (ln_last),
    .nb_req     (nb_req[3]),
    .nb_addr    (nb_addr),
    .nb_data    (nb_data[3]),
    .acc_ce     (acc_ce[3]),
    .acc_we     (acc_we[3]),
    .acc_addr   (acc_addr[3]),
    .acc_wdata  (acc_wdata[3]),
    .acc_rdata  (acc_rdata[3]),
    .pk_valid   (pk_valid[3]),
    .pk_value   (pk_value[3]),
    .pk_lag     (pk_lag[3]),
    .pk_pixel   (pk_pixel[3]),
    .pk_doppler (pk_doppler[3]),
    .pk_last    (pk_last[3])
  );

  // Accumulator macros, one per lane, on the lanes' clock
  fc_ram_256x128 u_acc_mem0 (
    .clk   (lane_clk),
    .ce    (acc_ce[0]),
    .we    (acc_we[0]),
    .addr  (acc_addr[0]),
    .wdata (acc_wdata[0]),
    .rdata (acc_rdata[0])
  );

  fc_ram_256x128 u_acc_mem1 (
    .clk   (lane_clk),
    .ce    (acc_ce[1]),
    .we    (acc_we[1]),
    .addr  (acc_addr[1]),
    .wdata (acc_wdata[1]),
    .rdata (acc_rdata[1])
  );

  fc_ram_256x128 u_acc_mem2 (
    .clk   (lane_clk),
    .ce    (acc_ce[2]),
    .we    (acc_we[2]),
    .addr  (acc_addr[2]),
    .wdata (acc_wdata[2]),
    .rdata (acc_rdata[2])
  );

  fc_ram_256x128 u_acc_mem3 (
    .clk   (lane_clk),
    .ce    (acc_ce[3]),
    .we    (acc_we[3]),
    .addr  (acc_addr[3]),
    .wdata (acc_wdata[3]),
    .rdata (acc_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Peak search and detections
  // ---------------------------------------------------------------------------

  logic det_valid;

  fc_peak_search u_peak (
    .clk        (clk),
    .rst        (rst),
    .pk_valid   (pk_valid),
    .pk_value   (pk_value),
    .pk_lag     (pk_lag),
    .pk_pixel   (pk_pixel),
    .pk_doppler (pk_doppler),
    .pk_last    (pk_last),
    .ln_seq     (ln_seq),
    .nb_req     (nb_req),
    .nb_addr    (nb_addr),
    .nb_data    (nb_data),
    .nb_active  (nb_active),
    .peak_busy  (peak_busy),
    .det_tdata  (det_tdata),
    .det_tvalid (det_valid),
    .det_tready (det_tready)
  );

  // The raw reset pin withdraws the detection from the edge at which it
  // falls, before the synchronized reset reaches the output buffer.
  assign det_tvalid = det_valid && rst_n;

endmodule
