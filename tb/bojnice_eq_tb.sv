// Bojnice-EQ top-level testbench

module bojnice_eq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eq_model_pkg::*;

  // traffic modes
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_SET = 2;
  localparam int TRAFFIC_MANUAL = 3;

  // write channel orders
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST = 2;

  localparam int AXI_TIMEOUT_CYCLES = 4000;

  // ports
  logic clk = 0;
  logic aclk = 0;
  logic rst_n;
  logic aresetn;
  logic [95:0] code_data;
  logic code_valid;
  logic [35:0] ovl_in;
  logic [35:0] ovl_out;
  logic [255:0] soft_data;
  logic soft_valid;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic scan_en;
  logic [25:0] scan_in;
  logic [25:0] scan_out;

  bojnice_eq dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .code_data(code_data),
    .code_valid(code_valid),
    .ovl_in(ovl_in),
    .ovl_out(ovl_out),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int cycle_limit;

  eq_scoreboard sb;
  int cycle = 0;

  // generate clk, and aclk rising with every second clk edge
  // Both clocks change in one time step, so no register sees the other domain's edge a delta late.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9475;
    forever begin
      #(period_ns * 0.5ns);
      clk = 1;
      aclk = !aclk;
      #(period_ns * 0.5ns);
      clk = 0;
    end
  end

  // capture the inputs at each clk edge
  logic sampled_rst_n = 0;
  logic sampled_code_valid = 0;
  logic [95:0] sampled_code_data = '0;
  logic [35:0] sampled_ovl_in = '0;
  bit clock_started = 0;

  always @(posedge clk) begin
    clock_started = 1;
    sampled_rst_n = rst_n;
    sampled_code_valid = code_valid;
    sampled_code_data = code_data;
    sampled_ovl_in = ovl_in;
  end

  // reset history, in clk edge numbers
  int rst_assert_edge = 0;
  int rst_last_low_edge = 0;
  int rst_release_edge = 0;
  int areset_assert_edge = 0;
  int areset_last_low_edge = 0;
  int areset_release_edge = 0;
  logic previous_rst_n = 0;
  logic previous_aresetn = 0;

  always @(posedge aclk) begin
    if (!aresetn) begin
      if (previous_aresetn)
        areset_assert_edge = cycle + 1;
      areset_last_low_edge = cycle + 1;
    end else if (!previous_aresetn) begin
      areset_release_edge = cycle + 1;
    end
    previous_aresetn = aresetn;
  end

  // traffic generator state
  int traffic_mode = TRAFFIC_IDLE;
  int valid_percent = 100;
  bit [11:0] symbol_set [$];
  bit manual_valid = 0;
  bit [95:0] manual_codes = '0;
  bit [35:0] next_overlap = '0;

  // workload measurement
  bit measuring = 0;
  int input_edges [$];
  int latency_max = 0;
  int output_cycles = 0;
  int first_output_edge = 0;
  int last_output_edge = 0;

  function automatic bit [11:0] random_symbol();
    if (traffic_mode == TRAFFIC_SET && symbol_set.size() > 0)
      return symbol_set[$urandom_range(symbol_set.size() - 1)];
    return 12'($urandom);
  endfunction

  function automatic bit [95:0] random_codes();
    bit [95:0] codes;
    for (int p = 0; p < POSITIONS; p++)
      codes[12 * p +: 12] = random_symbol();
    return codes;
  endfunction

  // drive the next cycle's codes
  // The west neighbour's positions 5 to 7 arrive on ovl_in one cycle after their codes.
  function automatic void drive_traffic();
    bit [95:0] neighbour;
    ovl_in = next_overlap;
    case (traffic_mode)
      TRAFFIC_MANUAL: begin
        code_data = manual_codes;
        code_valid = manual_valid;
        neighbour = manual_codes;
      end
      TRAFFIC_IDLE: begin
        code_data = random_codes();
        code_valid = 0;
        neighbour = random_codes();
      end
      default: begin
        code_data = random_codes();
        code_valid = $urandom_range(99) < valid_percent;
        neighbour = random_codes();
      end
    endcase
    next_overlap = neighbour[95:60];
  endfunction

  function automatic void fail(string message);
    sb.fail(message);
    if (sb.errors >= sb.max_errors)
      finish_run();
  endfunction

  function automatic void finish_run();
    $display("run %s: %0d cycles, up to %0d model copies open", test_name, cycle, sb.hypothesis_peak);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", sb.errors);
      $error("run %s failed", test_name);
    end
    $finish;
  endfunction

  // step the model, compare and drive at every negedge
  always @(negedge clk) if (clock_started) begin
    cycle++;
    if (!sampled_rst_n) begin
      if (previous_rst_n)
        rst_assert_edge = cycle;
      rst_last_low_edge = cycle;
    end else if (!previous_rst_n) begin
      rst_release_edge = cycle;
      sb.checking = 1;
    end
    previous_rst_n = sampled_rst_n;

    sb.advance(cycle, sampled_rst_n, sampled_code_valid, sampled_code_data, sampled_ovl_in);
    sb.check(soft_valid, soft_data, ovl_out);
    if (sb.errors >= sb.max_errors)
      finish_run();
    if (sb.checking && ^{soft_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} === 1'bx)
      fail("control output unknown after reset");

    // measure throughput and latency
    if (measuring) begin
      if (sampled_code_valid)
        input_edges.push_back(cycle);
      if (soft_valid === 1'b1) begin
        if (output_cycles == 0)
          first_output_edge = cycle;
        last_output_edge = cycle;
        output_cycles++;
        if (input_edges.size() > 0 && cycle - input_edges[0] + 1 > latency_max)
          latency_max = cycle - input_edges[0] + 1;
        if (input_edges.size() > 0)
          void'(input_edges.pop_front());
      end
    end

    if (cycle > cycle_limit) begin
      sb.fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    drive_traffic();
  end

  // SRAM macro clock edges seen by the shift checker
  int macro_shift_edges = 0;

  // compare the positions while every window symbol is the same
  bit same_symbols = 0;
  bit broadcast_after [int];

  always @(negedge clk) if (same_symbols) begin
    for (int p = 1; p < POSITIONS; p++)
      if (soft_data[32 * p +: 32] !== soft_data[31:0]) begin
        fail($sformatf("soft values of position %0d (0x%08h) differ from position 0 (0x%08h) with one symbol",
                       p, soft_data[32 * p +: 32], soft_data[31:0]));
        break;
      end
  end

  // note the model's broadcast register after each edge
  // The model steps at the falling edge, so at the rising edge it holds the state after edge cycle.
  always @(posedge clk) if (same_symbols)
    broadcast_after[cycle] = sb.model().train_update.valid && sb.model().train_update.we != 0;

  // check the AXI rules at every aclk edge
  logic held_bvalid = 0;
  logic [1:0] held_bresp = 0;
  logic held_rvalid = 0;
  logic [1:0] held_rresp = 0;
  logic [31:0] held_rdata = 0;

  function automatic bit clk_side_in_reset(int at_edge);
    return rst_assert_edge > 0 && at_edge >= rst_assert_edge + 8
        && (rst_release_edge < rst_assert_edge || at_edge <= rst_release_edge + 3);
  endfunction

  function automatic bit aclk_side_in_reset(int at_edge);
    return areset_assert_edge > 0 && at_edge >= areset_assert_edge + 8
        && (areset_release_edge < areset_assert_edge || at_edge <= areset_release_edge + 6);
  endfunction

  always @(posedge aclk) begin
    automatic int at_edge = cycle + 1;
    if (sb != null && sb.checking) begin
      if (clk_side_in_reset(at_edge) && (axi_awready || axi_wready || axi_arready))
        fail("AXI ready high while the clk domain is in reset");
      if (aclk_side_in_reset(at_edge) && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail("AXI channel active while the aclk domain is in reset");

      // A slave drives BVALID and RVALID low during reset (AMBA AXI and ACE Protocol Specification, section Reset).
      if (!aresetn && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1))
        fail("axi_bvalid or axi_rvalid high at an aclk edge while aresetn is low");
      if (aresetn && !aclk_side_in_reset(at_edge) && areset_last_low_edge < at_edge - 2) begin
        if (held_bvalid && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp))
          fail("axi_bvalid or axi_bresp changed before the response was taken");
        if (held_rvalid && (axi_rvalid !== 1'b1 || axi_rresp !== held_rresp || axi_rdata !== held_rdata))
          fail("axi_rvalid, axi_rresp or axi_rdata changed before the response was taken");
      end
    end
    held_bvalid = axi_bvalid === 1'b1 && axi_bready !== 1'b1 && aresetn;
    held_bresp = axi_bresp;
    held_rvalid = axi_rvalid === 1'b1 && axi_rready !== 1'b1 && aresetn;
    held_rresp = axi_rresp;
    held_rdata = axi_rdata;
  end

  // judge a response against the resets that met its access
  // A clk reset after the first handshake ends the access with SLVERR, unless its response was already out.
  function automatic bit response_allowed(bit [1:0] resp, bit [1:0] expected, bit either_error, int handshake_edge,
                                          int first_seen_edge);
    bit reset_met = rst_last_low_edge >= handshake_edge;
    if (!reset_met)
      return resp == expected || (either_error && (resp == RESP_SLVERR || resp == RESP_DECERR));
    if (resp == RESP_SLVERR)
      return 1;
    return resp == expected && first_seen_edge <= rst_assert_edge + 16;
  endfunction

  // write one register
  task automatic serve_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                                    input int order, input int ready_delay, input int beat_gap,
                                    output bit [1:0] resp, output bit aborted);
    int aw_edge = -1;
    int w_edge = -1;
    int first_edge;
    int first_seen = -1;
    int waited = 0;
    int gap = $urandom_range(2);
    bit [1:0] expected = write_response(addr, data, strobe);
    bit either_error = !is_mapped(addr) && strobe != 4'hF;
    aborted = 0;
    resp = 0;
    if (beat_gap >= 0)
      gap = beat_gap;

    @(negedge clk);
    while (aclk)
      @(negedge clk);
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = order != ORDER_W_FIRST;
    axi_wvalid = order != ORDER_AW_FIRST;

    // send the address and data beats
    while (aw_edge < 0 || w_edge < 0) begin
      @(posedge aclk);
      if (axi_awvalid && axi_awready === 1'b1)
        aw_edge = cycle + 1;
      if (axi_wvalid && axi_wready === 1'b1)
        w_edge = cycle + 1;
      if (aw_edge >= 0 && w_edge >= 0)
        sb.post_begin(aw_edge > w_edge ? aw_edge : w_edge, 1, addr, data, strobe);
      if (!aresetn) begin
        aborted = 1;
        if (aw_edge >= 0 && w_edge >= 0) begin
          sb.limit_forks(cycle + 9);
          sb.post_end(cycle + 9, 0, 0, 1, 0);
        end
        break;
      end
      // drive inverted beats once they are taken, so that a late capture shows
      @(negedge clk);
      if (aw_edge >= 0) begin
        axi_awvalid = 0;
        axi_awaddr = ~addr;
      end
      if (w_edge >= 0) begin
        axi_wvalid = 0;
        axi_wdata = ~data;
        axi_wstrb = ~strobe;
      end
      if (order == ORDER_AW_FIRST && aw_edge >= 0 && w_edge < 0 && !axi_wvalid) begin
        if (gap == 0)
          axi_wvalid = 1;
        else
          gap--;
      end
      if (order == ORDER_W_FIRST && w_edge >= 0 && aw_edge < 0 && !axi_awvalid) begin
        if (gap == 0)
          axi_awvalid = 1;
        else
          gap--;
      end
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write to 0x%03h: address or data never taken", addr));
        aborted = 1;
        break;
      end
    end

    // take the response
    first_edge = aw_edge < w_edge ? aw_edge : w_edge;
    while (!aborted) begin
      @(posedge aclk);
      if (!aresetn && !(axi_bvalid === 1'b1 && axi_bready)) begin
        aborted = 1;
        sb.limit_forks(cycle + 9);
        sb.post_end(cycle + 9, 0, 0, 1, 0);
        break;
      end
      if (axi_bvalid === 1'b1 && first_seen < 0) begin
        first_seen = cycle + 1;
        sb.limit_forks(first_seen);
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        resp = axi_bresp;
        sb.post_end(first_seen, resp, 0, rst_last_low_edge >= first_edge, 0);
        @(negedge clk);
        axi_bready = 0;
        break;
      end
      @(negedge clk);
      if (first_seen >= 0 || ready_delay == 0) begin
        if (ready_delay > 0)
          ready_delay--;
        else
          axi_bready = 1;
      end
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write to 0x%03h: no response", addr));
        aborted = 1;
        break;
      end
    end

    if (aborted) begin
      @(negedge clk);
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_bready = 0;
    end else if (!response_allowed(resp, expected, either_error, first_edge, first_seen)) begin
      fail($sformatf("AXI write 0x%08h to 0x%03h strobe %b: response %b, expected %b", data, addr, strobe, resp,
                     expected));
    end
  endtask

  // read one register
  task automatic serve_read(input bit [11:0] addr, input int ready_delay, input bit check_data,
                                   output bit [31:0] data, output bit [1:0] resp, output bit aborted);
    int ar_edge = -1;
    int first_seen = -1;
    int waited = 0;
    bit [1:0] expected = read_response(addr);
    aborted = 0;
    resp = 0;
    data = 0;

    @(negedge clk);
    while (aclk)
      @(negedge clk);
    axi_araddr = addr;
    axi_arvalid = 1;

    // send the address beat
    while (ar_edge < 0) begin
      @(posedge aclk);
      if (axi_arready === 1'b1) begin
        ar_edge = cycle + 1;
        if (check_data)
          sb.post_begin(ar_edge, 0, addr, 0, 0);
      end
      if (!aresetn) begin
        aborted = 1;
        if (ar_edge >= 0 && check_data)
          sb.post_end(cycle + 1, 0, 0, 1, 0);
        break;
      end
      @(negedge clk);
      if (ar_edge >= 0) begin
        axi_arvalid = 0;
        axi_araddr = ~addr;
      end
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of 0x%03h: address never taken", addr));
        aborted = 1;
        break;
      end
    end

    // take the response
    while (!aborted) begin
      @(posedge aclk);
      if (!aresetn && !(axi_rvalid === 1'b1 && axi_rready)) begin
        aborted = 1;
        if (check_data)
          sb.post_end(cycle + 1, 0, 0, 1, 0);
        break;
      end
      if (axi_rvalid === 1'b1 && first_seen < 0)
        first_seen = cycle + 1;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        resp = axi_rresp;
        data = axi_rdata;
        if (check_data)
          sb.post_end(first_seen, resp, data, rst_last_low_edge >= ar_edge, 1);
        @(negedge clk);
        axi_rready = 0;
        break;
      end
      @(negedge clk);
      if (first_seen >= 0 || ready_delay == 0) begin
        if (ready_delay > 0)
          ready_delay--;
        else
          axi_rready = 1;
      end
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of 0x%03h: no response", addr));
        aborted = 1;
        break;
      end
    end

    if (aborted) begin
      @(negedge clk);
      axi_arvalid = 0;
      axi_rready = 0;
    end else begin
      if (!response_allowed(resp, expected, 0, ar_edge, first_seen))
        fail($sformatf("AXI read of 0x%03h: response %b, expected %b", addr, resp, expected));
      if (resp != RESP_OKAY && data != 0)
        fail($sformatf("AXI read of 0x%03h: response %b with data 0x%08h, expected 0", addr, resp, data));
    end
  endtask

  // present AW, W and AR in one cycle
  task automatic serve_write_and_read(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] old = sb.model().cfg_read(addr);
    bit [31:0] read_data;
    bit [1:0] read_resp;
    int write_edge = -1;
    int aw_edge = -1;
    int w_edge = -1;
    int ar_edge = -1;
    bit b_done = 0;
    bit r_done = 0;
    int waited = 0;
    @(negedge clk);
    while (aclk)
      @(negedge clk);
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_araddr = addr;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_arvalid = 1;
    axi_bready = 1;
    axi_rready = 1;
    while (!b_done || !r_done) begin
      @(posedge aclk);
      if (axi_awvalid && axi_awready === 1'b1)
        aw_edge = cycle + 1;
      if (axi_wvalid && axi_wready === 1'b1)
        w_edge = cycle + 1;
      if (axi_arvalid && axi_arready === 1'b1)
        ar_edge = cycle + 1;
      if (write_edge < 0 && aw_edge >= 0 && w_edge >= 0) begin
        write_edge = aw_edge > w_edge ? aw_edge : w_edge;
        sb.post_begin(write_edge, 1, addr, data, 4'hF);
      end
      if (axi_bvalid === 1'b1 && !b_done) begin
        b_done = 1;
        sb.post_end(cycle + 1, axi_bresp, 0, 0, 0);
        if (axi_bresp != RESP_OKAY)
          fail($sformatf("write with a read waiting: response %b", axi_bresp));
      end
      if (axi_rvalid === 1'b1 && !r_done) begin
        r_done = 1;
        read_data = axi_rdata;
        read_resp = axi_rresp;
      end
      @(negedge clk);
      if (aw_edge >= 0) begin
        axi_awvalid = 0;
        axi_awaddr = ~addr;
      end
      if (w_edge >= 0) begin
        axi_wvalid = 0;
        axi_wdata = ~data;
        axi_wstrb = 4'h0;
      end
      if (ar_edge >= 0) begin
        axi_arvalid = 0;
        axi_araddr = ~addr;
      end
      if (b_done)
        axi_bready = 0;
      if (r_done)
        axi_rready = 0;
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail("write and read together: no response");
        break;
      end
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    if (read_resp != RESP_OKAY)
      fail($sformatf("read beside a write to 0x%03h: response %b", addr, read_resp));
    if (ar_edge >= write_edge && read_data != data)
      fail($sformatf("read waiting with a write to 0x%03h returned 0x%08h, expected the new 0x%08h", addr,
                     read_data, data));
    if (ar_edge < write_edge && read_data != data && read_data != old)
      fail($sformatf("read beside a write to 0x%03h returned 0x%08h, expected 0x%08h or 0x%08h", addr, read_data,
                     old, data));
  endtask

  // hold a read response while a write runs
  task automatic serve_held_read(input bit [11:0] read_addr, input bit [11:0] write_addr, input bit [31:0] write_data);
    bit [1:0] expected = read_response(read_addr);
    bit [1:0] held_resp;
    bit [31:0] held_data;
    int ar_edge = -1;
    int r_seen = -1;
    int aw_edge = -1;
    int w_edge = -1;
    int write_edge = -1;
    int b_seen = -1;
    bit r_done = 0;
    int waited = 0;

    @(negedge clk);
    while (aclk)
      @(negedge clk);
    axi_araddr = read_addr;
    axi_arvalid = 1;
    axi_rready = 0;

    // take the read address and leave its response waiting
    while (r_seen < 0) begin
      @(posedge aclk);
      if (axi_arvalid && axi_arready === 1'b1) begin
        ar_edge = cycle + 1;
        sb.post_begin(ar_edge, 0, read_addr, 0, 0);
      end
      if (axi_rvalid === 1'b1) begin
        r_seen = cycle + 1;
        held_resp = axi_rresp;
        held_data = axi_rdata;
        sb.post_end(r_seen, held_resp, held_data, 0, 1);
      end
      @(negedge clk);
      if (ar_edge >= 0) begin
        axi_arvalid = 0;
        axi_araddr = ~read_addr;
      end
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("held read of 0x%03h: no response", read_addr));
        axi_arvalid = 0;
        return;
      end
    end
    if (held_resp != expected || (held_resp != RESP_OKAY && held_data != 0))
      fail($sformatf("held read of 0x%03h: response %b with data 0x%08h, expected %b", read_addr, held_resp,
                     held_data, expected));

    // write another register, then take the read response
    // The read response is released after a while even without the write's, because the slave may keep
    // the write back until the read is taken.
    axi_awaddr = write_addr;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;
    waited = 0;
    while (!r_done || b_seen < 0) begin
      @(posedge aclk);
      if (axi_awvalid && axi_awready === 1'b1)
        aw_edge = cycle + 1;
      if (axi_wvalid && axi_wready === 1'b1)
        w_edge = cycle + 1;
      if (write_edge < 0 && aw_edge >= 0 && w_edge >= 0) begin
        write_edge = aw_edge > w_edge ? aw_edge : w_edge;
        sb.post_begin(write_edge, 1, write_addr, write_data, 4'hF);
      end
      if (axi_bvalid === 1'b1 && b_seen < 0) begin
        b_seen = cycle + 1;
        sb.post_end(b_seen, axi_bresp, 0, 0, 0);
        if (axi_bresp != write_response(write_addr, write_data, 4'hF))
          fail($sformatf("write to 0x%03h beside a held read: response %b", write_addr, axi_bresp));
      end
      if (axi_rvalid === 1'b1 && axi_rready && !r_done) begin
        r_done = 1;
        if (axi_rresp !== held_resp || axi_rdata !== held_data)
          fail($sformatf("held read of 0x%03h: response %b data 0x%08h when taken, %b 0x%08h when offered", read_addr,
                         axi_rresp, axi_rdata, held_resp, held_data));
      end
      @(negedge clk);
      if (aw_edge >= 0) begin
        axi_awvalid = 0;
        axi_awaddr = ~write_addr;
      end
      if (w_edge >= 0) begin
        axi_wvalid = 0;
        axi_wdata = ~write_data;
        axi_wstrb = 4'h0;
      end
      if (b_seen >= 0)
        axi_bready = 0;
      axi_rready = !r_done && (b_seen >= 0 || waited > 200);
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("write to 0x%03h beside a held read: no response", write_addr));
        break;
      end
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
  endtask

  // queue accesses for the one process that drives the AXI channels
  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_WRITE_AND_READ = 2;
  localparam int REQUEST_HELD_READ = 3;

  typedef struct {
    int kind;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strobe;
    int order;
    int ready_delay;
    bit check_data;
    int beat_gap;
    bit [11:0] write_addr;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int axi_issued = 0;
  int axi_completed = 0;
  event axi_queued;
  event axi_answered;
  bit [1:0] axi_last_resp;
  bit [31:0] axi_last_data;
  bit axi_last_aborted;

  task automatic axi_request(input int kind, input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                             input int order, input int ready_delay, input bit check_data, output bit [1:0] resp,
                             output bit [31:0] rdata, output bit aborted, input int beat_gap = -1,
                             input bit [11:0] write_addr = 0);
    axi_request_t request;
    int ticket;
    request.kind = kind;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.ready_delay = ready_delay;
    request.check_data = check_data;
    request.beat_gap = beat_gap;
    request.write_addr = write_addr;
    axi_requests.push_back(request);
    ticket = ++axi_issued;
    ->axi_queued;
    while (axi_completed < ticket)
      @(axi_answered);
    resp = axi_last_resp;
    rdata = axi_last_data;
    aborted = axi_last_aborted;
  endtask

  task automatic axi_write_response(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                                    input int order, input int ready_delay, output bit [1:0] resp,
                                    output bit aborted);
    bit [31:0] unused;
    axi_request(REQUEST_WRITE, addr, data, strobe, order, ready_delay, 0, resp, unused, aborted);
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                           input int order = ORDER_TOGETHER, input int ready_delay = 0);
    bit [1:0] resp;
    bit [31:0] unused;
    bit aborted;
    axi_request(REQUEST_WRITE, addr, data, strobe, order, ready_delay, 0, resp, unused, aborted);
  endtask

  task automatic axi_read_response(input bit [11:0] addr, input int ready_delay, input bit check_data,
                                   output bit [31:0] data, output bit [1:0] resp, output bit aborted);
    axi_request(REQUEST_READ, addr, 0, 0, 0, ready_delay, check_data, resp, data, aborted);
  endtask

  task automatic write_and_read(input bit [11:0] addr, input bit [31:0] data);
    bit [1:0] resp;
    bit [31:0] unused;
    bit aborted;
    axi_request(REQUEST_WRITE_AND_READ, addr, data, 4'hF, 0, 0, 0, resp, unused, aborted);
  endtask

  // write with the second beat a given number of aclk cycles after the first
  task automatic split_write(input bit [11:0] addr, input bit [31:0] data, input int order, input int beat_gap,
                             output bit [1:0] resp);
    bit [31:0] unused;
    bit aborted;
    axi_request(REQUEST_WRITE, addr, data, 4'hF, order, 0, 0, resp, unused, aborted, beat_gap);
  endtask

  task automatic held_read_and_write(input bit [11:0] read_addr, input bit [11:0] write_addr, input bit [31:0] data);
    bit [1:0] resp;
    bit [31:0] unused;
    bit aborted;
    axi_request(REQUEST_HELD_READ, read_addr, data, 4'hF, 0, 0, 1, resp, unused, aborted, -1, write_addr);
  endtask

  initial begin
    axi_request_t request;
    forever begin
      while (axi_requests.size() == 0)
        @(axi_queued);
      request = axi_requests.pop_front();
      case (request.kind)
        REQUEST_WRITE:
          serve_write(request.addr, request.data, request.strobe, request.order, request.ready_delay,
                      request.beat_gap, axi_last_resp, axi_last_aborted);
        REQUEST_READ:
          serve_read(request.addr, request.ready_delay, request.check_data, axi_last_data, axi_last_resp,
                     axi_last_aborted);
        REQUEST_HELD_READ:
          serve_held_read(request.addr, request.write_addr, request.data);
        default:
          serve_write_and_read(request.addr, request.data);
      endcase
      axi_completed++;
      ->axi_answered;
    end
  end

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit aborted;
    axi_read_response(addr, 0, 1, data, resp, aborted);
  endtask

  task automatic axi_check_read(input bit [11:0] addr);
    bit [31:0] data;
    axi_read(addr, data);
  endtask

  // access one table entry through TBL_OP
  task automatic table_write(input int bank, input int addr, input bit [63:0] entry);
    axi_write(REG_TBL_ADDR, {21'd0, 3'(bank), 2'd0, 6'(addr)});
    axi_write(REG_TBL_WDATA_LO, entry[31:0]);
    axi_write(REG_TBL_WDATA_HI, entry[63:32]);
    axi_write(REG_TBL_OP, 2);
  endtask

  task automatic table_read(input int bank, input int addr, output bit [63:0] entry);
    bit [31:0] low;
    bit [31:0] high;
    axi_write(REG_TBL_ADDR, {21'd0, 3'(bank), 2'd0, 6'(addr)});
    axi_write(REG_TBL_OP, 1);
    axi_read(REG_TBL_RDATA_LO, low);
    axi_read(REG_TBL_RDATA_HI, high);
    entry = {high, low};
  endtask

  task automatic set_train_ctrl(input bit enable, input int mu, input int leak, input int tap);
    axi_write(REG_TRAIN_CTRL, {18'd0, 2'(tap), 4'(leak), 4'(mu), 3'd0, enable});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_tables_ready();
    int waited = 0;
    while (!(sb.model().tables_ready && sb.model().ready2)) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail("tables-ready never rose in the model");
        break;
      end
    end
    wait_cycles(2);
  endtask

  // read every master entry back, with training off
  task automatic read_back_tables();
    bit [63:0] entry;
    bit [31:0] control = sb.model().cfg_read(REG_TRAIN_CTRL);
    $display("[%0d] read back all master entries", cycle);
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(16);
    axi_write(REG_TRAIN_CTRL, control & ~32'd1);
    wait_cycles(16);
    for (int bank = 0; bank < BANKS; bank++)
      for (int addr = 0; addr < ENTRIES; addr++)
        table_read(bank, addr, entry);
    axi_check_read(REG_SAMPLE_COUNT);
    axi_check_read(REG_WAIT_COUNT);
    $display("[%0d] read back done, %0d samples, %0d waits", cycle, sb.model().sample_count,
             sb.model().wait_count);
  endtask

  // pulse rst_n for the given number of cycles
  task automatic pulse_rst_n(input int length);
    @(negedge clk);
    rst_n = 0;
    repeat (length)
      @(negedge clk);
    rst_n = 1;
  endtask

  // raise scan_en during traffic in bursts of a few cycles
  // Outputs are not compared from the first burst until rst_n is released, because on a netlist every
  // flop holds chain data after a shift. Only the SRAM macro checker judges these cycles.
  task automatic shift_bursts(input int bursts);
    int length;
    @(negedge clk);
    sb.checking = 0;
    for (int burst = 0; burst < bursts; burst++) begin
      length = 4 + $urandom_range(12);
      $display("[%0d] scan_en high for %0d cycles during traffic, burst %0d", cycle, length, burst);
      scan_en = 1;
      repeat (length)
        @(negedge clk);
      scan_en = 0;
      repeat (1 + $urandom_range(5))
        @(negedge clk);
    end
  endtask

  // pulse aresetn for the given number of aclk cycles
  task automatic pulse_aresetn(input int length);
    @(negedge clk);
    while (aclk)
      @(negedge clk);
    aresetn = 0;
    repeat (2 * length)
      @(negedge clk);
    aresetn = 1;
  endtask

  // pulse aresetn while a write response and then a read response wait for their ready
  task automatic reset_axi_held_responses();
    bit [31:0] data;
    bit [1:0] resp;
    bit aborted;
    $display("[%0d] aresetn while a write response is held", cycle);
    fork
      axi_write_response(REG_TBL_WDATA_LO, 32'h0000_5A5A, 4'hF, ORDER_TOGETHER, 40, resp, aborted);
      begin
        wait_cycles(30);
        pulse_aresetn(8);
      end
    join
    $display("[%0d] aresetn while a read response is held", cycle);
    fork
      axi_read_response(REG_ID, 40, 1, data, resp, aborted);
      begin
        wait_cycles(30);
        pulse_aresetn(8);
      end
    join
    axi_check_read(REG_TBL_WDATA_LO);
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    aresetn = 0;
    code_valid = 0;
    code_data = '0;
    ovl_in = '0;
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    scan_en = 0;
    scan_in = '0;
    repeat (24)
      @(negedge clk);
    while (aclk)
      @(negedge clk);
    rst_n = 1;
    aresetn = 1;
    wait_tables_ready();
    $display("[%0d] out of reset, tables ready", cycle);
  endtask

  // send one valid cycle of a single symbol
  task automatic pulse_symbol(input bit [11:0] symbol, input int idle_cycles);
    @(posedge clk);
    traffic_mode = TRAFFIC_MANUAL;
    manual_codes = {8{symbol}};
    manual_valid = 1;
    @(posedge clk);
    manual_valid = 0;
    wait_cycles(idle_cycles);
  endtask

  function automatic bit [63:0] negate_entry(bit [63:0] entry);
    bit [63:0] result;
    for (int c = 0; c < FIELDS; c++)
      result[16 * c +: 16] = 16'(-field_value(entry, c));
    return result;
  endfunction

  // read one statistics window
  // STAT_SEQ is read before and after the other words, so that all of them belong to one window.
  int stat_window_length = 0;
  int stat_write_edge = 0;
  int stat_known_seq = 0;
  int stat_starts [$];

  task automatic check_statistics();
    bit [31:0] seq_before;
    bit [31:0] seq_after;
    bit [31:0] count;
    bit [31:0] x_low;
    bit [31:0] x_high;
    bit [31:0] y_low;
    bit [31:0] y_high;
    int read_edge;
    int start;
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_edge = cycle;
      axi_read(REG_STAT_SEQ, seq_before);
      axi_read(REG_STAT_COUNT, count);
      axi_read(REG_STAT_X_LO, x_low);
      axi_read(REG_STAT_X_HI, x_high);
      axi_read(REG_STAT_Y_LO, y_low);
      axi_read(REG_STAT_Y_HI, y_high);
      axi_read(REG_STAT_SEQ, seq_after);
      if (seq_before == seq_after)
        break;
    end
    if (seq_before != seq_after || seq_before == 0) begin
      $display("[%0d] statistics: window %0d to %0d while reading, skipped", cycle, seq_before, seq_after);
      return;
    end
    if (x_high[31:16] != 0 || y_high[31:16] != 0 || seq_before[31:16] != 0)
      fail("statistics: unused high bits set");
    // Windows follow back to back, so the start found for one window fixes every later one.
    if (stat_known_seq > 0) begin
      int still [$];
      foreach (stat_starts[i]) begin
        start = stat_starts[i] + (int'(seq_before) - stat_known_seq) * stat_window_length;
        if (sb.stat_window_matches(longint'(count), longint'({x_high[15:0], x_low}), longint'({y_high[15:0], y_low}),
                                   stat_window_length, start))
          still.push_back(stat_starts[i]);
      end
      if (still.size() == 0 && sb.stat_unsure(stat_write_edge - 4, cycle)) begin
        $display("[%0d] statistics window %0d: the model copies disagree on its errors, skipped", cycle, seq_before);
        return;
      end
      if (still.size() == 0) begin
        fail($sformatf("statistics window %0d (count %0d, X %0d, Y %0d) is not the window of %0d cycles that follows window %0d",
                       seq_before, count, {x_high[15:0], x_low}, {y_high[15:0], y_low}, stat_window_length,
                       stat_known_seq));
        return;
      end
      stat_starts = still;
    end else begin
      for (start = stat_write_edge - 4; start <= read_edge; start++)
        if (sb.stat_window_matches(longint'(count), longint'({x_high[15:0], x_low}), longint'({y_high[15:0], y_low}),
                                   stat_window_length, start))
          stat_starts.push_back(start);
      if (stat_starts.size() == 0 && sb.stat_unsure(stat_write_edge - 4, cycle)) begin
        $display("[%0d] statistics window %0d: the model copies disagree on its errors, skipped", cycle, seq_before);
        return;
      end
      if (stat_starts.size() == 0) begin
        fail($sformatf("statistics window %0d (count %0d, X %0d, Y %0d) matches no window of %0d cycles",
                       seq_before, count, {x_high[15:0], x_low}, {y_high[15:0], y_low}, stat_window_length));
        return;
      end
      stat_known_seq = seq_before;
    end
    $display("[%0d] statistics window %0d: %0d symbols, fits a window from edge %0d", cycle, seq_before, count,
             stat_starts[0] + (int'(seq_before) - stat_known_seq) * stat_window_length);
  endtask

  task automatic start_statistics(input int length);
    stat_window_length = length;
    stat_known_seq = 0;
    stat_starts.delete();
    stat_write_edge = cycle;
    axi_write(REG_STAT_WINDOW, length);
  endtask

  // sustain random traffic with training, measuring throughput and latency
  task automatic run_workload();
    bit [31:0] value;
    set_train_ctrl(1, 5, 6, 0);
    start_statistics(512);
    valid_percent = 100;
    measuring = 1;
    traffic_mode = TRAFFIC_RANDOM;
    for (int k = 0; k < 6; k++) begin
      wait_cycles(600 + $urandom_range(200));
      case (k % 3)
        0: axi_check_read(REG_SAMPLE_COUNT);
        1: axi_check_read(REG_STATUS);
        default: axi_check_read(REG_WAIT_COUNT);
      endcase
    end
    check_statistics();
    axi_read(REG_STAT_SEQ, value);
    measuring = 0;
    $display("[%0d] workload: %0d valid outputs in %0d cycles, latency %0d", cycle, output_cycles,
             last_output_edge - first_output_edge + 1, latency_max);
    $display("FIGURE symbols_per_cycle %0.3f", 8.0 * output_cycles / (last_output_edge - first_output_edge + 1));
    $display("FIGURE latency_cycles %0d", latency_max);
    read_back_tables();
  endtask

  // train on few symbols, so that samples meet entries in flight
  task automatic run_train_waits();
    bit [11:0] symbol;
    set_train_ctrl(1, 3, 4, 0);
    for (int phase = 0; phase < 4; phase++) begin
      symbol_set.delete();
      for (int k = 0; k < 1 + phase; k++)
        symbol_set.push_back(12'($urandom));
      traffic_mode = TRAFFIC_SET;
      valid_percent = 60 + 10 * phase;
      $display("[%0d] training on %0d symbols", cycle, symbol_set.size());
      wait_cycles(800);
      axi_check_read(REG_WAIT_COUNT);
    end

    // repeat one symbol, so that every sample waits
    symbol = 12'($urandom);
    symbol_set.delete();
    symbol_set.push_back(symbol);
    valid_percent = 100;
    wait_cycles(400);
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(20);
    axi_check_read(REG_SAMPLE_COUNT);
    axi_check_read(REG_WAIT_COUNT);
    if (sb.model().wait_count < 2 * sb.model().sample_count / 3)
      fail("too few waits: the test missed entries in flight");
    read_back_tables();
  endtask

  // access host tables during traffic
  task automatic run_host_collide();
    bit [11:0] symbol;
    bit [63:0] entry;
    bit [5:0] addr;

    // write and read the entry that every sample updates
    set_train_ctrl(1, 4, 3, 0);
    symbol = 12'($urandom);
    addr = symbol[5:0];
    symbol[11:6] = addr;
    symbol_set.delete();
    symbol_set.push_back(symbol);
    traffic_mode = TRAFFIC_SET;
    valid_percent = 100;
    wait_cycles(100);
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("[%0d] host write bank %0d address %0d among samples", cycle, bank, addr);
      table_write(bank, addr, {16'($urandom_range(4000) - 2000), 16'($urandom_range(4000) - 2000),
                               16'($urandom_range(4000) - 2000), 16'($urandom_range(4000) - 2000)});
      table_read(bank, addr, entry);
      wait_cycles($urandom_range(40));
    end
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(20);
    set_train_ctrl(0, 4, 3, 0);

    // write one bank, then read it through every replica
    for (int bank = 0; bank < BANKS; bank++) begin
      addr = 6'($urandom);
      entry = {16'($urandom), 16'($urandom), 16'($urandom), 16'($urandom)};
      $display("[%0d] host write bank %0d address %0d, then every replica through the data path", cycle, bank, addr);
      table_write(bank, addr, entry);
      symbol_set.delete();
      for (int k = 0; k < 4; k++) begin
        symbol = 12'($urandom);
        if (bank % 2 == 0)
          symbol[5:0] = addr;
        else
          symbol[11:6] = addr;
        symbol_set.push_back(symbol);
      end
      traffic_mode = TRAFFIC_SET;
      wait_cycles(40);
      traffic_mode = TRAFFIC_IDLE;
      wait_cycles(4);
    end

    // write an entry right after reading it, then read it again
    for (int k = 0; k < 4; k++) begin
      int bank = $urandom_range(7);
      addr = 6'($urandom);
      table_read(bank, addr, entry);
      table_write(bank, addr, ~entry);
      table_read(bank, addr, entry);
    end
    read_back_tables();
  endtask

  // saturate soft values, errors and LMS updates
  task automatic run_saturation();
    bit [11:0] symbol;
    bit [5:0] addr = 6'($urandom);
    bit [63:0] entry;
    symbol = {addr, addr};

    // drive the sums of one address far out
    table_write(0, addr, {16'sd30000, -16'sd32000, -16'sd32768, 16'sd32700});
    for (int bank = 1; bank < BANKS; bank++)
      table_write(bank, addr, {-16'sd30000, 16'sd30000, 16'sd20000, -16'sd20000});
    set_train_ctrl(1, 0, 0, 0);
    symbol_set.delete();
    symbol_set.push_back(symbol);
    traffic_mode = TRAFFIC_SET;
    valid_percent = 100;
    wait_cycles(300);
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(20);

    // train extreme entries with the largest and smallest step and leak
    set_train_ctrl(0, 0, 0, 0);
    symbol_set.delete();
    for (int k = 0; k < 3; k++) begin
      symbol = 12'($urandom);
      symbol_set.push_back(symbol);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int c = 0; c < FIELDS; c++)
          case ($urandom_range(3))
            0: entry[16 * c +: 16] = 16'h8000;
            1: entry[16 * c +: 16] = 16'h7FFF;
            2: entry[16 * c +: 16] = 16'h8001;
            default: entry[16 * c +: 16] = 16'($urandom);
          endcase
        table_write(bank, symbol[6 * (bank % 2) +: 6], entry);
      end
    end
    for (int phase = 0; phase < 4; phase++) begin
      int mu = phase % 2 == 0 ? 0 : 15;
      int leak = phase < 2 ? 1 : 15;
      set_train_ctrl(1, mu, leak, 0);
      traffic_mode = TRAFFIC_SET;
      valid_percent = 80;
      wait_cycles(300);
      traffic_mode = TRAFFIC_IDLE;
      wait_cycles(20);
      set_train_ctrl(0, mu, leak, 0);
    end
    read_back_tables();
  endtask

  // update +v and -v once each with opposite errors
  task automatic run_leak_mirror();
    bit [63:0] plus [BANKS];
    bit [63:0] minus [BANKS];
    bit [5:0] addr_plus;
    bit [5:0] addr_minus;
    int target;
    int rest;
    for (int round = 0; round < 4; round++) begin
      int mu = round == 0 ? 0 : $urandom_range(15);
      int leak = 1 + $urandom_range(14);
      addr_plus = 6'($urandom);
      addr_minus = ~addr_plus;

      // pick sums that are multiples of 8, away from 0 and 2048
      // Only such sums give exactly opposite errors, because the rounding of eq is not symmetric.
      for (int c = 0; c < FIELDS; c++) begin
        do begin
          target = 8 * ($urandom_range(700) - 350);
        end while (target == 0 || target == 2048 || target == -2048);
        do begin
          rest = target;
          for (int bank = 0; bank < BANKS - 1; bank++) begin
            int value = 8 * ($urandom_range(4000) - 2000);
            plus[bank][16 * c +: 16] = 16'(value);
            rest -= value;
          end
        end while (rest > 32760 || rest < -32760);
        plus[BANKS - 1][16 * c +: 16] = 16'(rest);
      end
      set_train_ctrl(0, mu, leak, 0);
      for (int bank = 0; bank < BANKS; bank++) begin
        table_write(bank, addr_plus, plus[bank]);
        table_write(bank, addr_minus, negate_entry(plus[bank]));
      end
      set_train_ctrl(1, mu, leak, 0);
      $display("[%0d] mirror round %0d: mu %0d leak %0d", cycle, round, mu, leak);
      pulse_symbol({addr_plus, addr_plus}, 16);
      pulse_symbol({addr_minus, addr_minus}, 16);
      traffic_mode = TRAFFIC_IDLE;
      set_train_ctrl(0, mu, leak, 0);
      for (int bank = 0; bank < BANKS; bank++) begin
        table_read(bank, addr_plus, plus[bank]);
        table_read(bank, addr_minus, minus[bank]);
        if (minus[bank] != negate_entry(plus[bank]))
          fail($sformatf("mirror: bank %0d holds 0x%016h at +v and 0x%016h at -v", bank, plus[bank], minus[bank]));
      end
    end
    read_back_tables();
  endtask

  // resweep with a new tap during traffic and training
  task automatic run_resweep();
    set_train_ctrl(1, 4, 5, 0);
    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 90;
    wait_cycles(300);
    for (int tap = 1; tap < 4; tap++) begin
      set_train_ctrl(1, 4, 5, tap);
      wait_cycles(100);
      $display("[%0d] resweep with tap %0d", cycle, tap);
      axi_write(REG_TRAIN_CMD, 1);

      // issue a host write that must wait for the sweep
      table_write($urandom_range(7), $urandom_range(63), {$urandom, $urandom});
      wait_cycles(200);
      axi_check_read(REG_TRAIN_STATUS);
      wait_cycles(300);
    end
    read_back_tables();
  endtask

  // exercise AXI corner cases
  task automatic run_axi_corners();
    bit [31:0] data;
    bit [1:0] resp;
    bit aborted;
    bit [11:0] reserved [] = '{12'h024, 12'h0FC, 12'h12C, 12'h1FC, 12'h200, 12'h7F0, 12'hFFC};
    bit [11:0] registers [] = '{REG_ID, REG_STATUS, REG_STAT_WINDOW, REG_STAT_SEQ, REG_STAT_COUNT, REG_STAT_X_LO,
                                REG_STAT_X_HI, REG_STAT_Y_LO, REG_STAT_Y_HI, REG_TRAIN_CTRL, REG_TRAIN_CMD,
                                REG_TRAIN_STATUS, REG_TBL_ADDR, REG_TBL_WDATA_LO, REG_TBL_WDATA_HI,
                                REG_TBL_RDATA_LO, REG_TBL_RDATA_HI, REG_SAMPLE_COUNT, REG_WAIT_COUNT};
    bit [11:0] writable [] = '{REG_STAT_WINDOW, REG_TRAIN_CTRL, REG_TBL_ADDR, REG_TBL_WDATA_LO, REG_TBL_WDATA_HI};

    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 70;

    // read the reset values
    $display("[%0d] register reset values", cycle);
    foreach (registers[i]) begin
      axi_read(registers[i], data);
      if (is_stat_result(registers[i]) && data != 0)
        fail($sformatf("register 0x%03h reads 0x%08h after reset, expected 0", registers[i], data));
    end

    // vary write order and response delay
    $display("[%0d] write orders and response delays", cycle);
    for (int k = 0; k < 30; k++) begin
      bit [11:0] addr = writable[$urandom_range(writable.size() - 1)];
      data = $urandom;
      if (addr == REG_TRAIN_CTRL)
        data[0] = 0;
      axi_write(addr | 12'($urandom_range(3)), data, 4'hF, $urandom_range(2), $urandom_range(3));
      axi_read_response(addr, $urandom_range(3), 1, data, resp, aborted);
    end

    // write with partial strobes
    $display("[%0d] partial strobes", cycle);
    for (int k = 0; k < 8; k++) begin
      bit [11:0] addr = writable[$urandom_range(writable.size() - 1)];
      axi_write(addr, $urandom, 4'($urandom_range(14)), $urandom_range(2));
      axi_check_read(addr);
    end
    axi_write(REG_TBL_OP, 1, 4'b0001);

    // access reserved and unmapped addresses
    $display("[%0d] addresses outside the map", cycle);
    foreach (reserved[i]) begin
      axi_write(reserved[i], $urandom);
      axi_check_read(reserved[i]);
    end
    axi_write(12'h300, $urandom, 4'b0011);

    // refuse table operations, write read-only registers
    $display("[%0d] refused table operations, read-only registers", cycle);
    axi_write(REG_TBL_OP, 0);
    axi_write(REG_TBL_OP, 3);
    axi_write(REG_TBL_OP, 32'hFFFF_FFFF);
    axi_write(REG_TBL_OP, 32'h0000_0101);
    axi_write(REG_ID, $urandom);
    axi_write(REG_SAMPLE_COUNT, $urandom);
    axi_write(REG_TBL_RDATA_LO, $urandom);
    axi_write(REG_STATUS, $urandom);
    foreach (registers[i])
      axi_check_read(registers[i]);

    // present a write and a read together
    $display("[%0d] write and read together", cycle);
    for (int k = 0; k < 6; k++) begin
      bit [11:0] addr = k % 2 == 1 ? REG_TBL_WDATA_LO : REG_TBL_WDATA_HI;
      data = $urandom;
      write_and_read(addr, data);
    end

    // run table operations
    $display("[%0d] table operations", cycle);
    for (int k = 0; k < 6; k++) begin
      bit [63:0] entry;
      int bank = $urandom_range(7);
      int addr = $urandom_range(63);
      table_write(bank, addr, {$urandom, $urandom});
      table_read(bank, addr, entry);
    end
    axi_check_read(REG_TBL_OP);

    // write while a read response waits
    $display("[%0d] writes while a read response waits", cycle);
    held_read_and_write(REG_ID, REG_TBL_WDATA_LO, $urandom);
    held_read_and_write(reserved[$urandom_range(reserved.size() - 1)], REG_TBL_WDATA_HI, $urandom);
    axi_check_read(REG_TBL_WDATA_LO);
    axi_check_read(REG_TBL_WDATA_HI);
  endtask


  // reset the clk domain alone during an access
  task automatic run_reset_clk();
    bit [31:0] data;
    bit [1:0] resp;
    bit aborted;
    int split_orders [] = '{ORDER_AW_FIRST, ORDER_W_FIRST};
    string answers;
    for (int round = 0; round < 3; round++) begin
      set_train_ctrl(1, 4, 2, 0);
      traffic_mode = TRAFFIC_RANDOM;
      valid_percent = 90;
      wait_cycles(200 + $urandom_range(100));
      $display("[%0d] rst_n during an access, round %0d", cycle, round);
      fork
        begin
          case (round)
            0: axi_write_response(REG_TBL_WDATA_LO, $urandom, 4'hF, ORDER_TOGETHER, 0, resp, aborted);
            1: axi_read_response(REG_SAMPLE_COUNT, 0, 1, data, resp, aborted);
            default: axi_write_response(REG_TBL_OP, 1, 4'hF, ORDER_TOGETHER, 0, resp, aborted);
          endcase
        end
        begin
          wait_cycles(2 + $urandom_range(4));
          pulse_rst_n(8 + $urandom_range(12));
        end
      join
      $display("[%0d] access during rst_n answered %b; rst_n released, next access from the first cycle", cycle,
               resp);

      // start a host access right after the release
      case (round)
        0: axi_check_read(REG_TRAIN_STATUS);
        1: table_write($urandom_range(7), $urandom_range(63), {$urandom, $urandom});
        default: set_train_ctrl(1, 4, 2, 0);
      endcase
      table_write($urandom_range(7), $urandom_range(63), {$urandom, $urandom});
      axi_check_read(REG_TRAIN_CTRL);
      axi_check_read(REG_STAT_WINDOW);
      wait_tables_ready();
      set_train_ctrl(1, 4, 2, 0);
      wait_cycles(300);
    end

    // split a write's beats across rst_n
    foreach (split_orders[i]) begin
      $display("[%0d] write beats split by rst_n, order %0d", cycle, split_orders[i]);
      fork
        split_write(REG_TBL_WDATA_LO, $urandom, split_orders[i], 24, resp);
        begin
          wait_cycles(6);
          pulse_rst_n(8);
        end
      join
      if (resp != RESP_SLVERR)
        fail($sformatf("write split by rst_n answered %b, expected SLVERR", resp));
      axi_check_read(REG_TBL_WDATA_LO);
    end

    // present a read in each cycle around the start of rst_n
    $display("[%0d] reads presented around the start of rst_n", cycle);
    for (int offset = 0; offset < 10; offset++) begin
      fork
        pulse_rst_n(8);
        begin
          wait_cycles(offset);
          axi_read_response(REG_TRAIN_CTRL, 0, 1, data, resp, aborted);
        end
      join
      answers = {answers, $sformatf(" %b", resp)};
      wait_cycles(12);
    end
    $display("[%0d] reads around rst_n answered%s", cycle, answers);
    wait_tables_ready();
    read_back_tables();
  endtask

  // reset the aclk domain alone during an access
  task automatic run_reset_axi();
    bit [31:0] data;
    bit [1:0] resp;
    bit aborted;
    reset_axi_held_responses();
    set_train_ctrl(1, 4, 3, 0);
    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 80;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(100 + $urandom_range(100));
      if (round == 3)
        set_train_ctrl(0, 4, 3, 0);
      $display("[%0d] aresetn during an access, round %0d", cycle, round);
      fork
        begin
          case (round)
            0: axi_write_response(REG_TBL_WDATA_LO, $urandom, 4'hF, ORDER_TOGETHER, 6, resp, aborted);
            1: axi_read_response(REG_STATUS, 6, 1, data, resp, aborted);
            2: axi_write_response(REG_TBL_WDATA_HI, $urandom, 4'hF, ORDER_AW_FIRST, 0, resp, aborted);
            default: axi_write_response(REG_TBL_OP, 1, 4'hF, ORDER_TOGETHER, 0, resp, aborted);
          endcase
        end
        begin
          wait_cycles(3 + $urandom_range(3));
          pulse_aresetn(8 + $urandom_range(4));
        end
      join
      if (aborted)
        $display("[%0d] access dropped by aresetn; next access from the first cycle after the release", cycle);
      else
        $display("[%0d] access answered %b before aresetn reached it", cycle, resp);

      // access again as soon as both domains run
      axi_check_read(REG_TBL_WDATA_LO);
      axi_check_read(REG_TBL_WDATA_HI);
      axi_check_read(REG_TBL_RDATA_LO);
    end
    read_back_tables();
  endtask

  // apply minimum resets from a random state and during a transfer
  task automatic run_reset_min();
    bit [31:0] data;
    bit [1:0] resp;
    bit aborted;
    int length;
    int first_edge;

    // reach a random state
    set_train_ctrl(1, $urandom_range(15), $urandom_range(15), $urandom_range(3));
    start_statistics(64 + $urandom_range(200));
    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 50 + $urandom_range(50);
    wait_cycles(100 + $urandom_range(400));

    $display("[%0d] rst_n alone, 8 cycles", cycle);
    pulse_rst_n(8);
    axi_check_read(REG_TRAIN_CTRL);
    wait_tables_ready();
    wait_cycles(50);

    $display("[%0d] aresetn alone, 8 aclk cycles", cycle);
    pulse_aresetn(8);
    axi_check_read(REG_TRAIN_CTRL);
    wait_cycles(50);

    $display("[%0d] both resets together at their minimum", cycle);
    fork
      pulse_rst_n(8);
      pulse_aresetn(8);
    join
    axi_check_read(REG_TRAIN_CTRL);
    wait_tables_ready();

    // measure one register read
    first_edge = cycle;
    axi_read(REG_TBL_WDATA_LO, data);
    length = cycle - first_edge + 2;
    $display("[%0d] a register read takes %0d cycles; resets in each of them", cycle, length);
    set_train_ctrl(1, 4, 4, 0);
    for (int offset = 0; offset < length; offset++) begin
      fork
        axi_read_response(REG_TRAIN_CTRL, 0, 1, data, resp, aborted);
        begin
          wait_cycles(offset);
          pulse_rst_n(8);
        end
      join
      wait_cycles(12);
      axi_check_read(REG_TRAIN_CTRL);
      if (offset == length / 2) begin
        wait_tables_ready();
        set_train_ctrl(1, 4, 4, 0);
        wait_cycles(40);
      end
    end
    for (int offset = 0; offset < length; offset++) begin
      fork
        axi_write_response(REG_TBL_WDATA_LO, $urandom, 4'hF, ORDER_TOGETHER, 0, resp, aborted);
        begin
          wait_cycles(offset);
          pulse_aresetn(8);
        end
      join
      wait_cycles(24);
      axi_check_read(REG_TBL_WDATA_LO);
    end
    for (int offset = 0; offset < length; offset += 2) begin
      fork
        axi_write_response(REG_TBL_WDATA_HI, $urandom, 4'hF, ORDER_TOGETHER, 0, resp, aborted);
        begin
          wait_cycles(offset);
          fork
            pulse_rst_n(8);
            pulse_aresetn(8);
          join
        end
      join
      wait_cycles(24);
      axi_check_read(REG_TBL_WDATA_HI);
    end
    wait_tables_ready();
    set_train_ctrl(1, 4, 4, 0);
    wait_cycles(100);

    // shift during traffic, then both resets
    shift_bursts(3);
    if ($test$plusargs("macro_check")) begin
      $display("[%0d] macro clock edges checked with scan_en at 1: %0d", cycle, macro_shift_edges);
      if (macro_shift_edges == 0)
        fail("no SRAM macro saw a clock edge with scan_en at 1");
    end
    fork
      pulse_rst_n(8);
      pulse_aresetn(8);
    join
    $display("[%0d] both resets at their minimum after the shift, outputs compared again", cycle);
    axi_check_read(REG_TRAIN_CTRL);
    wait_tables_ready();
    set_train_ctrl(1, 4, 4, 0);
    wait_cycles(300);
    read_back_tables();
  endtask

  // reset the clk domain while a broadcast word is in flight
  // Every window symbol is the same, so every position reads the same entries. The replicas take each
  // broadcast word on the same edge, so the eight positions must agree in every cycle, valid or not.
  task automatic run_reset_broadcast();
    bit [11:0] symbol = 12'($urandom);
    int cut_off = 0;
    traffic_mode = TRAFFIC_MANUAL;
    manual_codes = {8{symbol}};
    manual_valid = 0;
    wait_cycles(12);
    same_symbols = 1;
    $display("[%0d] every window symbol 0x%03h, positions compared in every cycle", cycle, symbol);
    for (int round = 0; round < 8; round++) begin
      set_train_ctrl(1, 2, 0, 0);
      manual_valid = 1;
      wait_cycles(24 + round);
      pulse_rst_n(8);

      // The partitions' reset registers rise at rst_assert_edge + 2, so a word still in the
      // broadcast register after that edge is cut off.
      if (broadcast_after[rst_assert_edge + 2])
        cut_off++;
      $display("[%0d] rst_n round %0d, broadcast word in flight at the partitions' reset: %0d", cycle, round,
               broadcast_after[rst_assert_edge + 2]);
      wait_tables_ready();
    end
    same_symbols = 0;
    if (cut_off == 0)
      fail("no rst_n met a broadcast word in flight");
    read_back_tables();
  endtask

  // check statistics windows, restarts and a reset
  task automatic run_statistics();
    bit [31:0] data;
    set_train_ctrl(1, 4, 0, 0);
    traffic_mode = TRAFFIC_RANDOM;
    valid_percent = 70;
    start_statistics(300);
    for (int k = 0; k < 6; k++) begin
      wait_cycles(k == 0 ? 350 : $urandom_range(400));
      check_statistics();
    end

    // restart with another length, then stop
    start_statistics(197);
    for (int k = 0; k < 4; k++) begin
      wait_cycles(k == 0 ? 250 : $urandom_range(200));
      check_statistics();
    end
    axi_write(REG_STAT_WINDOW, 0);
    wait_cycles(20);
    axi_read(REG_STAT_SEQ, data);
    wait_cycles(400);
    axi_check_read(REG_STAT_WINDOW);
    begin
      bit [31:0] later;
      axi_read(REG_STAT_SEQ, later);
      if (later != data)
        fail($sformatf("statistics went on with STAT_WINDOW 0: STAT_SEQ %0d, then %0d", data, later));
    end

    // reset in mid-window
    start_statistics(200);
    wait_cycles(500);
    $display("[%0d] rst_n in mid-window", cycle);
    pulse_rst_n(10);
    wait_cycles(10);
    for (bit [11:0] addr = REG_STAT_SEQ; addr <= REG_STAT_Y_HI; addr += 4) begin
      axi_read(addr, data);
      if (data != 0)
        fail($sformatf("statistics register 0x%03h holds 0x%08h after reset", addr, data));
    end
    axi_check_read(REG_STAT_WINDOW);
    wait_tables_ready();
    traffic_mode = TRAFFIC_IDLE;
    wait_cycles(12);
    set_train_ctrl(1, 2, 0, 0);
    traffic_mode = TRAFFIC_RANDOM;
    start_statistics(250);
    for (int k = 0; k < 4; k++) begin
      wait_cycles(k == 0 ? 300 : $urandom_range(300));
      check_statistics();
    end
    read_back_tables();
  endtask

  // select the run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    sb = new();
    cycle_limit = 400000;
    $display("run %s, seed %0d", test_name, seed);
    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "train_waits": run_train_waits();
      "host_collide": run_host_collide();
      "saturation": run_saturation();
      "leak_mirror": run_leak_mirror();
      "resweep": run_resweep();
      "axi_corners": run_axi_corners();
      "reset_clk": run_reset_clk();
      "reset_axi": run_reset_axi();
      "reset_min": run_reset_min();
      "reset_broadcast": run_reset_broadcast();
      "statistics": run_statistics();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
