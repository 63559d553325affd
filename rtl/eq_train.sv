// Training partition

module eq_train
  import eq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [TRAIN_CHAINS-1:0] scan_in,
  output logic [TRAIN_CHAINS-1:0] scan_out,
  input  logic                    samp0_valid,
  input  logic [UPD_ADDR_W-1:0]   samp0_addr,
  input  logic [SAMP_ERR_W-1:0]   samp0_err,
  input  logic                    samp1_valid,
  input  logic [UPD_ADDR_W-1:0]   samp1_addr,
  input  logic [SAMP_ERR_W-1:0]   samp1_err,
  input  logic                    samp2_valid,
  input  logic [UPD_ADDR_W-1:0]   samp2_addr,
  input  logic [SAMP_ERR_W-1:0]   samp2_err,
  input  logic                    samp3_valid,
  input  logic [UPD_ADDR_W-1:0]   samp3_addr,
  input  logic [SAMP_ERR_W-1:0]   samp3_err,
  output logic [BANKS-1:0]        upd0_we,
  output logic [UPD_ADDR_W-1:0]   upd0_addr,
  output logic [UPD_DATA_W-1:0]   upd0_data,
  output logic [BANKS-1:0]        upd1_we,
  output logic [UPD_ADDR_W-1:0]   upd1_addr,
  output logic [UPD_DATA_W-1:0]   upd1_data,
  output logic [BANKS-1:0]        upd2_we,
  output logic [UPD_ADDR_W-1:0]   upd2_addr,
  output logic [UPD_DATA_W-1:0]   upd2_data,
  output logic [BANKS-1:0]        upd3_we,
  output logic [UPD_ADDR_W-1:0]   upd3_addr,
  output logic [UPD_DATA_W-1:0]   upd3_data,
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_wdata,
  output logic                    cfg_ack,
  output logic                    cfg_err,
  output logic [CFG_DATA_W-1:0]   cfg_rdata,
  output logic                    tables_ready
);

  localparam logic [1:0] KIND_SAMPLE     = 2'd0;
  localparam logic [1:0] KIND_HOST_READ  = 2'd1;
  localparam logic [1:0] KIND_HOST_WRITE = 2'd2;
  localparam logic [1:0] KIND_SWEEP      = 2'd3;

  // Tables-ready rises seven edges after the last sweep word enters the accept register: four
  // to the broadcast register, one to the lane register, one to the replica write and one more
  // so that no lane reads the replicas on the edge of the last write.
  localparam int READY_DELAY = 7;

  logic                                  reset;

  logic [LANES-1:0]                      sample_valid;
  logic [LANES-1:0][UPD_ADDR_W-1:0]      sample_address;
  logic [LANES-1:0][SAMP_ERR_W-1:0]      sample_error;
  logic [1:0]                            slot_count;
  logic [1:0]                            slot_group;
  logic [1:0]                            slot_lane;

  logic                                  train_enable;
  logic [3:0]                            train_mu;
  logic [3:0]                            train_leak;
  logic [1:0]                            train_tap;
  logic                                  resweep_write;
  logic                                  host_pending;
  logic                                  host_write;
  logic [ADDR_W-1:0]                     table_address;
  logic [2:0]                            table_bank;
  logic [ENTRY_W-1:0]                    table_data;
  logic [BANKS-1:0]                      bank_select;
  logic                                  host_taken;
  logic                                  read_done;
  logic                                  write_done;

  logic                                  sweep_pending;
  logic                                  sweep_loading;
  logic                                  sweep_hold;
  logic                                  sweep_running;
  logic [ADDR_W-1:0]                     sweep_address;
  logic [2:0]                            sweep_tail;
  logic [1:0]                            sweep_tap;
  logic                                  sweep_start;
  logic                                  drained;

  logic                                  accept_valid;
  logic [1:0]                            accept_kind;
  logic [BANKS-1:0][ADDR_W-1:0]          accept_address;
  logic [SAMP_ERR_W-1:0]                 accept_error;
  logic [ENTRY_W-1:0]                    accept_data;
  logic [2:0]                            accept_bank;
  logic [BANKS-1:0]                      accept_touch;
  logic [BANKS-1:0]                      accept_read;
  logic [BANKS-1:0]                      accept_write;
  logic [BANKS-1:0]                      in_flight;
  logic                                  accept_wait;
  logic                                  accept_issue;
  logic                                  accept_free;
  logic                                  accept_open;
  logic                                  take_sweep;
  logic                                  take_host;
  logic                                  take_sample;

  logic [BANKS-1:0]                      master_read;
  logic [BANKS-1:0][ENTRY_W-1:0]         read_data;

  logic                                  s1_clock;
  logic                                  s1_valid;
  logic [BANKS-1:0]                      s1_write;
  logic [1:0]                            s1_kind;
  logic [BANKS-1:0][ADDR_W-1:0]          s1_address;
  logic [FIELDS-1:0][STEP_SUM_W-1:0]     step_sum;
  logic [FIELDS-1:0][STEP_SUM_W-1:0]     s1_sum;
  logic [ENTRY_W-1:0]                    s1_data;
  logic [2:0]                            s1_bank;
  logic [3:0]                            s1_mu;
  logic [BANKS-1:0][3:0]                 s1_leak;
  logic [BANKS-1:0][ENTRY_W-1:0]         term;
  logic [BANKS-1:0][FIELDS-1:0]          round_up;

  logic                                  s2_clock;
  logic                                  s2_valid;
  logic [BANKS-1:0]                      s2_write;
  logic [1:0]                            s2_kind;
  logic [BANKS-1:0][ADDR_W-1:0]          s2_address;
  logic [FIELDS-1:0][STEP_W-1:0]         s2_step;
  logic [ENTRY_W-1:0]                    s2_data;
  logic [2:0]                            s2_bank;
  logic [BANKS-1:0][ENTRY_W-1:0]         s2_old;
  logic [BANKS-1:0][ENTRY_W-1:0]         s2_term;
  logic [BANKS-1:0][FIELDS-1:0]          s2_round_up;
  logic [BANKS-1:0][ENTRY_W-1:0]         updated;
  logic [BANKS-1:0][ENTRY_W-1:0]         identity;
  logic [BANKS-1:0][ENTRY_W-1:0]         new_entry;

  logic                                  s3_clock;
  logic                                  s3_valid;
  logic [BANKS-1:0]                      s3_write;
  logic [1:0]                            s3_kind;
  logic [BANKS-1:0][ADDR_W-1:0]          s3_address;
  logic [BANKS-1:0][ENTRY_W-1:0]         s3_data;

  logic [LANES-1:0]                      update_clock;
  logic [LANES-1:0][BANKS-1:0]           update_enable;
  logic [LANES-1:0][UPD_ADDR_W-1:0]      update_address;
  logic [LANES-1:0][UPD_DATA_W-1:0]      update_data;

  // Leave the chains to the layout
  assign scan_out = '0;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the lanes' samples
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= {samp3_valid, samp2_valid, samp1_valid, samp0_valid};
    end
  end

  always_ff @(posedge clk) begin
    sample_address <= {samp3_addr, samp2_addr, samp1_addr, samp0_addr};
    sample_error <= {samp3_err, samp2_err, samp1_err, samp0_err};
  end

  // Rotate the lane slot
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
      slot_group <= '0;
    end else begin
      slot_count <= slot_count + 1'b1;
      if (slot_count == 2'd3) begin
        slot_group <= slot_group + 1'b1;
      end
    end
  end

  assign slot_lane = slot_count + slot_group;

  // Serve the registers
  eq_train_regs u_regs (
    .clk           (clk),
    .reset         (reset),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .train_enable  (train_enable),
    .train_mu      (train_mu),
    .train_leak    (train_leak),
    .train_tap     (train_tap),
    .resweep_write (resweep_write),
    .host_pending  (host_pending),
    .host_write    (host_write),
    .table_address (table_address),
    .table_bank    (table_bank),
    .table_data    (table_data),
    .host_taken    (host_taken),
    .read_done     (read_done),
    .read_entry    (s2_old[s2_bank]),
    .write_done    (write_done),
    .tables_ready  (tables_ready),
    .sweep_running (sweep_running),
    .sample_issued (accept_issue && accept_kind == KIND_SAMPLE),
    .accept_waited (accept_wait)
  );

  assign bank_select = BANKS'(1) << table_bank;

  // Sequence the sweep
  // A sweep starts once the accept register and the pipeline are empty. Its words never wait,
  // so a fixed count after the last word marks the replicas complete.
  assign drained = !accept_valid && !s1_valid && !s2_valid && !s3_valid;
  assign sweep_start = sweep_pending && drained && !sweep_hold;
  assign take_sweep = sweep_start || sweep_loading;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_pending <= 1'b1;
      sweep_loading <= 1'b0;
      sweep_hold <= 1'b0;
      sweep_running <= 1'b0;
      sweep_address <= '0;
      sweep_tail <= '0;
      tables_ready <= 1'b0;
    end else begin
      if (take_sweep) begin
        sweep_address <= sweep_address + 1'b1;
      end
      if (sweep_start) begin
        sweep_pending <= 1'b0;
        sweep_loading <= 1'b1;
        sweep_hold <= 1'b1;
        sweep_running <= 1'b1;
        sweep_tail <= '0;
        tables_ready <= 1'b0;
      end else begin
        if (sweep_loading && sweep_address == '1) begin
          sweep_loading <= 1'b0;
          sweep_tail <= 3'd1;
        end else if (sweep_tail == 3'(READY_DELAY)) begin
          sweep_tail <= '0;
        end else if (sweep_tail != '0) begin
          sweep_tail <= sweep_tail + 1'b1;
        end
        if (sweep_tail == 3'(READY_DELAY - 1)) begin
          sweep_hold <= 1'b0;
        end
        if (sweep_tail == 3'(READY_DELAY)) begin
          sweep_running <= 1'b0;
          tables_ready <= 1'b1;
        end
      end
      if (resweep_write) begin
        sweep_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_tap <= train_tap;
    end
  end

  // Compare with writes in flight
  for (genvar b = 0; b < BANKS; b++) begin : g_compare
    assign in_flight[b] = (s1_write[b] && s1_address[b] == accept_address[b])
                       || (s2_write[b] && s2_address[b] == accept_address[b])
                       || (s3_write[b] && s3_address[b] == accept_address[b]);
  end

  assign accept_wait = accept_valid && |(in_flight & accept_touch);

  // Issue unless the request waits
  assign accept_issue = accept_valid && !accept_wait;
  assign accept_free = !accept_valid || accept_issue;

  // Choose the next request
  assign accept_open = !sweep_pending && !sweep_hold;
  assign take_host = accept_open && host_pending;
  assign take_sample = accept_open && !host_pending && train_enable && sample_valid[slot_lane];
  assign host_taken = accept_free && take_host;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid <= 1'b0;
    end else if (accept_free) begin
      accept_valid <= take_sweep || take_host || take_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_free) begin
      if (take_sweep) begin
        accept_kind <= KIND_SWEEP;
        accept_address <= {BANKS{sweep_address}};
        accept_touch <= '1;
        accept_read <= '0;
        accept_write <= '1;
      end else if (take_host) begin
        accept_kind <= host_write ? KIND_HOST_WRITE : KIND_HOST_READ;
        accept_address <= {BANKS{table_address}};
        accept_touch <= bank_select;
        accept_read <= host_write ? '0 : bank_select;
        accept_write <= host_write ? bank_select : '0;
      end else begin
        accept_kind <= KIND_SAMPLE;
        accept_address <= sample_address[slot_lane];
        accept_touch <= '1;
        accept_read <= '1;
        accept_write <= '1;
      end
      accept_error <= take_sample ? sample_error[slot_lane] : '0;
      accept_data <= table_data;
      accept_bank <= table_bank;
    end
  end

  // Read and write the masters
  assign master_read = accept_issue ? accept_read : '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_master
    eq_sram u_master (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (master_read[b]),
      .read_address  (accept_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (s3_write[b]),
      .write_address (s3_address[b]),
      .write_data    (s3_data[b])
    );
  end

  // Issue into stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_write <= '0;
    end else begin
      s1_valid <= accept_issue;
      s1_write <= accept_issue ? accept_write : '0;
    end
  end

  eq_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (accept_valid),
    .rst     (reset),
    .test_en (scan_en),
    .gclk    (s1_clock)
  );

  // Round each error component
  // The step takes two stages, this rounding sum and its shift by mu at the next edge.
  for (genvar c = 0; c < FIELDS; c++) begin : g_round
    eq_lms_round u_round (
      .error (accept_error[ERR_W*c +: ERR_W]),
      .mu    (train_mu),
      .sum   (step_sum[c])
    );
  end

  // Load stage 1 data
  // Each bank takes its own copy of leak, which selects all shifters of that bank.
  always_ff @(posedge s1_clock) begin
    s1_kind <= accept_kind;
    s1_address <= accept_address;
    s1_sum <= step_sum;
    s1_data <= accept_data;
    s1_bank <= accept_bank;
    s1_mu <= train_mu;
    s1_leak <= {BANKS{train_leak}};
  end

  // Shift the old fields by leak
  // The master data arrive early in the cycle, so the shifter runs before the old entries are
  // registered and leaves the next stage only the sum and the saturation.
  for (genvar b = 0; b < BANKS; b++) begin : g_leak
    for (genvar c = 0; c < FIELDS; c++) begin : g_field
      eq_lms_leak u_leak (
        .old      (read_data[b][FIELD_W*c +: FIELD_W]),
        .leak     (s1_leak[b]),
        .term     (term[b][FIELD_W*c +: FIELD_W]),
        .round_up (round_up[b][c])
      );
    end
  end

  // Register the old entries
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_write <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_write <= s1_write;
    end
  end

  eq_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .rst     (reset),
    .test_en (scan_en),
    .gclk    (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_kind <= s1_kind;
    s2_address <= s1_address;
    s2_data <= s1_data;
    s2_bank <= s1_bank;
    s2_old <= read_data;
    s2_term <= term;
    s2_round_up <= round_up;
    for (int c = 0; c < FIELDS; c++) begin
      s2_step[c] <= STEP_W'($signed(s1_sum[c]) >>> s1_mu);
    end
  end

  // Update every field of every bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar c = 0; c < FIELDS; c++) begin : g_field
      eq_lms_field u_field (
        .old      (s2_old[b][FIELD_W*c +: FIELD_W]),
        .term     (s2_term[b][FIELD_W*c +: FIELD_W]),
        .round_up (s2_round_up[b][c]),
        .step     (s2_step[c]),
        .updated  (updated[b][FIELD_W*c +: FIELD_W])
      );
    end
  end

  // Form the identity entries
  for (genvar b = 0; b < BANKS; b++) begin : g_identity
    logic [CODE_W-1:0]  code_i;
    logic [CODE_W-1:0]  code_q;
    logic [FIELD_W-1:0] level_i;
    logic [FIELD_W-1:0] level_q;

    assign code_i = s2_address[b][CODE_W-1:0];
    assign code_q = s2_address[b][ADDR_W-1:CODE_W];
    assign level_i = {3'b000, code_i, 10'd0} - 16'd3584;
    assign level_q = {3'b000, code_q, 10'd0} - 16'd3584;

    always_comb begin
      identity[b] = '0;
      if (sweep_tap == 2'(b / 2)) begin
        identity[b][2*FIELD_W*(b%2) +: 2*FIELD_W] = {level_q, level_i};
      end
    end
  end

  // Choose each new entry by kind
  for (genvar b = 0; b < BANKS; b++) begin : g_new
    always_comb begin
      case (s2_kind)
        KIND_SAMPLE: new_entry[b] = updated[b];
        KIND_SWEEP:  new_entry[b] = identity[b];
        default:     new_entry[b] = s2_data;
      endcase
    end
  end

  assign read_done = s2_valid && s2_kind == KIND_HOST_READ;

  // Register the new entries
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_write <= '0;
    end else begin
      s3_valid <= s2_valid && s2_kind != KIND_HOST_READ;
      s3_write <= s2_write;
    end
  end

  eq_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .rst     (reset),
    .test_en (scan_en),
    .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_kind <= s2_kind;
    s3_address <= s2_address;
    s3_data <= new_entry;
  end

  assign write_done = s3_valid && s3_kind == KIND_HOST_WRITE;

  // Broadcast a copy per lane
  for (genvar l = 0; l < LANES; l++) begin : g_update
    eq_clock_gate u_gate (
      .clk     (clk),
      .enable  (s3_valid),
      .rst     (reset),
      .test_en (scan_en),
      .gclk    (update_clock[l])
    );

    always_ff @(posedge update_clock[l]) begin
      update_address[l] <= s3_address;
      update_data[l] <= s3_data;
    end

    // Keep the enables on the free-running clock so that they clear after a write
    always_ff @(posedge clk) begin
      if (reset) begin
        update_enable[l] <= '0;
      end else begin
        update_enable[l] <= s3_write;
      end
    end
  end

  assign upd0_we = update_enable[0];
  assign upd0_addr = update_address[0];
  assign upd0_data = update_data[0];
  assign upd1_we = update_enable[1];
  assign upd1_addr = update_address[1];
  assign upd1_data = update_data[1];
  assign upd2_we = update_enable[2];
  assign upd2_addr = update_address[2];
  assign upd2_data = update_data[2];
  assign upd3_we = update_enable[3];
  assign upd3_addr = update_address[3];
  assign upd3_data = update_data[3];

  // Check read to write within four edges
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0) $past(master_read[b] && accept_write[b], 3) |-> s3_write[b]);
  end

  // Check that sweep words never wait
  assert property (@(posedge clk) disable iff (reset !== 1'b0) take_sweep |-> accept_free);

  // Check the control state out of reset
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   !$isunknown({accept_valid, s1_valid, s2_valid, s3_valid, s3_write, sweep_pending,
                                sweep_hold, tables_ready, cfg_ack, cfg_err}));

endmodule
