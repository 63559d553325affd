// Training registers

module eq_train_regs
  import eq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic                  cfg_err,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  output logic                  train_enable,
  output logic [3:0]            train_mu,
  output logic [3:0]            train_leak,
  output logic [1:0]            train_tap,
  output logic                  resweep_write,

  output logic                  host_pending,
  output logic                  host_write,
  output logic [ADDR_W-1:0]     table_address,
  output logic [2:0]            table_bank,
  output logic [ENTRY_W-1:0]    table_data,
  input  logic                  host_taken,
  input  logic                  read_done,
  input  logic [ENTRY_W-1:0]    read_entry,
  input  logic                  write_done,

  input  logic                  tables_ready,
  input  logic                  sweep_running,
  input  logic                  sample_issued,
  input  logic                  accept_waited
);

  localparam int WORD_W = 6;

  localparam logic [WORD_W-1:0] TRAIN_CTRL_WORD   = WORD_W'(8'h00 >> 2);
  localparam logic [WORD_W-1:0] TRAIN_CMD_WORD    = WORD_W'(8'h04 >> 2);
  localparam logic [WORD_W-1:0] TRAIN_STATUS_WORD = WORD_W'(8'h08 >> 2);
  localparam logic [WORD_W-1:0] TBL_ADDR_WORD     = WORD_W'(8'h0C >> 2);
  localparam logic [WORD_W-1:0] TBL_WDATA_LO_WORD = WORD_W'(8'h10 >> 2);
  localparam logic [WORD_W-1:0] TBL_WDATA_HI_WORD = WORD_W'(8'h14 >> 2);
  localparam logic [WORD_W-1:0] TBL_OP_WORD       = WORD_W'(8'h18 >> 2);
  localparam logic [WORD_W-1:0] TBL_RDATA_LO_WORD = WORD_W'(8'h1C >> 2);
  localparam logic [WORD_W-1:0] TBL_RDATA_HI_WORD = WORD_W'(8'h20 >> 2);
  localparam logic [WORD_W-1:0] SAMPLE_COUNT_WORD = WORD_W'(8'h24 >> 2);
  localparam logic [WORD_W-1:0] WAIT_COUNT_WORD   = WORD_W'(8'h28 >> 2);

  localparam logic [CFG_DATA_W-1:0] OP_READ  = 32'd1;
  localparam logic [CFG_DATA_W-1:0] OP_WRITE = 32'd2;

  logic                  request;
  logic                  request_write;
  logic [CFG_ADDR_W-1:2] request_address;
  logic [CFG_DATA_W-1:0] request_data;
  logic [WORD_W-1:0]     word;
  logic                  mapped;
  logic                  operation;
  logic                  refused;
  logic                  register_write;
  logic                  answer;
  logic [CFG_DATA_W-1:0] read_value;
  logic [ENTRY_W-1:0]    table_read;
  logic [CFG_DATA_W-1:0] sample_count;
  logic [CFG_DATA_W-1:0] wait_count;

  // Register the bus
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr[CFG_ADDR_W-1:2];
    request_data <= cfg_wdata;
  end

  // Decode the window
  assign word = request_address[WORD_W+1:2];
  assign mapped = (request_address[CFG_ADDR_W-1:8] == 4'h1) && (word <= WAIT_COUNT_WORD);
  assign operation = request_write && (word == TBL_OP_WORD);
  assign refused = !mapped || (operation && request_data != OP_READ && request_data != OP_WRITE);
  assign register_write = request && request_write && !refused;

  // Answer at once unless a table operation starts
  assign answer = request && (refused || !operation);
  assign resweep_write = register_write && (word == TRAIN_CMD_WORD) && request_data[0];

  // Hold the control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      train_enable <= 1'b0;
      train_mu <= 4'd4;
      train_leak <= 4'd0;
      train_tap <= 2'd0;
      table_address <= '0;
      table_bank <= '0;
      table_data <= '0;
    end else if (register_write) begin
      case (word)
        TRAIN_CTRL_WORD: begin
          train_enable <= request_data[0];
          train_mu <= request_data[7:4];
          train_leak <= request_data[11:8];
          train_tap <= request_data[13:12];
        end
        TBL_ADDR_WORD: begin
          table_address <= request_data[ADDR_W-1:0];
          table_bank <= request_data[10:8];
        end
        TBL_WDATA_LO_WORD: table_data[31:0] <= request_data;
        TBL_WDATA_HI_WORD: table_data[63:32] <= request_data;
        default: ;
      endcase
    end
  end

  // Start a table operation
  always_ff @(posedge clk) begin
    if (reset) begin
      host_pending <= 1'b0;
      host_write <= 1'b0;
    end else if (register_write && operation) begin
      host_pending <= 1'b1;
      host_write <= request_data == OP_WRITE;
    end else if (host_taken) begin
      host_pending <= 1'b0;
    end
  end

  // Keep the last entry read
  always_ff @(posedge clk) begin
    if (reset) begin
      table_read <= '0;
    end else if (read_done) begin
      table_read <= read_entry;
    end
  end

  // Count samples and waits
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_count <= '0;
      wait_count <= '0;
    end else begin
      if (sample_issued) begin
        sample_count <= sample_count + 1'b1;
      end
      if (accept_waited) begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // Select the read data
  always_comb begin
    case (word)
      TRAIN_CTRL_WORD:   read_value = {18'd0, train_tap, train_leak, train_mu, 3'd0, train_enable};
      TRAIN_STATUS_WORD: read_value = {30'd0, sweep_running, tables_ready};
      TBL_ADDR_WORD:     read_value = {21'd0, table_bank, 2'd0, table_address};
      TBL_WDATA_LO_WORD: read_value = table_data[31:0];
      TBL_WDATA_HI_WORD: read_value = table_data[63:32];
      TBL_RDATA_LO_WORD: read_value = table_read[31:0];
      TBL_RDATA_HI_WORD: read_value = table_read[63:32];
      SAMPLE_COUNT_WORD: read_value = sample_count;
      WAIT_COUNT_WORD:   read_value = wait_count;
      default:           read_value = '0;
    endcase
  end

  // Respond to the access
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= answer || read_done || write_done;
      cfg_err <= answer && refused;
    end
  end

  always_ff @(posedge clk) begin
    if (answer && !refused && !request_write) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // Check one access at a time
  // The check starts once reset has been sampled at 1: before that, the
  // registers hold their power-up values, which mean nothing.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) request |-> !host_pending && !read_done && !write_done);
`endif

endmodule
