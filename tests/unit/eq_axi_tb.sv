// AXI slave and register unit testbench

module eq_axi_tb;

  timeunit 1ns;
  timeprecision 10ps;

  import eq_pkg::*;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] STATUS_ADDR      = 12'h004;
  localparam logic [11:0] STAT_WINDOW_ADDR = 12'h008;
  localparam logic [11:0] STAT_SEQ_ADDR    = 12'h00C;
  localparam logic [11:0] TRAIN_CTRL_ADDR  = 12'h100;
  localparam logic [11:0] TBL_ADDR_ADDR    = 12'h10C;
  localparam logic [11:0] TBL_OP_ADDR      = 12'h118;

  localparam int AW_FIRST = 0;
  localparam int W_FIRST  = 1;
  localparam int TOGETHER = 2;

  // Clocks: aclk rises on every second rising edge of clk
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  int   phase;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    clk = 1'b0;
    aclk = phase[0];
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = !aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // AXI master side
  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  // Links between the units
  logic                     clk_rst_n;
  logic                     aclk_rst_n;
  logic                     aclk_up;
  logic                     req_toggle;
  logic                     req_write;
  logic [9:0]               req_addr;
  logic [31:0]              req_wdata;
  logic                     req_full;
  logic                     clk_up;
  logic                     clk_busy;
  logic                     ack_toggle;
  logic [31:0]              resp_data;
  logic [1:0]               resp_code;
  logic                     cfg_req;
  logic                     cfg_write;
  logic [11:0]              cfg_addr;
  logic [31:0]              cfg_wdata;
  logic                     cfg_ack;
  logic                     cfg_err;
  logic [31:0]              cfg_rdata;
  logic                     tables_ready;
  logic                     window_write;
  logic [STAT_WINDOW_W-1:0] window_data;
  logic [STAT_WINDOW_W-1:0] stat_window;
  logic [STAT_SEQ_W-1:0]    stat_seq;
  logic [STAT_COUNT_W-1:0]  stat_count;
  logic [STAT_SUM_W-1:0]    stat_x;
  logic [STAT_SUM_W-1:0]    stat_y;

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

  eq_axi_slave u_axi (
    .aclk        (aclk),
    .aresetn     (aresetn),
    .rst_n       (aclk_rst_n),
    .scan_en     (1'b0),
    .axi_awaddr  (awaddr),
    .axi_awvalid (awvalid),
    .axi_awready (awready),
    .axi_wdata   (wdata),
    .axi_wstrb   (wstrb),
    .axi_wvalid  (wvalid),
    .axi_wready  (wready),
    .axi_bresp   (bresp),
    .axi_bvalid  (bvalid),
    .axi_bready  (bready),
    .axi_araddr  (araddr),
    .axi_arvalid (arvalid),
    .axi_arready (arready),
    .axi_rdata   (rdata),
    .axi_rresp   (rresp),
    .axi_rvalid  (rvalid),
    .axi_rready  (rready),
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
    .scan_en      (1'b0),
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

  eq_stats u_stats (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (1'b0),
    .err_data     ('0),
    .err_valid    ('0),
    .window_write (window_write),
    .window_data  (window_data),
    .window       (stat_window),
    .windows_done (stat_seq),
    .symbol_count (stat_count),
    .sum_x        (stat_x),
    .sum_y        (stat_y)
  );

  // Training register responder: 0x100 to 0x128 mapped, TBL_OP takes 1 or 2
  logic        train_reset;
  logic        train_req;
  logic        train_write;
  logic [9:0]  train_word;
  logic [31:0] train_wdata;
  logic [31:0] train_regs [11];
  int          train_delay;
  int          train_wait;
  int          train_count;
  logic        train_log_write [$];
  logic [11:0] train_log_addr [$];

  assign tables_ready = 1'b1;

  always @(posedge clk) begin
    train_reset <= !clk_rst_n;
    train_req <= cfg_req;
    train_write <= cfg_write;
    train_word <= cfg_addr[11:2];
    train_wdata <= cfg_wdata;
  end

  always @(posedge clk) begin
    cfg_ack <= 1'b0;
    if (train_reset) begin
      train_wait <= 0;
      for (int word = 0; word < 11; word++) begin
        train_regs[word] <= 32'h0;
      end
      train_regs[0] <= 32'h40;
    end else if (train_req) begin
      train_wait <= train_delay;
      train_count <= train_count + 1;
      train_log_write.push_back(train_write);
      train_log_addr.push_back({train_word, 2'b00});
    end else if (train_wait == 1) begin
      train_wait <= 0;
      cfg_ack <= 1'b1;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'h0;
      if (train_word < 10'h40 || train_word > 10'h4A) begin
        cfg_err <= 1'b1;
      end else if (train_word == TBL_OP_ADDR[11:2]) begin
        cfg_err <= !train_write || (train_wdata != 1 && train_wdata != 2);
      end else if (train_write) begin
        train_regs[4'(train_word - 10'h40)] <= train_wdata;
      end else begin
        cfg_rdata <= train_regs[4'(train_word - 10'h40)];
      end
    end else if (train_wait > 1) begin
      train_wait <= train_wait - 1;
    end
  end

  // Reset state as seen from outside, with the synchronizers' delay
  int  errors;
  int  clk_low_edges;
  int  clk_high_edges;
  int  aclk_low_edges;
  int  aclk_high_edges;
  bit  started;

  always @(posedge clk) begin
    clk_low_edges <= rst_n ? 0 : clk_low_edges + 1;
    clk_high_edges <= rst_n ? clk_high_edges + 1 : 0;
  end

  always @(posedge aclk) begin
    aclk_low_edges <= aresetn ? 0 : aclk_low_edges + 1;
    aclk_high_edges <= aresetn ? aclk_high_edges + 1 : 0;
  end

  // Check readies, known controls and held responses on every aclk edge
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_rvalid;
  logic        last_rready;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  always @(posedge aclk) begin
    if (started) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        $error("control output unknown at %0t", $time);
        errors++;
      end
      if ((!rst_n && clk_low_edges >= 6) || (rst_n && clk_high_edges < 4)) begin
        if (awready || wready || arready) begin
          $error("ready during or right after the clk reset at %0t", $time);
          errors++;
        end
      end
      if (!aresetn && (bvalid || rvalid)) begin
        $error("response valid while aresetn is low at %0t", $time);
        errors++;
      end
      if ((!aresetn && aclk_low_edges >= 3) || (aresetn && aclk_high_edges < 2)) begin
        if (awready || wready || arready || bvalid || rvalid) begin
          $error("slave active during or right after the aclk reset at %0t", $time);
          errors++;
        end
      end
      if (aresetn && aclk_high_edges > 3) begin
        if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp)) begin
          $error("write response dropped or changed at %0t", $time);
          errors++;
        end
        if (last_rvalid && !last_rready && (!rvalid || rresp != last_rresp || rdata != last_rdata)) begin
          $error("read response dropped or changed at %0t", $time);
          errors++;
        end
      end
    end
    last_bvalid <= bvalid;
    last_bready <= bready;
    last_bresp <= bresp;
    last_rvalid <= rvalid;
    last_rready <= rready;
    last_rresp <= rresp;
    last_rdata <= rdata;
  end

  // Master tasks
  task automatic step();
    @(posedge aclk);
    #0.2;
  endtask

  task automatic idle_master();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // Wait for a handshake; give up if the AXI reset arrives
  task automatic wait_ready(input int channel, output bit taken);
    taken = 1'b0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge aclk);
      if (!aresetn) begin
        return;
      end
      if ((channel == 0 && awready) || (channel == 1 && wready) || (channel == 2 && arready)) begin
        taken = 1'b1;
        #0.2;
        return;
      end
    end
    $error("no ready on channel %0d", channel);
    errors++;
  endtask

  // Hand over the write address and data offered together
  task automatic take_together();
    fork
      begin
        bit aw_taken;
        wait_ready(0, aw_taken);
        awvalid = 1'b0;
      end
      begin
        bit w_taken;
        wait_ready(1, w_taken);
        wvalid = 1'b0;
      end
    join
  endtask

  task automatic write_access(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobes,
                              input int order, output bit answered, output logic [1:0] resp);
    bit taken;
    answered = 1'b0;
    resp = 2'bxx;
    awaddr = addr;
    wdata = data;
    wstrb = strobes;
    if (order != W_FIRST) begin
      awvalid = 1'b1;
    end
    if (order != AW_FIRST) begin
      wvalid = 1'b1;
    end
    if (order == TOGETHER) begin
      take_together();
    end else begin
      wait_ready(order == AW_FIRST ? 0 : 1, taken);
      awvalid = 1'b0;
      wvalid = 1'b0;
      if (!taken) begin
        return;
      end
      repeat ($urandom_range(0, 3)) step();
      if (order == AW_FIRST) begin
        wvalid = 1'b1;
      end else begin
        awvalid = 1'b1;
      end
      wait_ready(order == AW_FIRST ? 1 : 0, taken);
      awvalid = 1'b0;
      wvalid = 1'b0;
    end
    if (!aresetn) begin
      return;
    end
    bready = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge aclk);
      if (!aresetn) begin
        bready = 1'b0;
        return;
      end
      if (bvalid) begin
        answered = 1'b1;
        resp = bresp;
        #0.2;
        bready = 1'b0;
        return;
      end
    end
    $error("no write response for 0x%03h", addr);
    errors++;
  endtask

  task automatic read_access(input logic [11:0] addr, output bit answered, output logic [1:0] resp,
                             output logic [31:0] data);
    bit taken;
    answered = 1'b0;
    resp = 2'bxx;
    data = 'x;
    araddr = addr;
    arvalid = 1'b1;
    wait_ready(2, taken);
    arvalid = 1'b0;
    if (!taken) begin
      return;
    end
    rready = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge aclk);
      if (!aresetn) begin
        rready = 1'b0;
        return;
      end
      if (rvalid) begin
        answered = 1'b1;
        resp = rresp;
        data = rdata;
        #0.2;
        rready = 1'b0;
        return;
      end
    end
    $error("no read response for 0x%03h", addr);
    errors++;
  endtask

  task automatic check_write(input string name, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strobes, input int order, input logic [1:0] expected);
    bit         answered;
    logic [1:0] resp;
    write_access(addr, data, strobes, order, answered, resp);
    if (!answered || resp !== expected) begin
      $error("%s: write 0x%03h answered %0b with %b, expected %b", name, addr, answered, resp, expected);
      errors++;
    end
  endtask

  task automatic check_read(input string name, input logic [11:0] addr, input logic [1:0] expected,
                            input logic [31:0] expected_data);
    bit          answered;
    logic [1:0]  resp;
    logic [31:0] data;
    read_access(addr, answered, resp, data);
    if (!answered || resp !== expected || data !== expected_data) begin
      $error("%s: read 0x%03h answered %0b with %b 0x%08h, expected %b 0x%08h",
             name, addr, answered, resp, data, expected, expected_data);
      errors++;
    end
  endtask

  // Pulse a reset for a number of its own clock's cycles, never on a clock edge
  task automatic pulse_clk_reset(input int cycles);
    #($urandom_range(0, 8) * 0.1 + 0.05);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #($urandom_range(0, 8) * 0.1 + 0.05);
    rst_n = 1'b1;
  endtask

  task automatic pulse_aclk_reset(input int cycles);
    #($urandom_range(0, 18) * 0.1 + 0.05);
    aresetn = 1'b0;
    idle_master();
    repeat (cycles) @(posedge aclk);
    #($urandom_range(0, 18) * 0.1 + 0.05);
    aresetn = 1'b1;
  endtask

  task automatic settle();
    repeat (12) step();
  endtask

  initial begin
    bit          answered;
    bit          read_answered;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    int          count;
    bit          taken;

    errors = 0;
    train_delay = 2;
    train_count = 0;
    idle_master();
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (10) @(posedge aclk);
    started = 1'b1;
    #0.3;
    rst_n = 1'b1;
    #0.7;
    aresetn = 1'b1;
    settle();

    $display("eq_axi_tb: phase %0d, identification and status", phase);
    check_read("id", ID_ADDR, OKAY, 32'h4245_5130);
    check_read("id, low address bits", ID_ADDR | 12'h3, OKAY, 32'h4245_5130);
    check_read("status", STATUS_ADDR, OKAY, 32'h1);
    check_read("window reset", STAT_WINDOW_ADDR, OKAY, 32'h0);
    check_read("train control", TRAIN_CTRL_ADDR, OKAY, 32'h40);

    $display("eq_axi_tb: write channel orders");
    check_write("aw first", STAT_WINDOW_ADDR, 32'h0000_0123, 4'hF, AW_FIRST, OKAY);
    check_read("aw first", STAT_WINDOW_ADDR, OKAY, 32'h0000_0123);
    check_write("w first", STAT_WINDOW_ADDR, 32'hFF00_0456, 4'hF, W_FIRST, OKAY);
    check_read("w first", STAT_WINDOW_ADDR, OKAY, 32'h0000_0456);
    check_write("together", TBL_ADDR_ADDR, 32'h0000_0517, 4'hF, TOGETHER, OKAY);
    check_read("together", TBL_ADDR_ADDR, OKAY, 32'h0000_0517);
    check_write("read-only register", STAT_SEQ_ADDR, 32'h1234_5678, 4'hF, TOGETHER, OKAY);
    check_read("read-only register", STAT_SEQ_ADDR, OKAY, 32'h0);

    $display("eq_axi_tb: write and read waiting together");
    for (int trial = 0; trial < 4; trial++) begin
      count = train_count;
      train_log_write.delete();
      fork
        write_access(TBL_ADDR_ADDR, 32'h100 + trial, 4'hF, TOGETHER, answered, resp);
        read_access(TBL_ADDR_ADDR, read_answered, read_resp, data);
      join
      if (!answered || resp !== OKAY || !read_answered || read_resp !== OKAY || data !== 32'h100 + trial) begin
        $error("write and read together: read 0x%08h, expected 0x%08h", data, 32'h100 + trial);
        errors++;
      end
      if (train_count != count + 2 || train_log_write[0] !== 1'b1) begin
        $error("write and read together: the write did not run first");
        errors++;
      end
      step();
    end

    $display("eq_axi_tb: partial strobes");
    for (int strobes = 0; strobes < 15; strobes++) begin
      count = train_count;
      check_write("partial strobes", STAT_WINDOW_ADDR, 32'h0000_0999, 4'(strobes), AW_FIRST + strobes % 3, SLVERR);
      check_write("partial strobes", TRAIN_CTRL_ADDR, 32'h0000_0999, 4'(strobes), strobes % 3, SLVERR);
      if (train_count != count) begin
        $error("partial strobes: a write reached the training registers");
        errors++;
      end
    end
    check_read("partial strobes", STAT_WINDOW_ADDR, OKAY, 32'h0000_0456);
    check_read("partial strobes", TRAIN_CTRL_ADDR, OKAY, 32'h40);

    $display("eq_axi_tb: addresses outside the map");
    check_read("after the top registers", 12'h024, DECERR, 32'h0);
    check_read("end of the top window", 12'h0FC, DECERR, 32'h0);
    check_read("reserved training word", 12'h12C, DECERR, 32'h0);
    check_read("above the training window", 12'h200, DECERR, 32'h0);
    check_read("last word", 12'hFFC, DECERR, 32'h0);
    check_write("reserved top word", 12'h040, 32'h1, 4'hF, TOGETHER, DECERR);
    check_write("reserved training word", 12'h1F0, 32'h1, 4'hF, AW_FIRST, DECERR);
    check_write("above the training window", 12'h800, 32'h1, 4'hF, W_FIRST, DECERR);
    check_write("table operation refused", TBL_OP_ADDR, 32'h3, 4'hF, TOGETHER, SLVERR);
    check_write("table operation", TBL_OP_ADDR, 32'h1, 4'hF, TOGETHER, OKAY);

    $display("eq_axi_tb: clk reset during a training access");
    train_delay = 40;
    fork
      read_access(TRAIN_CTRL_ADDR, answered, resp, data);
      begin
        repeat (12) @(posedge clk);
        pulse_clk_reset(8);
      end
    join
    if (!answered || resp !== SLVERR || data !== 32'h0) begin
      $error("clk reset during a read: answered %0b with %b 0x%08h", answered, resp, data);
      errors++;
    end
    fork
      write_access(TRAIN_CTRL_ADDR, 32'h41, 4'hF, TOGETHER, answered, resp);
      begin
        repeat (16) @(posedge clk);
        pulse_clk_reset(8);
      end
    join
    if (!answered || resp !== SLVERR) begin
      $error("clk reset during a write: answered %0b with %b", answered, resp);
      errors++;
    end
    train_delay = 2;
    settle();
    check_read("after the clk reset", TRAIN_CTRL_ADDR, OKAY, 32'h40);
    check_read("window after the clk reset", STAT_WINDOW_ADDR, OKAY, 32'h0);

    $display("eq_axi_tb: clk reset between the write address and the data");
    awaddr = STAT_WINDOW_ADDR;
    awvalid = 1'b1;
    wait_ready(0, answered);
    awvalid = 1'b0;
    pulse_clk_reset(8);
    wdata = 32'h77;
    wstrb = 4'hF;
    wvalid = 1'b1;
    wait_ready(1, answered);
    wvalid = 1'b0;
    bready = 1'b1;
    do @(posedge aclk); while (!bvalid);
    if (bresp !== SLVERR) begin
      $error("clk reset between address and data: %b", bresp);
      errors++;
    end
    #0.2;
    bready = 1'b0;
    check_read("after the split write", STAT_WINDOW_ADDR, OKAY, 32'h0);

    $display("eq_axi_tb: aclk reset during a training access");
    train_delay = 40;
    check_write("before the aclk reset", TBL_ADDR_ADDR, 32'h0000_0333, 4'hF, TOGETHER, OKAY);
    count = train_count;
    fork
      read_access(TBL_ADDR_ADDR, answered, resp, data);
      begin
        repeat (8) @(posedge aclk);
        pulse_aclk_reset(8);
      end
    join
    if (answered) begin
      $error("aclk reset during a read: the slave answered");
      errors++;
    end
    train_delay = 2;
    check_read("after the aclk reset", TRAIN_CTRL_ADDR, OKAY, 32'h40);
    if (train_count != count + 2) begin
      $error("aclk reset during a read: %0d training accesses, expected 2", train_count - count);
      errors++;
    end
    train_delay = 30;
    fork
      write_access(TBL_ADDR_ADDR, 32'h0000_0444, 4'hF, W_FIRST, answered, resp);
      begin
        repeat (10) @(posedge aclk);
        pulse_aclk_reset(8);
      end
    join
    if (answered) begin
      $error("aclk reset during a write: the slave answered");
      errors++;
    end
    train_delay = 2;
    check_read("write finished after the aclk reset", TBL_ADDR_ADDR, OKAY, 32'h0000_0444);

    $display("eq_axi_tb: aclk reset while a response waits for its ready");
    train_delay = 2;
    for (int trial = 0; trial < 2; trial++) begin
      // trial 0 holds a write response, trial 1 a read response
      if (trial == 0) begin
        awaddr = TBL_ADDR_ADDR;
        wdata = 32'h0000_0555;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        take_together();
      end else begin
        araddr = TBL_ADDR_ADDR;
        arvalid = 1'b1;
        wait_ready(2, taken);
        arvalid = 1'b0;
      end
      for (int cycle = 0; cycle < 40 && !(trial == 0 ? bvalid : rvalid); cycle++) begin
        step();
      end
      if (!(trial == 0 ? bvalid : rvalid)) begin
        $error("no held response in trial %0d", trial);
        errors++;
      end
      repeat (3) step();
      pulse_aclk_reset(8);
      repeat (4) step();
      if (bvalid || rvalid) begin
        $error("response still offered after the aclk reset in trial %0d", trial);
        errors++;
      end
    end
    check_read("after a held response and the aclk reset", TBL_ADDR_ADDR, OKAY, 32'h0000_0555);

    $display("eq_axi_tb: aclk reset while idle");
    for (int trial = 0; trial < 2; trial++) begin
      check_read("before an idle aclk reset", TRAIN_CTRL_ADDR, OKAY, 32'h40);
      count = train_count;
      pulse_aclk_reset(8);
      settle();
      if (train_count != count) begin
        $error("aclk reset while idle: %0d training accesses, expected none", train_count - count);
        errors++;
      end
    end

    $display("eq_axi_tb: access in the first cycle after each reset");
    train_delay = 3;
    fork
      pulse_clk_reset(8);
      begin
        repeat (7) @(posedge clk);
        #0.2;
        check_read("first cycle after the clk reset", TRAIN_CTRL_ADDR, OKAY, 32'h40);
      end
    join
    fork
      pulse_aclk_reset(8);
      begin
        repeat (2) @(posedge aclk);
        wait (aresetn);
        #0.2;
        check_read("first cycle after the aclk reset", STAT_WINDOW_ADDR, OKAY, 32'h0);
      end
    join
    fork
      pulse_clk_reset(9);
      pulse_aclk_reset(8);
      begin
        repeat (2) @(posedge aclk);
        wait (aresetn);
        #0.2;
        check_write("first cycle after both resets", STAT_WINDOW_ADDR, 32'h55, 4'hF, TOGETHER, OKAY);
      end
    join
    check_read("first cycle after both resets", STAT_WINDOW_ADDR, OKAY, 32'h55);

    $display("eq_axi_tb: random resets in every cycle of a training access");
    for (int offset = 0; offset < 48; offset++) begin
      train_delay = 1 + offset % 7;
      count = train_count;
      fork
        read_access(TRAIN_CTRL_ADDR, answered, resp, data);
        begin
          repeat (offset / 2) @(posedge clk);
          if (offset % 2 == 0) begin
            pulse_clk_reset(8);
          end else begin
            pulse_aclk_reset(8);
          end
        end
      join
      if (offset % 2 == 0 && !(answered && ((resp === OKAY && data === 32'h40) || (resp === SLVERR && data === 32'h0)))) begin
        $error("clk reset at %0d: answered %0b with %b 0x%08h", offset / 2, answered, resp, data);
        errors++;
      end
      if (offset % 2 == 1 && answered && !(resp === OKAY && data === 32'h40)) begin
        $error("aclk reset at %0d: answered with %b 0x%08h", offset / 2, resp, data);
        errors++;
      end
      settle();
      if (offset % 2 == 1 && train_count > count + 1) begin
        $error("aclk reset at %0d: %0d training accesses, expected at most 1", offset / 2, train_count - count);
        errors++;
      end
      check_read("after a random reset", TRAIN_CTRL_ADDR, OKAY, 32'h40);
    end

    settle();
    if (errors == 0) begin
      $display("eq_axi_tb: PASS");
    end else begin
      $display("eq_axi_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
