// AXI4-Lite slave

module eq_axi_slave
  import eq_pkg::*;
(
  input  logic                  aclk,
  input  logic                  aresetn,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [CFG_ADDR_W-1:0] axi_awaddr,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [CFG_DATA_W-1:0] axi_wdata,
  input  logic [3:0]            axi_wstrb,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  output logic [1:0]            axi_bresp,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  input  logic [CFG_ADDR_W-1:0] axi_araddr,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  output logic [CFG_DATA_W-1:0] axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,

  output logic                  up,
  output logic                  req_toggle,
  output logic                  req_write,
  output logic [CFG_ADDR_W-3:0] req_addr,
  output logic [CFG_DATA_W-1:0] req_wdata,
  output logic                  req_full,
  input  logic                  clk_up,
  input  logic                  clk_busy,
  input  logic                  ack_toggle,
  input  logic [CFG_DATA_W-1:0] resp_data,
  input  logic [1:0]            resp_code
);

  localparam logic [1:0] SLVERR = 2'b10;

  logic                  reset;
  logic                  bvalid;
  logic                  rvalid;
  logic                  gclk;
  logic                  hold_enable;
  logic                  clk_up_seen;
  logic                  accepting;
  logic                  write_busy;
  logic                  read_busy;
  logic                  aw_take;
  logic                  w_take;
  logic                  ar_take;
  logic                  aw_held;
  logic                  w_held;
  logic                  ar_held;
  logic                  write_abort;
  logic                  read_abort;
  logic                  write_waiting;
  logic                  link_ready;
  logic                  issue_write;
  logic                  issue_read;
  logic                  refuse_write;
  logic                  refuse_read;
  logic                  active;
  logic                  complete;
  logic                  cancel;
  logic [CFG_ADDR_W-3:0] write_addr;
  logic [CFG_ADDR_W-3:0] read_addr;

  assign reset = !rst_n;

  // Track both domains' reset
  always_ff @(posedge aclk) begin
    if (reset) begin
      up <= 1'b0;
      clk_up_seen <= 1'b0;
    end else begin
      up <= 1'b1;
      clk_up_seen <= clk_up;
    end
  end

  // Readies
  assign accepting = up && clk_up_seen;
  assign write_busy = (active && req_write) || bvalid;
  assign read_busy = (active && !req_write) || rvalid;
  assign axi_awready = accepting && !aw_held && !write_busy;
  assign axi_wready = accepting && !w_held && !write_busy;
  assign axi_arready = accepting && !ar_held && !read_busy;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;

  // Issue one access at a time, the write first
  assign link_ready = clk_up && !clk_busy && (req_toggle == ack_toggle);
  assign write_waiting = aw_held && w_held;
  assign issue_write = !active && write_waiting && !write_abort && link_ready;
  assign refuse_write = !active && write_waiting && write_abort;
  assign issue_read = !active && !write_waiting && ar_held && !read_abort && link_ready;
  assign refuse_read = !active && !write_waiting && ar_held && read_abort;

  // End the access in progress
  assign complete = active && clk_up && (req_toggle == ack_toggle);
  assign cancel = active && !clk_up;

  // Channel state
  always_ff @(posedge aclk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (issue_write || refuse_write) begin
        aw_held <= 1'b0;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end else if (issue_write || refuse_write) begin
        w_held <= 1'b0;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (issue_read || refuse_read) begin
        ar_held <= 1'b0;
      end
    end
  end

  // Mark accesses taken while the clk domain is in reset, so that they end with SLVERR
  always_ff @(posedge aclk) begin
    if (reset) begin
      write_abort <= 1'b0;
      read_abort <= 1'b0;
    end else begin
      if (refuse_write) begin
        write_abort <= 1'b0;
      end else if (!clk_up && (aw_held || w_held || aw_take || w_take)) begin
        write_abort <= 1'b1;
      end
      if (refuse_read) begin
        read_abort <= 1'b0;
      end else if (!clk_up && (ar_held || ar_take)) begin
        read_abort <= 1'b1;
      end
    end
  end

  // Request toggle, returned to 0 while the clk domain is in reset
  always_ff @(posedge aclk) begin
    if (reset) begin
      active <= 1'b0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
    end else begin
      if (issue_write || issue_read) begin
        active <= 1'b1;
        req_write <= issue_write;
      end else if (complete || cancel) begin
        active <= 1'b0;
      end
      if (!clk_up) begin
        req_toggle <= 1'b0;
      end else if (issue_write || issue_read) begin
        req_toggle <= !req_toggle;
      end
    end
  end

  // Responses
  always_ff @(posedge aclk) begin
    if (reset) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (refuse_write || ((complete || cancel) && req_write)) begin
        bvalid <= 1'b1;
      end else if (axi_bready) begin
        bvalid <= 1'b0;
      end
      if (refuse_read || ((complete || cancel) && !req_write)) begin
        rvalid <= 1'b1;
      end else if (axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // A slave drives BVALID and RVALID low during reset. rst_n clears the
  // registers only at the third aclk edge after aresetn falls, so aresetn
  // itself holds the two outputs low from the moment it falls.
  assign axi_bvalid = bvalid && aresetn;
  assign axi_rvalid = rvalid && aresetn;

  // Gate the holding and response registers
  assign hold_enable = aw_take || w_take || ar_take || issue_write || issue_read
                    || refuse_write || refuse_read || complete || cancel;

  eq_clock_gate u_gate (
    .clk     (aclk),
    .enable  (hold_enable),
    .rst     (reset),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (aw_take) begin
      write_addr <= axi_awaddr[CFG_ADDR_W-1:2];
    end
    if (w_take) begin
      req_wdata <= axi_wdata;
      req_full <= &axi_wstrb;
    end
    if (ar_take) begin
      read_addr <= axi_araddr[CFG_ADDR_W-1:2];
    end
    if (issue_write) begin
      req_addr <= write_addr;
    end else if (issue_read) begin
      req_addr <= read_addr;
    end
  end

  always_ff @(posedge gclk) begin
    if (refuse_write || (cancel && req_write)) begin
      axi_bresp <= SLVERR;
    end else if (complete && req_write) begin
      axi_bresp <= resp_code;
    end
    if (refuse_read || (cancel && !req_write)) begin
      axi_rresp <= SLVERR;
      axi_rdata <= '0;
    end else if (complete && !req_write) begin
      axi_rresp <= resp_code;
      axi_rdata <= resp_data;
    end
  end

endmodule
