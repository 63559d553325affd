// Reset X check of the top

module xcheck_tb;

  timeunit 1ps;
  timeprecision 10fs;

  localparam realtime HALF_PERIOD = 473.75ps;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;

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

  int    cycle = 0;
  bit    released = 0;
  bit    code_driven = 0;
  int    clk_checks = 0;
  int    aclk_checks = 0;
  int    ovl_checks = 0;
  int    soft_checks = 0;
  int    failures = 0;
  string first_failure;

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

  function automatic void unknown(string name);
    if (failures == 0) begin
      first_failure = $sformatf("%s unknown at clk cycle %0d", name, cycle);
    end
    if (failures < REPORT_LIMIT) begin
      $error("%s unknown at clk cycle %0d", name, cycle);
    end
    failures++;
  endfunction

  // Check the clk outputs between edges
  always @(negedge clk) begin
    if (released) begin
      clk_checks++;
      if ($isunknown(soft_valid)) begin
        unknown("soft_valid");
      end
      if (code_driven) begin
        ovl_checks++;
        if ($isunknown(ovl_out)) begin
          unknown("ovl_out");
        end
      end
      if (soft_valid === 1'b1) begin
        soft_checks++;
        if ($isunknown(soft_data)) begin
          unknown("soft_data");
        end
      end
    end
  end

  // Check the AXI outputs while aclk is high
  always @(negedge clk) begin
    if (released && aclk) begin
      aclk_checks++;
      if ($isunknown(axi_awready)) begin
        unknown("axi_awready");
      end
      if ($isunknown(axi_wready)) begin
        unknown("axi_wready");
      end
      if ($isunknown(axi_arready)) begin
        unknown("axi_arready");
      end
      if ($isunknown(axi_bvalid)) begin
        unknown("axi_bvalid");
      end
      if ($isunknown(axi_rvalid)) begin
        unknown("axi_rvalid");
      end
    end
  end

  initial begin
    // Assert both resets with every valid low and the data unknown
    rst_n = 0;
    aresetn = 0;
    code_valid = 0;
    code_data = 'x;
    ovl_in = 'x;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_araddr = 'x;
    scan_en = 0;
    scan_in = '0;
    $display("xcheck: both resets asserted, registers from X");

    // Hold assertions off until the reset reaches every register
    // Their disable condition is itself unknown for the first edges.
    $assertoff(0, dut);

    // Release each reset after its minimum length
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        $asserton(0, dut);
        $display("xcheck: rst_n released after %0d clk edges", RESET_CYCLES);
      end
      begin
        repeat (RESET_CYCLES) @(posedge aclk);
        @(negedge clk);
        aresetn = 1;
        $display("xcheck: aresetn released after %0d aclk edges", RESET_CYCLES);
      end
    join
    released = 1;

    // Stream random codes
    repeat (RUN_CYCLES) begin
      code_data = {$urandom, $urandom, $urandom};
      ovl_in = {$urandom, $urandom};
      code_valid = 1;
      @(negedge clk);
      code_driven = 1;
    end
    $display("xcheck: %0d clk and %0d aclk cycles checked, soft_valid high in %0d", clk_checks, aclk_checks,
             soft_checks);

    if (soft_checks == 0 && failures == 0) begin
      first_failure = $sformatf("soft_valid never rose in %0d cycles, so soft_data went unchecked", RUN_CYCLES);
      $error("%s", first_failure);
      failures++;
    end
    if (failures > 0) begin
      $display("FAIL xcheck: %s (%0d unknown samples)", first_failure, failures);
    end else begin
      $display("PASS xcheck: control outputs known over %0d clk and %0d aclk cycles, ovl_out over %0d, soft_data over %0d valid cycles",
               clk_checks, aclk_checks, ovl_checks, soft_checks);
    end
    $finish;
  end

endmodule
