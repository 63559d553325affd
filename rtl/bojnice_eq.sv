// Bojnice-EQ top level

module bojnice_eq
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   rst_n,
  input  logic                   aresetn,

  input  logic [CODE_DATA_W-1:0] code_data,
  input  logic                   code_valid,
  input  logic [OVERLAP_W-1:0]   ovl_in,
  output logic [OVERLAP_W-1:0]   ovl_out,
  output logic [SOFT_DATA_W-1:0] soft_data,
  output logic                   soft_valid,

  input  logic [CFG_ADDR_W-1:0]  axi_awaddr,
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [CFG_DATA_W-1:0]  axi_wdata,
  input  logic [3:0]             axi_wstrb,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  output logic [1:0]             axi_bresp,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  input  logic [CFG_ADDR_W-1:0]  axi_araddr,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  output logic [CFG_DATA_W-1:0]  axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_STEP = LANE_POSITIONS * SYMBOL_W;
  localparam int TRAIN_SCAN = LANES * LANE_CHAINS;

  logic                               clk_rst_n;
  logic                               aclk_rst_n;

  logic [OVERLAP_W+CODE_DATA_W-1:0]   window;
  logic                               window_valid;
  logic                               window_ready;

  logic [LANES-1:0][LANE_SOFT_W-1:0]  lane_soft_data;
  logic [LANES-1:0]                   lane_soft_valid;
  logic [LANES-1:0][LANE_ERR_W-1:0]   lane_err_data;
  logic [LANES-1:0]                   lane_err_valid;
  logic [LANES-1:0]                   samp_valid;
  logic [LANES-1:0][UPD_ADDR_W-1:0]   samp_addr;
  logic [LANES-1:0][SAMP_ERR_W-1:0]   samp_err;
  logic [LANES-1:0][BANKS-1:0]        upd_we;
  logic [LANES-1:0][UPD_ADDR_W-1:0]   upd_addr;
  logic [LANES-1:0][UPD_DATA_W-1:0]   upd_data;

  logic                               cfg_req;
  logic                               cfg_write;
  logic [CFG_ADDR_W-1:0]              cfg_addr;
  logic [CFG_DATA_W-1:0]              cfg_wdata;
  logic                               cfg_ack;
  logic                               cfg_err;
  logic [CFG_DATA_W-1:0]              cfg_rdata;
  logic                               tables_ready;

  logic                               aclk_up;
  logic                               req_toggle;
  logic                               req_write;
  logic [CFG_ADDR_W-3:0]              req_addr;
  logic [CFG_DATA_W-1:0]              req_wdata;
  logic                               req_full;
  logic                               clk_up;
  logic                               clk_busy;
  logic                               ack_toggle;
  logic [CFG_DATA_W-1:0]              resp_data;
  logic [1:0]                         resp_code;

  logic                               window_write;
  logic [STAT_WINDOW_W-1:0]           window_data;
  logic [STAT_WINDOW_W-1:0]           stat_window;
  logic [STAT_SEQ_W-1:0]              stat_seq;
  logic [STAT_COUNT_W-1:0]            stat_count;
  logic [STAT_SUM_W-1:0]              stat_x;
  logic [STAT_SUM_W-1:0]              stat_y;

  // Resets
  eq_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (clk_rst_n)
  );

  eq_reset_sync u_aclk_reset (
    .clk        (aclk),
    .rst_n      (aresetn),
    .rst_n_sync (aclk_rst_n)
  );

  // Stages 1 and 2
  eq_align u_align (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .code_data    (code_data),
    .code_valid   (code_valid),
    .ovl_in       (ovl_in),
    .ovl_out      (ovl_out),
    .tables_ready (tables_ready),
    .window       (window),
    .window_valid (window_valid),
    .window_ready (window_ready)
  );

  // Lanes
  eq_lane u_lane0 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[0*LANE_CHAINS +: LANE_CHAINS]),
    .win_codes  (window[0*LANE_STEP +: WINDOW_W]),
    .win_valid  (window_valid),
    .win_ready  (window_ready),
    .upd_we     (upd_we[0]),
    .upd_addr   (upd_addr[0]),
    .upd_data   (upd_data[0]),
    .soft_data  (lane_soft_data[0]),
    .soft_valid (lane_soft_valid[0]),
    .err_data   (lane_err_data[0]),
    .err_valid  (lane_err_valid[0]),
    .samp_valid (samp_valid[0]),
    .samp_addr  (samp_addr[0]),
    .samp_err   (samp_err[0])
  );

  eq_lane u_lane1 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[1*LANE_CHAINS +: LANE_CHAINS]),
    .win_codes  (window[1*LANE_STEP +: WINDOW_W]),
    .win_valid  (window_valid),
    .win_ready  (window_ready),
    .upd_we     (upd_we[1]),
    .upd_addr   (upd_addr[1]),
    .upd_data   (upd_data[1]),
    .soft_data  (lane_soft_data[1]),
    .soft_valid (lane_soft_valid[1]),
    .err_data   (lane_err_data[1]),
    .err_valid  (lane_err_valid[1]),
    .samp_valid (samp_valid[1]),
    .samp_addr  (samp_addr[1]),
    .samp_err   (samp_err[1])
  );

  eq_lane u_lane2 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .win_codes  (window[2*LANE_STEP +: WINDOW_W]),
    .win_valid  (window_valid),
    .win_ready  (window_ready),
    .upd_we     (upd_we[2]),
    .upd_addr   (upd_addr[2]),
    .upd_data   (upd_data[2]),
    .soft_data  (lane_soft_data[2]),
    .soft_valid (lane_soft_valid[2]),
    .err_data   (lane_err_data[2]),
    .err_valid  (lane_err_valid[2]),
    .samp_valid (samp_valid[2]),
    .samp_addr  (samp_addr[2]),
    .samp_err   (samp_err[2])
  );

  eq_lane u_lane3 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .win_codes  (window[3*LANE_STEP +: WINDOW_W]),
    .win_valid  (window_valid),
    .win_ready  (window_ready),
    .upd_we     (upd_we[3]),
    .upd_addr   (upd_addr[3]),
    .upd_data   (upd_data[3]),
    .soft_data  (lane_soft_data[3]),
    .soft_valid (lane_soft_valid[3]),
    .err_data   (lane_err_data[3]),
    .err_valid  (lane_err_valid[3]),
    .samp_valid (samp_valid[3]),
    .samp_addr  (samp_addr[3]),
    .samp_err   (samp_err[3])
  );

  // Training
  eq_train u_train (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TRAIN_SCAN +: TRAIN_CHAINS]),
    .scan_out     (scan_out[TRAIN_SCAN +: TRAIN_CHAINS]),
    .samp0_valid  (samp_valid[0]),
    .samp0_addr   (samp_addr[0]),
    .samp0_err    (samp_err[0]),
    .samp1_valid  (samp_valid[1]),
    .samp1_addr   (samp_addr[1]),
    .samp1_err    (samp_err[1]),
    .samp2_valid  (samp_valid[2]),
    .samp2_addr   (samp_addr[2]),
    .samp2_err    (samp_err[2]),
    .samp3_valid  (samp_valid[3]),
    .samp3_addr   (samp_addr[3]),
    .samp3_err    (samp_err[3]),
    .upd0_we      (upd_we[0]),
    .upd0_addr    (upd_addr[0]),
    .upd0_data    (upd_data[0]),
    .upd1_we      (upd_we[1]),
    .upd1_addr    (upd_addr[1]),
    .upd1_data    (upd_data[1]),
    .upd2_we      (upd_we[2]),
    .upd2_addr    (upd_addr[2]),
    .upd2_data    (upd_data[2]),
    .upd3_we      (upd_we[3]),
    .upd3_addr    (upd_addr[3]),
    .upd3_data    (upd_data[3]),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .tables_ready (tables_ready)
  );

  // Stage 8
  eq_soft_out u_soft_out (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .lane_soft_data  (lane_soft_data),
    .lane_soft_valid (lane_soft_valid),
    .soft_data       (soft_data),
    .soft_valid      (soft_valid)
  );

  eq_stats u_stats (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .err_data     (lane_err_data),
    .err_valid    (lane_err_valid),
    .window_write (window_write),
    .window_data  (window_data),
    .window       (stat_window),
    .windows_done (stat_seq),
    .symbol_count (stat_count),
    .sum_x        (stat_x),
    .sum_y        (stat_y)
  );

  // Registers
  eq_axi_slave u_axi (
    .aclk        (aclk),
    .aresetn     (aresetn),
    .rst_n       (aclk_rst_n),
    .scan_en     (scan_en),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .up          (aclk_up),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_full    (req_full),
    .clk_up      (clk_up),
    .clk_busy    (clk_busy),
    .ack_toggle  (ack_toggle),
    .resp_data   (resp_data),
    .resp_code   (resp_code)
  );

  eq_regs u_regs (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .aclk_up      (aclk_up),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_full     (req_full),
    .up           (clk_up),
    .busy         (clk_busy),
    .ack_toggle   (ack_toggle),
    .resp_data    (resp_data),
    .resp_code    (resp_code),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .tables_ready (tables_ready),
    .window_write (window_write),
    .window_data  (window_data),
    .stat_window  (stat_window),
    .stat_seq     (stat_seq),
    .stat_count   (stat_count),
    .stat_x       (stat_x),
    .stat_y       (stat_y)
  );

  // Leave the top's own chains to the layout
  assign scan_out[SCAN_CHAINS-1 -: TOP_CLK_CHAINS + TOP_ACLK_CHAINS] = '0;

endmodule
