// Register access on the main clock

module eq_regs
  import eq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     aclk_up,
  input  logic                     req_toggle,
  input  logic                     req_write,
  input  logic [CFG_ADDR_W-3:0]    req_addr,
  input  logic [CFG_DATA_W-1:0]    req_wdata,
  input  logic                     req_full,
  output logic                     up,
  output logic                     busy,
  output logic                     ack_toggle,
  output logic [CFG_DATA_W-1:0]    resp_data,
  output logic [1:0]               resp_code,

  output logic                     cfg_req,
  output logic                     cfg_write,
  output logic [CFG_ADDR_W-1:0]    cfg_addr,
  output logic [CFG_DATA_W-1:0]    cfg_wdata,
  input  logic                     cfg_ack,
  input  logic                     cfg_err,
  input  logic [CFG_DATA_W-1:0]    cfg_rdata,
  input  logic                     tables_ready,

  output logic                     window_write,
  output logic [STAT_WINDOW_W-1:0] window_data,
  input  logic [STAT_WINDOW_W-1:0] stat_window,
  input  logic [STAT_SEQ_W-1:0]    stat_seq,
  input  logic [STAT_COUNT_W-1:0]  stat_count,
  input  logic [STAT_SUM_W-1:0]    stat_x,
  input  logic [STAT_SUM_W-1:0]    stat_y
);

  localparam int WORD_W = CFG_ADDR_W - 2;

  localparam logic [WORD_W-1:0] ID_WORD          = WORD_W'(12'h000 >> 2);
  localparam logic [WORD_W-1:0] STATUS_WORD      = WORD_W'(12'h004 >> 2);
  localparam logic [WORD_W-1:0] STAT_WINDOW_WORD = WORD_W'(12'h008 >> 2);
  localparam logic [WORD_W-1:0] STAT_SEQ_WORD    = WORD_W'(12'h00C >> 2);
  localparam logic [WORD_W-1:0] STAT_COUNT_WORD  = WORD_W'(12'h010 >> 2);
  localparam logic [WORD_W-1:0] STAT_X_LO_WORD   = WORD_W'(12'h014 >> 2);
  localparam logic [WORD_W-1:0] STAT_X_HI_WORD   = WORD_W'(12'h018 >> 2);
  localparam logic [WORD_W-1:0] STAT_Y_LO_WORD   = WORD_W'(12'h01C >> 2);
  localparam logic [WORD_W-1:0] STAT_Y_HI_WORD   = WORD_W'(12'h020 >> 2);
  localparam logic [WORD_W-1:0] TBL_OP_WORD      = WORD_W'(12'h118 >> 2);
  localparam logic [CFG_DATA_W-1:0] BLOCK_ID     = 32'h4245_5130;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic                  reset;
  logic                  gclk;
  logic                  waiting;
  logic                  start;
  logic                  decode;
  logic                  strobe_error;
  logic                  train_word;
  logic                  top_word;
  logic                  forward;
  logic                  finish_local;
  logic                  finish_train;
  logic                  finish;
  logic                  command_full;
  logic [WORD_W-1:0]     command_word;
  logic [CFG_DATA_W-1:0] read_data;

  assign reset = !rst_n;

  // Mark the domain out of reset for the AXI side
  always_ff @(posedge clk) begin
    up <= !reset;
  end

  // Take a new request only while the AXI side is out of reset
  assign start = !busy && aclk_up && (req_toggle != ack_toggle);

  // Decode in the cycle after the request is captured
  assign decode = busy && !waiting;
  assign strobe_error = cfg_write && !command_full;
  assign train_word = command_word[WORD_W-1:6] == 4'b0001;
  assign top_word = command_word <= STAT_Y_HI_WORD;
  assign forward = decode && !strobe_error && train_word;
  assign finish_local = decode && !forward;
  assign finish_train = waiting && cfg_ack;
  assign finish = finish_local || finish_train;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      cfg_req <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        cfg_write <= req_write;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (forward) begin
        waiting <= 1'b1;
      end else if (cfg_ack) begin
        waiting <= 1'b0;
      end
      cfg_req <= forward;
    end
  end

  // Acknowledge with the request toggle as it stands, so that the pair realigns after an AXI reset
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_toggle <= 1'b0;
    end else if (finish || (!busy && !aclk_up)) begin
      ack_toggle <= req_toggle;
    end
  end

  // Gate the command and response registers
  eq_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | finish),
    .rst     (reset),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (start) begin
      command_word <= req_addr;
      command_full <= req_full;
      cfg_wdata <= req_wdata;
    end
  end

  assign cfg_addr = {command_word, 2'b00};

  // Top registers
  always_comb begin
    case (command_word)
      ID_WORD:          read_data = BLOCK_ID;
      STATUS_WORD:      read_data = CFG_DATA_W'(tables_ready);
      STAT_WINDOW_WORD: read_data = CFG_DATA_W'(stat_window);
      STAT_SEQ_WORD:    read_data = CFG_DATA_W'(stat_seq);
      STAT_COUNT_WORD:  read_data = stat_count;
      STAT_X_LO_WORD:   read_data = stat_x[31:0];
      STAT_X_HI_WORD:   read_data = CFG_DATA_W'(stat_x[STAT_SUM_W-1:32]);
      STAT_Y_LO_WORD:   read_data = stat_y[31:0];
      STAT_Y_HI_WORD:   read_data = CFG_DATA_W'(stat_y[STAT_SUM_W-1:32]);
      default:          read_data = '0;
    endcase
  end

  assign window_write = decode && cfg_write && command_full && (command_word == STAT_WINDOW_WORD);
  assign window_data = cfg_wdata[STAT_WINDOW_W-1:0];

  // Respond. eq_train refuses both reserved words and bad table operations, and only a refusal at
  // TBL_OP is a slave error; elsewhere it marks a word outside the map.
  always_ff @(posedge gclk) begin
    if (finish_local) begin
      if (strobe_error) begin
        resp_code <= SLVERR;
        resp_data <= '0;
      end else if (top_word) begin
        resp_code <= OKAY;
        resp_data <= read_data;
      end else begin
        resp_code <= DECERR;
        resp_data <= '0;
      end
    end else if (finish_train) begin
      if (!cfg_err) begin
        resp_code <= OKAY;
        resp_data <= cfg_rdata;
      end else if (command_word == TBL_OP_WORD) begin
        resp_code <= SLVERR;
        resp_data <= '0;
      end else begin
        resp_code <= DECERR;
        resp_data <= '0;
      end
    end
  end

endmodule
