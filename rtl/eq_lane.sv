// Lane partition

module eq_lane
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,
  input  logic [WINDOW_W-1:0]    win_codes,
  input  logic                   win_valid,
  input  logic                   win_ready,
  input  logic [BANKS-1:0]       upd_we,
  input  logic [UPD_ADDR_W-1:0]  upd_addr,
  input  logic [UPD_DATA_W-1:0]  upd_data,
  output logic [LANE_SOFT_W-1:0] soft_data,
  output logic                   soft_valid,
  output logic [LANE_ERR_W-1:0]  err_data,
  output logic                   err_valid,
  output logic                   samp_valid,
  output logic [UPD_ADDR_W-1:0]  samp_addr,
  output logic [SAMP_ERR_W-1:0]  samp_err
);

  logic                                        reset;
  logic [WINDOW_W-1:0]                         window_codes;
  logic                                        window_valid;
  logic                                        window_ready;
  logic                                        update_clock;
  logic [BANKS-1:0]                            update_enable;
  logic [UPD_ADDR_W-1:0]                       update_address;
  logic [UPD_DATA_W-1:0]                       update_data;
  logic [LANE_POSITIONS-1:0][UPD_ADDR_W-1:0]   read_address;
  logic [LANE_POSITIONS-1:0][FIELDS*TREE_W-1:0] sum;
  logic [LANE_SOFT_W-1:0]                      soft_next;
  logic [LANE_ERR_W-1:0]                       error_next;
  logic [6:4]                                  symbol_valid;
  logic [6:4][UPD_ADDR_W-1:0]                  sample_address;
  logic                                        position_select;

  // Leave the chains to the layout
  assign scan_out = '0;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the window
  always_ff @(posedge clk) begin
    window_codes <= win_codes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      window_valid <= win_valid;
      window_ready <= win_ready;
    end
  end

  // Register the broadcast word on its own gated clock
  eq_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (|upd_we),
    .rst     (reset),
    .test_en (scan_en),
    .gclk    (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_address <= upd_addr;
    update_data <= upd_data;
  end

  // Keep the write enables on the free-running clock so that they clear after a write
  always_ff @(posedge clk) begin
    if (reset) begin
      update_enable <= '0;
    end else begin
      update_enable <= upd_we;
    end
  end

  // Address bank 2t + x of position j with symbol j - t
  for (genvar j = 0; j < LANE_POSITIONS; j++) begin : g_address
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      for (genvar x = 0; x < 2; x++) begin : g_polarization
        assign read_address[j][ADDR_W*(2*t+x) +: ADDR_W] =
          window_codes[SYMBOL_W*(j+TAPS-1-t) + POL_W*x +: POL_W];
      end
    end
  end

  // Read and sum each position
  for (genvar j = 0; j < LANE_POSITIONS; j++) begin : g_position
    eq_lane_position u_position (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_address  (read_address[j]),
      .write_enable  (update_enable),
      .write_address (update_address),
      .write_data    (update_data),
      .sum           (sum[j])
    );
  end

  // Slice each component
  for (genvar j = 0; j < LANE_POSITIONS; j++) begin : g_slice_position
    for (genvar c = 0; c < FIELDS; c++) begin : g_component
      eq_slicer u_slicer (
        .sum         (sum[j][TREE_W*c +: TREE_W]),
        .soft_value  (soft_next[SOFT_W*(FIELDS*j+c) +: SOFT_W]),
        .error_value (error_next[ERR_W*(FIELDS*j+c) +: ERR_W])
      );
    end
  end

  // Delay the symbol valid
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_valid <= '0;
    end else begin
      symbol_valid <= {symbol_valid[5:4], window_valid & window_ready};
    end
  end

  // Alternate the sampled position
  always_ff @(posedge clk) begin
    if (reset) begin
      position_select <= 1'b0;
    end else begin
      position_select <= !position_select;
    end
  end

  // Delay the sample addresses to the error
  // Only the position that stage 7 samples is kept. The select toggles on every edge, so three
  // edges later it names the other position. The samples of the first three edges after a reset
  // carry the wrong position's addresses, which is harmless because they are never valid.
  always_ff @(posedge clk) begin
    sample_address[4] <= position_select ? read_address[0] : read_address[1];
    sample_address[5] <= sample_address[4];
    sample_address[6] <= sample_address[5];
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    soft_data <= soft_next;
    err_data <= error_next;
    samp_addr <= sample_address[6];
    samp_err <= position_select ? error_next[SAMP_ERR_W +: SAMP_ERR_W] : error_next[0 +: SAMP_ERR_W];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      soft_valid <= 1'b0;
      err_valid <= 1'b0;
      samp_valid <= 1'b0;
    end else begin
      soft_valid <= symbol_valid[6];
      err_valid <= symbol_valid[6];
      samp_valid <= symbol_valid[6];
    end
  end

  // Check the control state out of reset
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   !$isunknown({window_valid, window_ready, update_enable, symbol_valid, position_select}));

endmodule
