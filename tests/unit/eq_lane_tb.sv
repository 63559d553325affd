// Lane partition unit testbench

// Compare one output after an edge
`define CHECK(NAME, SEEN, WANTED) \
  check(NAME, (SEEN) === (WANTED), $sformatf("%h, expected %h", SEEN, WANTED), n)

module eq_lane_tb;
  import eq_pkg::*;

  localparam int EDGES = 2400;
  localparam int RESET_EDGES = 8;
  localparam int FILL_START = RESET_EDGES + 2;
  localparam int SECOND_RESET = 1500;
  localparam int LATENCY = 4;

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic [LANE_CHAINS-1:0] scan_in;
  logic [LANE_CHAINS-1:0] scan_out;
  logic [WINDOW_W-1:0]    win_codes;
  logic                   win_valid;
  logic                   win_ready;
  logic [BANKS-1:0]       upd_we;
  logic [UPD_ADDR_W-1:0]  upd_addr;
  logic [UPD_DATA_W-1:0]  upd_data;
  logic [LANE_SOFT_W-1:0] soft_data;
  logic                   soft_valid;
  logic [LANE_ERR_W-1:0]  err_data;
  logic                   err_valid;
  logic                   samp_valid;
  logic [UPD_ADDR_W-1:0]  samp_addr;
  logic [SAMP_ERR_W-1:0]  samp_err;

  eq_lane u_lane (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Inputs and expected results by edge
  logic [WINDOW_W-1:0]                        window_at [EDGES + 8];
  logic                                       valid_at [EDGES + 8];
  logic                                       reset_at [EDGES + 8];
  logic [BANKS-1:0]                           we_at [EDGES + 8];
  logic [UPD_ADDR_W-1:0]                      addr_at [EDGES + 8];
  logic [UPD_DATA_W-1:0]                      data_at [EDGES + 8];
  logic                                       known_at [EDGES + 8];
  logic [LANE_SOFT_W-1:0]                     soft_at [EDGES + 8];
  logic [LANE_ERR_W-1:0]                      error_at [EDGES + 8];
  logic [LANE_POSITIONS-1:0][UPD_ADDR_W-1:0]  address_at [EDGES + 8];

  logic [ENTRY_W-1:0] table_model [BANKS][ENTRIES];
  bit                 written [BANKS][ENTRIES];

  int checks = 0;
  int failures = 0;
  int valid_symbols = 0;
  bit select_model = 1'b0;

  // Find the address of bank b = 2t + x for position j
  function automatic logic [ADDR_W-1:0] bank_address(logic [WINDOW_W-1:0] codes, int j, int b);
    int k = j + TAPS - 1 - b / 2;
    return codes[SYMBOL_W*k + POL_W*(b % 2) +: POL_W];
  endfunction

  // Draw a table field, often near a decision level
  function automatic logic [FIELD_W-1:0] random_field();
    case ($urandom_range(3))
      0: return FIELD_W'($urandom);
      1: return FIELD_W'($urandom_range(1200) - 600);
      2: return FIELD_W'($urandom_range(5000) - 2500);
      default: return $urandom_range(1) != 0 ? 16'h7fff : 16'h8000;
    endcase
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // Compute the expected results of one window
  task automatic expect_window(int edge_out, logic [WINDOW_W-1:0] codes);
    known_at[edge_out] = 1'b1;
    for (int j = 0; j < LANE_POSITIONS; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        address_at[edge_out][j][ADDR_W*b +: ADDR_W] = bank_address(codes, j, b);
        known_at[edge_out] &= written[b][bank_address(codes, j, b)];
      end
      for (int c = 0; c < FIELDS; c++) begin
        int sum = 0;
        int eq;
        int decision;
        for (int b = 0; b < BANKS; b++) begin
          sum += int'($signed(table_model[b][bank_address(codes, j, b)][FIELD_W*c +: FIELD_W]));
        end
        eq = (sum + 4) >>> 3;
        decision = sum < -2048 ? -3 : (sum < 0 ? -1 : (sum < 2048 ? 1 : 3));
        soft_at[edge_out][SOFT_W*(FIELDS*j+c) +: SOFT_W] = SOFT_W'(clamp((sum + 16) >>> 5, -128, 127));
        error_at[edge_out][ERR_W*(FIELDS*j+c) +: ERR_W] = ERR_W'(clamp(128 * decision - eq, -512, 511));
      end
    end
  endtask

  task automatic check(string name, bit match, string values, int edge_number);
    checks++;
    if (!match) begin
      failures++;
      if (failures <= 10) begin
        $error("edge %0d: %s is %s", edge_number, name, values);
      end
    end
  endtask

  // Drive the inputs for the next edge
  task automatic drive(int edge_next);
    bit tables_written = edge_next >= FILL_START + ENTRIES;
    rst_n = !((edge_next <= RESET_EDGES)
              || (edge_next > SECOND_RESET && edge_next <= SECOND_RESET + RESET_EDGES));
    for (int k = 0; k < WINDOW_W; k += 32) begin
      win_codes[k +: 32] = $urandom;
    end
    win_valid = $urandom_range(7) != 0;
    win_ready = tables_written && $urandom_range(15) != 0;

    // Fill every entry in order once out of reset, then write at random
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < FIELDS; c++) begin
        upd_data[ENTRY_W*b + FIELD_W*c +: FIELD_W] = random_field();
      end
      if (!tables_written) begin
        upd_addr[ADDR_W*b +: ADDR_W] = ADDR_W'(edge_next - FILL_START);
      end else if ($urandom_range(1) != 0) begin
        upd_addr[ADDR_W*b +: ADDR_W] = bank_address(win_codes, $urandom_range(1), b);
      end else begin
        upd_addr[ADDR_W*b +: ADDR_W] = ADDR_W'($urandom);
      end
    end
    if (edge_next < FILL_START) begin
      upd_we = '0;
    end else if (!tables_written) begin
      upd_we = '1;
    end else begin
      upd_we = $urandom_range(1) != 0 ? BANKS'($urandom) : '0;
    end

    window_at[edge_next] = win_codes;
    valid_at[edge_next] = win_valid & win_ready;
    reset_at[edge_next] = !rst_n;
    we_at[edge_next] = upd_we;
    addr_at[edge_next] = upd_addr;
    data_at[edge_next] = upd_data;
  endtask

  // Reset seen by the lane's registers at an edge
  function automatic bit in_reset(int edge_number);
    return edge_number < 2 || reset_at[edge_number - 1];
  endfunction

  initial begin
    $display("eq_lane_tb: %0d edges, window to soft in %0d edges", EDGES, LATENCY);
    scan_en = 1'b0;
    scan_in = '0;
    for (int n = 0; n < EDGES + 8; n++) begin
      known_at[n] = 1'b0;
    end
    drive(1);

    for (int n = 1; n <= EDGES; n++) begin
      bit valid_expected;
      bit position;
      @(negedge clk);

      // Replica read at this edge, before its writes
      if (n >= 2) begin
        expect_window(n - 1 + LATENCY, window_at[n - 1]);
      end

      // Replica writes at this edge
      if (n >= 2 && !in_reset(n - 1)) begin
        for (int b = 0; b < BANKS; b++) begin
          if (we_at[n - 1][b]) begin
            table_model[b][addr_at[n - 1][ADDR_W*b +: ADDR_W]] = data_at[n - 1][ENTRY_W*b +: ENTRY_W];
            written[b][addr_at[n - 1][ADDR_W*b +: ADDR_W]] = 1'b1;
          end
        end
      end

      // Valid after the window register and four more edges
      valid_expected = n > LATENCY && valid_at[n - LATENCY];
      for (int k = n - LATENCY; k <= n; k++) begin
        valid_expected &= !in_reset(k);
      end

      // Position select seen at this edge
      position = select_model;
      select_model = in_reset(n) ? 1'b0 : !select_model;

      if (n >= 2) begin
        `CHECK("soft_valid", soft_valid, valid_expected);
        `CHECK("err_valid", err_valid, valid_expected);
        `CHECK("samp_valid", samp_valid, valid_expected);
        `CHECK("scan_out", scan_out, LANE_CHAINS'(0));
      end
      if (known_at[n]) begin
        `CHECK("soft_data", soft_data, soft_at[n]);
        `CHECK("err_data", err_data, error_at[n]);
      end
      if (known_at[n] && valid_expected) begin
        valid_symbols++;
        `CHECK("samp_addr", samp_addr, address_at[n][position]);
        `CHECK("samp_err", samp_err, error_at[n][SAMP_ERR_W*position +: SAMP_ERR_W]);
      end

      if (n % 500 == 0) begin
        $display("eq_lane_tb: edge %0d, %0d valid symbols, %0d checks, %0d failures",
                 n, valid_symbols, checks, failures);
      end
      drive(n + 1);
    end

    $display("eq_lane_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0 || valid_symbols < EDGES / 2) begin
      $fatal(1, "eq_lane_tb: FAIL");
    end
    $display("eq_lane_tb: PASS");
    $finish;
  end

endmodule
