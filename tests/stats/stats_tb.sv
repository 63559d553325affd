// Error statistics at the ports of the top
//
// With training off, the tables stay as the reset sweep writes them: the identity table of tap 0.
// Every code level then lies 64 units of eq[c] from its decision, so every component error is +64
// or -64, and every valid symbol adds exactly 2 * 64^2 = 8192 to the X sum and to the Y sum
// (interface specification, sections Table look-up and sum and Reset sweep and tables-ready).
// The bench drives the codes itself, so it knows which edges the stage 8 register takes a valid
// symbol at (checked against soft_valid, which that register drives). For every window read it
// then checks, from the interface specification's section Error statistics registers:
// - STAT_SEQ has counted the windows that can have ended by the read, and no more;
// - STAT_COUNT is 8 times the valid edges of that window, for a start edge that lies between
//   the handshake and the response of the STAT_WINDOW write, the same start for every window;
// - STAT_X and STAT_Y are 8192 times STAT_COUNT, with the unused bits 0.
// Then STAT_WINDOW 0 must freeze every result, and rst_n in mid-window must clear them.

module stats_tb;

  // register addresses of the reference model
  import eq_model_pkg::*;

  timeunit 1ps;
  timeprecision 10fs;

  localparam realtime HALF_PERIOD = 473.75ps;
  localparam int MAX_EDGES = 40000;
  localparam int AXI_STEPS = 2000;
  localparam int READY_CYCLES = 2000;
  localparam longint SQUARES_PER_SYMBOL = 8192;
  // A window's results appear 5 edges after its last cycle; two edges on each side cover the
  // bench's own edge count at the AXI handshakes.
  localparam int PUBLISH_EDGES = 5;
  localparam int EDGE_SLACK = 2;

  logic         clk = 0;
  logic         aclk = 0;
  logic         rst_n;
  logic         aresetn;
  logic [95:0]  code_data;
  logic         code_valid;
  logic [35:0]  ovl_in;
  wire  [35:0]  ovl_out;
  wire  [255:0] soft_data;
  wire          soft_valid;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready;
  logic         scan_en;
  logic [25:0]  scan_in;
  wire  [25:0]  scan_out;

  bojnice_eq dut (.*);

  // clk edges so far; inputs driven after edge n are taken at edge n + 1
  int  cycle = 0;
  // valid bit that the stage 8 register takes at each edge, from the bench's own codes
  bit  stage8_valid [MAX_EDGES];
  int  valid_percent = 0;
  int  errors = 0;
  int  windows_checked = 0;
  string first_error = "";

  // current window: length, possible start edges, STAT_SEQ before it
  int  window_length = 0;
  int  start_candidates [$];
  int  seq_base = 0;

  // Run aclk at half rate, rising with every second clk edge
  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1;
      aclk = !aclk;
      #HALF_PERIOD;
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $display("ERROR [%0d] %s", cycle, message);
  endfunction

  // Drive the codes between edges; a code taken at edge n + 1 reaches stage 8 at edge n + 8.
  always @(negedge clk) begin
    bit valid;
    valid = rst_n && $urandom_range(99) < valid_percent;
    code_valid <= valid;
    code_data <= {$urandom, $urandom, $urandom};
    ovl_in <= {$urandom, $urandom};
    if (cycle + 8 < MAX_EDGES)
      stage8_valid[cycle + 8] = valid;
    else if (cycle + 8 == MAX_EDGES)
      fail("the run outgrew the bench's edge record");
    // soft_valid is the stage 8 register's valid bit, reset from the fourth edge of rst_n
    if (cycle > 4 && cycle < MAX_EDGES && soft_valid !== stage8_valid[cycle])
      fail($sformatf("soft_valid %b after edge %0d, the bench's codes give %0d", soft_valid, cycle,
                     stage8_valid[cycle]));
  end

  // Stop at the next point where inputs are taken by the following aclk rising edge
  task automatic aclk_setup();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  // One AXI write; the edges of its handshake and of its response bound its landing edge
  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, output int taken_edge,
                           output int response_edge);
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_now;
    bit w_now;
    bit b_now;
    int steps = 0;
    taken_edge = 0;
    response_edge = 0;
    aclk_setup();
    axi_awaddr = addr;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    axi_bready = 1;
    while (!(aw_done && w_done)) begin
      aw_now = axi_awvalid && axi_awready;
      w_now = axi_wvalid && axi_wready;
      aclk_setup();
      if (aw_now) begin
        axi_awvalid = 0;
        aw_done = 1;
      end
      if (w_now) begin
        axi_wvalid = 0;
        w_done = 1;
      end
      if (aw_done && w_done)
        taken_edge = cycle - 1;
      if (++steps > AXI_STEPS) begin
        fail($sformatf("write of 0x%03h not taken in %0d aclk cycles", addr, AXI_STEPS));
        return;
      end
    end
    do begin
      b_now = axi_bvalid;
      aclk_setup();
      if (++steps > AXI_STEPS) begin
        fail($sformatf("no write response for 0x%03h in %0d aclk cycles", addr, AXI_STEPS));
        return;
      end
    end while (!b_now);
    response_edge = cycle - 1;
    axi_bready = 0;
    if (axi_bresp !== 2'b00)
      fail($sformatf("write of 0x%03h answered with %b", addr, axi_bresp));
  endtask

  // One AXI read; the edges of its handshake and of its response bound the edge it samples
  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output int taken_edge,
                          output int response_edge);
    bit ar_now;
    bit r_now;
    bit [31:0] r_data;
    bit [1:0] r_resp;
    int steps = 0;
    data = 0;
    taken_edge = 0;
    response_edge = 0;
    aclk_setup();
    axi_araddr = addr;
    axi_arvalid = 1;
    axi_rready = 1;
    do begin
      ar_now = axi_arvalid && axi_arready;
      aclk_setup();
      if (++steps > AXI_STEPS) begin
        fail($sformatf("read of 0x%03h not taken in %0d aclk cycles", addr, AXI_STEPS));
        return;
      end
    end while (!ar_now);
    taken_edge = cycle - 1;
    axi_arvalid = 0;
    do begin
      r_now = axi_rvalid;
      r_data = axi_rdata;
      r_resp = axi_rresp;
      aclk_setup();
      if (++steps > AXI_STEPS) begin
        fail($sformatf("no read data for 0x%03h in %0d aclk cycles", addr, AXI_STEPS));
        return;
      end
    end while (!r_now);
    response_edge = cycle - 1;
    axi_rready = 0;
    data = r_data;
    if (r_resp !== 2'b00)
      fail($sformatf("read of 0x%03h answered with %b", addr, r_resp));
  endtask

  task automatic read_register(input bit [11:0] addr, output bit [31:0] data);
    int taken;
    int answered;
    axi_read(addr, data, taken, answered);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_tables_ready();
    bit [31:0] status;
    int start = cycle;
    do begin
      read_register(REG_STATUS, status);
      if (cycle - start > READY_CYCLES) begin
        fail($sformatf("tables-ready not set %0d cycles after reset", READY_CYCLES));
        return;
      end
    end while (!status[0]);
  endtask

  // Windows that have published their results by edge `at`, for a start at edge `start`
  function automatic int published(int start, int at);
    int last_edge = at - start - PUBLISH_EDGES + 1;
    return last_edge < window_length ? 0 : last_edge / window_length;
  endfunction

  function automatic longint window_symbols(int start, int index);
    longint symbols = 0;
    for (int e = start + (index - 1) * window_length; e < start + index * window_length; e++)
      if (e >= 0 && e < MAX_EDGES && stage8_valid[e])
        symbols += 8;
    return symbols;
  endfunction

  // Write STAT_WINDOW and note where its first window can start
  task automatic start_window(input int length);
    int taken;
    int answered;
    bit [31:0] data;
    axi_write(REG_STAT_WINDOW, length, taken, answered);
    window_length = length;
    start_candidates.delete();
    for (int e = taken - EDGE_SLACK; e <= answered + EDGE_SLACK; e++)
      start_candidates.push_back(e);
    // a window that ended before the write lands is published within 5 edges of it
    wait_cycles(PUBLISH_EDGES + EDGE_SLACK);
    read_register(REG_STAT_SEQ, data);
    seq_base = data;
    read_register(REG_STAT_WINDOW, data);
    if (data != length)
      fail($sformatf("STAT_WINDOW reads %0d after a write of %0d", data, length));
    $display("[%0d] STAT_WINDOW %0d written, start between edges %0d and %0d, STAT_SEQ %0d", cycle, length,
             start_candidates[0], start_candidates[$], seq_base);
  endtask

  // Read one window's results and check them against every start still possible
  task automatic check_window();
    bit [31:0] seq_before;
    bit [31:0] seq_after;
    bit [31:0] count;
    bit [31:0] x_low;
    bit [31:0] x_high;
    bit [31:0] y_low;
    bit [31:0] y_high;
    int first_taken;
    int first_answered;
    int last_taken;
    int last_answered;
    int index;
    int low;
    int high;
    int kept [$];
    bit timely = 0;
    longint x_sum;
    longint y_sum;
    for (int attempt = 0; attempt < 4; attempt++) begin
      axi_read(REG_STAT_SEQ, seq_before, first_taken, first_answered);
      read_register(REG_STAT_COUNT, count);
      read_register(REG_STAT_X_LO, x_low);
      read_register(REG_STAT_X_HI, x_high);
      read_register(REG_STAT_Y_LO, y_low);
      read_register(REG_STAT_Y_HI, y_high);
      axi_read(REG_STAT_SEQ, seq_after, last_taken, last_answered);
      if (seq_before == seq_after)
        break;
    end
    if (seq_before != seq_after) begin
      fail($sformatf("STAT_SEQ moved during each of four reads of one window's results (%0d to %0d), with windows of %0d cycles",
                     seq_before, seq_after, window_length));
      return;
    end
    if (seq_before[31:16] != 0 || x_high[31:16] != 0 || y_high[31:16] != 0)
      fail("statistics: bits above the defined fields are set");
    index = int'(seq_before[15:0]) - seq_base;
    x_sum = longint'({x_high[15:0], x_low});
    y_sum = longint'({y_high[15:0], y_low});

    // STAT_SEQ was read at some edge between the handshake and the response of its first read
    low = published(start_candidates[$], first_taken - EDGE_SLACK);
    high = published(start_candidates[0], first_answered + EDGE_SLACK);
    if (index < low || index > high) begin
      fail($sformatf("STAT_SEQ %0d at edges %0d to %0d: %0d windows of %0d cycles since the write, expected %0d to %0d",
                     seq_before, first_taken, first_answered, index, window_length, low, high));
      return;
    end
    if (index == 0) begin
      $display("[%0d] no window of %0d cycles has ended yet", cycle, window_length);
      return;
    end

    if (x_sum != SQUARES_PER_SYMBOL * count || y_sum != SQUARES_PER_SYMBOL * count)
      fail($sformatf("window %0d: X %0d and Y %0d for %0d symbols, expected %0d each", seq_before, x_sum, y_sum,
                     count, SQUARES_PER_SYMBOL * count));
    foreach (start_candidates[i]) begin
      int start = start_candidates[i];
      if (index >= published(start, first_taken - EDGE_SLACK) && index <= published(start, first_answered + EDGE_SLACK)) begin
        timely = 1;
        if (window_symbols(start, index) == count)
          kept.push_back(start);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("window %0d counted %0d symbols; from a start at edge %0d to %0d the bench's codes give %0d to %0d%s",
                     seq_before, count, start_candidates[0], start_candidates[$],
                     window_symbols(start_candidates[0], index), window_symbols(start_candidates[$], index),
                     timely ? "" : ", and no start fits the edge of the read"));
      return;
    end
    start_candidates = kept;
    windows_checked++;
    $display("[%0d] window %0d: %0d symbols, X and Y %0d, start edge %0d to %0d", cycle, seq_before, count, x_sum,
             start_candidates[0], start_candidates[$]);
  endtask

  task automatic check_windows(input int checks, input int first_wait, input int most_wait);
    for (int k = 0; k < checks; k++) begin
      wait_cycles(k == 0 ? first_wait : $urandom_range(most_wait));
      check_window();
    end
  endtask

  // STAT_SEQ, STAT_COUNT, STAT_X_LO, STAT_X_HI, STAT_Y_LO, STAT_Y_HI
  task automatic read_results(output bit [31:0] results [6]);
    for (int i = 0; i < 6; i++)
      read_register(REG_STAT_SEQ + 12'(4 * i), results[i]);
  endtask

  task automatic pulse_rst_n(input int length);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
  endtask

  initial begin
    bit [31:0] held [6];
    bit [31:0] later [6];
    bit [31:0] data;
    rst_n = 0;
    aresetn = 0;
    code_valid = 0;
    code_data = '0;
    ovl_in = '0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    scan_en = 0;
    scan_in = '0;
    wait_cycles(20);
    rst_n = 1;
    aresetn = 1;
    wait_tables_ready();
    read_results(held);
    foreach (held[i])
      if (held[i] != 0)
        fail($sformatf("statistics register 0x%03h holds 0x%08h after reset", REG_STAT_SEQ + 12'(4 * i), held[i]));

    // symbols on every cycle: every window counts 8 symbols a cycle
    $display("[%0d] windows of 300 cycles, codes on every cycle", cycle);
    valid_percent = 100;
    wait_cycles(20);
    start_window(300);
    check_windows(6, 350, 400);

    // a restart with another length, codes on 70% of the cycles
    $display("[%0d] restart with 197 cycles, codes on 70%% of the cycles", cycle);
    valid_percent = 70;
    start_window(197);
    check_windows(5, 250, 300);

    // STAT_WINDOW 0 keeps the results and STAT_SEQ as they are
    $display("[%0d] STAT_WINDOW 0", cycle);
    start_window(0);
    read_results(held);
    wait_cycles(700);
    read_results(later);
    foreach (held[i])
      if (later[i] != held[i])
        fail($sformatf("statistics register 0x%03h went from 0x%08h to 0x%08h with STAT_WINDOW 0",
                       REG_STAT_SEQ + 12'(4 * i), held[i], later[i]));

    // rst_n in mid-window clears the results and the window
    $display("[%0d] rst_n in mid-window", cycle);
    valid_percent = 100;
    start_window(250);
    check_windows(2, 300, 100);
    // no symbol in flight when the reset starts or before tables-ready, so that stage 8 follows the
    // bench's codes
    valid_percent = 0;
    wait_cycles(120);
    pulse_rst_n(10);
    wait_cycles(10);
    read_results(later);
    foreach (later[i])
      if (later[i] != 0)
        fail($sformatf("statistics register 0x%03h holds 0x%08h after rst_n", REG_STAT_SEQ + 12'(4 * i), later[i]));
    read_register(REG_STAT_WINDOW, data);
    if (data != 0)
      fail($sformatf("STAT_WINDOW reads %0d after rst_n", data));
    wait_tables_ready();

    // windows after the reset, codes on half of the cycles
    $display("[%0d] windows of 250 cycles after rst_n, codes on 50%% of the cycles", cycle);
    valid_percent = 50;
    start_window(250);
    check_windows(5, 300, 350);

    if (windows_checked < 12 && errors == 0)
      fail($sformatf("only %0d windows were checked", windows_checked));
    if (errors > 0)
      $display("FAIL stats-bench: %0d errors, first: %s", errors, first_error);
    else
      $display("PASS stats-bench: %0d windows checked in %0d cycles", windows_checked, cycle);
    $finish;
  end

  initial begin
    #(2 * HALF_PERIOD * MAX_EDGES);
    $display("FAIL stats-bench: no verdict in %0d cycles", MAX_EDGES);
    $finish;
  end

endmodule
