// Bojnice-EQ reference model

package eq_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int POSITIONS = 8;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int ENTRIES = 64;
  localparam int FIELDS = 4;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_STAT_WINDOW = 12'h008;
  localparam bit [11:0] REG_STAT_SEQ = 12'h00C;
  localparam bit [11:0] REG_STAT_COUNT = 12'h010;
  localparam bit [11:0] REG_STAT_X_LO = 12'h014;
  localparam bit [11:0] REG_STAT_X_HI = 12'h018;
  localparam bit [11:0] REG_STAT_Y_LO = 12'h01C;
  localparam bit [11:0] REG_STAT_Y_HI = 12'h020;
  localparam bit [11:0] REG_TRAIN_CTRL = 12'h100;
  localparam bit [11:0] REG_TRAIN_CMD = 12'h104;
  localparam bit [11:0] REG_TRAIN_STATUS = 12'h108;
  localparam bit [11:0] REG_TBL_ADDR = 12'h10C;
  localparam bit [11:0] REG_TBL_WDATA_LO = 12'h110;
  localparam bit [11:0] REG_TBL_WDATA_HI = 12'h114;
  localparam bit [11:0] REG_TBL_OP = 12'h118;
  localparam bit [11:0] REG_TBL_RDATA_LO = 12'h11C;
  localparam bit [11:0] REG_TBL_RDATA_HI = 12'h120;
  localparam bit [11:0] REG_SAMPLE_COUNT = 12'h124;
  localparam bit [11:0] REG_WAIT_COUNT = 12'h128;

  localparam bit [31:0] ID_VALUE = 32'h4245_5130;
  localparam bit [31:0] TRAIN_CTRL_RESET = 32'h0000_0040;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  localparam bit [1:0] KIND_SAMPLE = 2'd0;
  localparam bit [1:0] KIND_HOST_READ = 2'd1;
  localparam bit [1:0] KIND_HOST_WRITE = 2'd2;
  localparam bit [1:0] KIND_SWEEP = 2'd3;

  // pipeline records
  typedef struct packed {
    bit valid;
    bit [255:0] soft_bits;
    bit [319:0] err;
    bit [383:0] addr;
  } symbol_t;

  typedef struct packed {
    bit valid;
    bit [47:0] addr;
    bit [39:0] err;
  } sample_t;

  typedef struct packed {
    bit valid;
    bit [1:0] kind;
    bit [47:0] addr;
    bit [39:0] err;
    bit [2:0] bank;
    bit [63:0] entry;
    bit last_word;
  } request_t;

  typedef struct packed {
    bit valid;
    bit [1:0] kind;
    bit [7:0] we;
    bit [47:0] addr;
    bit [511:0] data;
    bit [63:0] read_entry;
    bit last_word;
  } update_t;

  // address decode
  function automatic bit [11:0] word_address(bit [11:0] addr);
    return {addr[11:2], 2'b00};
  endfunction

  function automatic bit is_mapped(bit [11:0] addr);
    bit [11:0] word = word_address(addr);
    return (word <= REG_STAT_Y_HI) || (word >= REG_TRAIN_CTRL && word <= REG_WAIT_COUNT);
  endfunction

  function automatic bit is_stat_result(bit [11:0] addr);
    bit [11:0] word = word_address(addr);
    return word >= REG_STAT_SEQ && word <= REG_STAT_Y_HI;
  endfunction

  function automatic bit is_writable(bit [11:0] addr);
    bit [11:0] word = word_address(addr);
    return word == REG_STAT_WINDOW || word == REG_TRAIN_CTRL || word == REG_TRAIN_CMD
        || word == REG_TBL_ADDR || word == REG_TBL_WDATA_LO || word == REG_TBL_WDATA_HI
        || word == REG_TBL_OP;
  endfunction

  // expected responses
  // An unmapped write with a low strobe may answer either error, so the caller allows both.
  function automatic bit [1:0] write_response(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe);
    if (!is_mapped(addr))
      return RESP_DECERR;
    if (strobe != 4'hF)
      return RESP_SLVERR;
    if (word_address(addr) == REG_TBL_OP && data != 32'd1 && data != 32'd2)
      return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  function automatic bit [1:0] read_response(bit [11:0] addr);
    return is_mapped(addr) ? RESP_OKAY : RESP_DECERR;
  endfunction

  // table arithmetic
  function automatic int level(int code);
    return 512 * (2 * code - 7);
  endfunction

  function automatic int field_value(bit [63:0] entry, int component);
    return int'($signed(entry[16 * component +: 16]));
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic bit [63:0] identity_entry(int bank, int addr, int tap);
    bit [63:0] entry = '0;
    int tap_of_bank = bank / 2;
    int polarization = bank % 2;
    bit [15:0] level_i = 16'(level(addr % 8));
    bit [15:0] level_q = 16'(level(addr / 8));
    if (tap_of_bank == tap) begin
      entry[32 * polarization +: 16] = level_i;
      entry[32 * polarization + 16 +: 16] = level_q;
    end
    return entry;
  endfunction

  function automatic int equalized(int sum);
    return (sum + 4) >>> 3;
  endfunction

  function automatic int soft_value(int sum);
    return clamp((sum + 16) >>> 5, -128, 127);
  endfunction

  function automatic int decision(int sum);
    if (sum < -2048)
      return -3;
    if (sum < 0)
      return -1;
    if (sum < 2048)
      return 1;
    return 3;
  endfunction

  function automatic int error_value(int sum);
    return clamp(128 * decision(sum) - equalized(sum), -512, 511);
  endfunction

  function automatic int lms_field(int old, int err, int mu, int leak);
    int d = 8 * err;
    int delta;
    int leak_term;
    int magnitude;
    if (mu == 0) begin
      delta = d;
    end else begin
      magnitude = ((d < 0 ? -d : d) + (1 << (mu - 1))) >> mu;
      delta = d < 0 ? -magnitude : magnitude;
    end
    if (leak == 0)
      leak_term = 0;
    else
      leak_term = old < 0 ? -((-old) >> leak) : (old >> leak);
    return clamp(old - leak_term + delta, -32767, 32767);
  endfunction

  function automatic bit [63:0] lms_entry(bit [63:0] old, bit [39:0] err, int mu, int leak);
    bit [63:0] entry;
    for (int c = 0; c < FIELDS; c++)
      entry[16 * c +: 16] = 16'(lms_field(field_value(old, c), int'($signed(err[10 * c +: 10])), mu, leak));
    return entry;
  endfunction

  // cycle model of the slice
  class eq_slice_model;

    // reset chain, 1 when out of reset
    bit sync_first;
    bit sync_second;
    bit reset_stage1;
    bit reset_stage2;
    bit partition_run;

    // top data path
    bit [95:0] code_reg;
    bit valid1;
    bit [95:0] codes_delayed;
    bit [35:0] overlap_reg;
    bit valid2;
    bit ready2;

    // lanes
    bit [131:0] window;
    bit window_valid;
    bit window_ready;
    symbol_t stage4;
    symbol_t stage5;
    symbol_t stage6;
    symbol_t stage7;
    bit position_select;
    sample_t lane_sample [LANES];
    update_t lane_update;

    // top outputs
    bit [255:0] soft_data;
    bit soft_valid;
    bit [319:0] stat_err;
    bit stat_valid;

    // training
    sample_t train_sample [LANES];
    bit [1:0] slot_count;
    bit [1:0] slot_group;
    request_t accept;
    update_t pipe [3];
    update_t train_update;
    bit last_word_written;
    bit tables_ready;
    bit sweep_active;
    bit sweep_running;
    bit [5:0] sweep_word;
    bit [1:0] sweep_tap;
    bit resweep_pending;
    bit host_pending;
    bit host_done;
    request_t host_request;

    // training registers
    bit train_enable;
    bit [3:0] train_mu;
    bit [3:0] train_leak;
    bit [1:0] train_tap;
    bit [5:0] table_addr;
    bit [2:0] table_bank;
    bit [31:0] wdata_lo;
    bit [31:0] wdata_hi;
    bit [31:0] rdata_lo;
    bit [31:0] rdata_hi;
    bit [31:0] sample_count;
    bit [31:0] wait_count;

    // top registers
    bit [23:0] stat_window;

    // tables, with content hashes
    bit [63:0] master [BANKS][ENTRIES];
    bit [63:0] replica [BANKS][ENTRIES];
    longint unsigned master_hash;
    longint unsigned replica_hash;

    // register write landing at the next edge
    bit cfg_pending;
    bit [11:0] cfg_addr;
    bit [31:0] cfg_data;

    // hypothesis bookkeeping
    int applied_access;
    bit [31:0] read_values [$];

    function new();
      clear_tables();
      reset_partition();
      reset_top();
      applied_access = -1;
    endfunction

    function eq_slice_model clone();
      eq_slice_model copy = new this;
      return copy;
    endfunction

    // clear the tables
    // The tables hold unknown data from reset until the sweep, so every copy clears them alike.
    function void clear_tables();
      for (int b = 0; b < BANKS; b++)
        for (int a = 0; a < ENTRIES; a++) begin
          master[b][a] = '0;
          replica[b][a] = '0;
        end
      master_hash = 0;
      replica_hash = 0;
    endfunction

    function void reset_top();
      valid1 = 0;
      valid2 = 0;
      ready2 = 0;
      soft_valid = 0;
      stat_valid = 0;
      stat_window = '0;
    endfunction

    function void reset_partition();
      window_valid = 0;
      window_ready = 0;
      stage4.valid = 0;
      stage5.valid = 0;
      stage6.valid = 0;
      stage7.valid = 0;
      position_select = 0;
      lane_update = '0;
      for (int l = 0; l < LANES; l++) begin
        lane_sample[l] = '0;
        train_sample[l] = '0;
      end
      slot_count = 0;
      slot_group = 0;
      accept = '0;
      for (int s = 0; s < 3; s++)
        pipe[s] = '0;
      train_update = '0;
      last_word_written = 0;
      tables_ready = 0;
      sweep_active = 1;
      sweep_running = 0;
      sweep_word = 0;
      sweep_tap = 0;
      resweep_pending = 0;
      host_pending = 0;
      host_request = '0;
      train_enable = TRAIN_CTRL_RESET[0];
      train_mu = TRAIN_CTRL_RESET[7:4];
      train_leak = TRAIN_CTRL_RESET[11:8];
      train_tap = TRAIN_CTRL_RESET[13:12];
      table_addr = 0;
      table_bank = 0;
      wdata_lo = 0;
      wdata_hi = 0;
      rdata_lo = 0;
      rdata_hi = 0;
      sample_count = 0;
      wait_count = 0;
    endfunction

    // hash one entry
    // Every nonzero entry adds its own mixed value, so equal tables give equal hashes.
    function longint unsigned entry_hash(int bank, int addr, bit [63:0] data);
      longint unsigned value;
      if (data == 0)
        return 0;
      value = data ^ (64'(bank * 64 + addr + 1) * 64'h9E37_79B9_7F4A_7C15);
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    function void write_master(update_t update);
      for (int b = 0; b < BANKS; b++)
        if (update.we[b]) begin
          int addr = int'(update.addr[6 * b +: 6]);
          master_hash ^= entry_hash(b, addr, master[b][addr]) ^ entry_hash(b, addr, update.data[64 * b +: 64]);
          master[b][addr] = update.data[64 * b +: 64];
        end
    endfunction

    function void write_replica(update_t update);
      for (int b = 0; b < BANKS; b++)
        if (update.we[b]) begin
          int addr = int'(update.addr[6 * b +: 6]);
          replica_hash ^= entry_hash(b, addr, replica[b][addr]) ^ entry_hash(b, addr, update.data[64 * b +: 64]);
          replica[b][addr] = update.data[64 * b +: 64];
        end
    endfunction

    // read every position's eight banks and slice the sums
    function symbol_t look_up(bit [131:0] codes, bit valid);
      symbol_t result;
      result.valid = valid;
      for (int p = 0; p < POSITIONS; p++) begin
        int sum [FIELDS];
        for (int c = 0; c < FIELDS; c++)
          sum[c] = 0;
        for (int t = 0; t < 4; t++)
          for (int x = 0; x < 2; x++) begin
            int b = 2 * t + x;
            bit [5:0] addr = codes[12 * (p - t + 3) + 6 * x +: 6];
            result.addr[48 * p + 6 * b +: 6] = addr;
            for (int c = 0; c < FIELDS; c++)
              sum[c] += field_value(replica[b][addr], c);
          end
        for (int c = 0; c < FIELDS; c++) begin
          result.soft_bits[32 * p + 8 * c +: 8] = 8'(soft_value(sum[c]));
          result.err[40 * p + 10 * c +: 10] = 10'(error_value(sum[c]));
        end
      end
      return result;
    endfunction

    // compare a request with the writes in flight
    function bit conflicts(request_t request);
      for (int s = 0; s < 3; s++) begin
        if (!pipe[s].valid)
          continue;
        for (int b = 0; b < BANKS; b++) begin
          bit touches;
          if (request.kind == KIND_SAMPLE || request.kind == KIND_SWEEP)
            touches = 1;
          else
            touches = int'(request.bank) == b;
          if (touches && pipe[s].we[b] && pipe[s].addr[6 * b +: 6] == request.addr[6 * b +: 6])
            return 1;
        end
      end
      return 0;
    endfunction

    // issue a request, reading the masters as they stand before this edge
    function update_t issue(request_t request);
      update_t update = '0;
      update.valid = 1;
      update.kind = request.kind;
      update.addr = request.addr;
      update.last_word = request.last_word;
      case (request.kind)
        KIND_SAMPLE: begin
          update.we = '1;
          for (int b = 0; b < BANKS; b++)
            update.data[64 * b +: 64] = lms_entry(master[b][request.addr[6 * b +: 6]], request.err, int'(train_mu),
                                                        int'(train_leak));
        end
        KIND_HOST_READ: begin
          update.we = '0;
          update.read_entry = master[request.bank][request.addr[6 * request.bank +: 6]];
        end
        KIND_HOST_WRITE: begin
          update.we = '0;
          update.we[request.bank] = 1;
          update.data[64 * request.bank +: 64] = request.entry;
        end
        KIND_SWEEP: begin
          update.we = '1;
          for (int b = 0; b < BANKS; b++)
            update.data[64 * b +: 64] = identity_entry(b, int'(request.addr[5:0]), int'(sweep_tap));
        end
      endcase
      return update;
    endfunction

    function request_t sweep_request();
      request_t request = '0;
      request.valid = 1;
      request.kind = KIND_SWEEP;
      for (int b = 0; b < BANKS; b++)
        request.addr[6 * b +: 6] = sweep_word;
      request.last_word = sweep_word == 6'd63;
      return request;
    endfunction

    function request_t sample_request(sample_t sample);
      request_t request = '0;
      request.valid = 1;
      request.kind = KIND_SAMPLE;
      request.addr = sample.addr;
      request.err = sample.err;
      return request;
    endfunction

    // write a register at the next edge
    function void cfg_write(bit [11:0] addr, bit [31:0] data);
      cfg_pending = 1;
      cfg_addr = word_address(addr);
      cfg_data = data;
    endfunction

    function void apply_cfg(bit top_run, bit part_run);
      if (cfg_addr == REG_STAT_WINDOW && top_run)
        stat_window = cfg_data[23:0];
      if (!part_run)
        return;
      case (cfg_addr)
        REG_TRAIN_CTRL: begin
          train_enable = cfg_data[0];
          train_mu = cfg_data[7:4];
          train_leak = cfg_data[11:8];
          train_tap = cfg_data[13:12];
        end
        REG_TRAIN_CMD:
          if (cfg_data[0])
            resweep_pending = 1;
        REG_TBL_ADDR: begin
          table_addr = cfg_data[5:0];
          table_bank = cfg_data[10:8];
        end
        REG_TBL_WDATA_LO:
          wdata_lo = cfg_data;
        REG_TBL_WDATA_HI:
          wdata_hi = cfg_data;
        REG_TBL_OP:
          if (cfg_data == 32'd1 || cfg_data == 32'd2) begin
            host_pending = 1;
            host_done = 0;
            host_request = '0;
            host_request.valid = 1;
            host_request.kind = cfg_data == 32'd1 ? KIND_HOST_READ : KIND_HOST_WRITE;
            host_request.bank = table_bank;
            host_request.addr[6 * table_bank +: 6] = table_addr;
            host_request.entry = {wdata_hi, wdata_lo};
          end
        default: ;
      endcase
    endfunction

    // write a register at once
    function void apply_now(bit [11:0] addr, bit [31:0] data);
      cfg_write(addr, data);
      apply_cfg(reset_stage2, partition_run);
      cfg_pending = 0;
    endfunction

    // find whether anything can reach the masters
    function bit quiet();
      return partition_run && !train_enable && !accept.valid && !pipe[0].valid && !pipe[1].valid && !pipe[2].valid
          && !host_pending && !resweep_pending && !sweep_active && !sweep_running && tables_ready;
    endfunction

    // run a host read at once
    // While quiet, a host read changes nothing but its read data, whenever it runs.
    function void host_read_now();
      if (!partition_run)
        return;
      {rdata_hi, rdata_lo} = master[table_bank][table_addr];
      host_done = 1;
    endfunction

    function bit [31:0] cfg_read(bit [11:0] addr);
      case (word_address(addr))
        REG_ID: return ID_VALUE;
        REG_STATUS: return {31'd0, tables_ready};
        REG_STAT_WINDOW: return {8'd0, stat_window};
        REG_TRAIN_CTRL: return {18'd0, train_tap, train_leak, train_mu, 3'd0, train_enable};
        REG_TRAIN_STATUS: return {30'd0, sweep_running, tables_ready};
        REG_TBL_ADDR: return {21'd0, table_bank, 2'd0, table_addr};
        REG_TBL_WDATA_LO: return wdata_lo;
        REG_TBL_WDATA_HI: return wdata_hi;
        REG_TBL_RDATA_LO: return rdata_lo;
        REG_TBL_RDATA_HI: return rdata_hi;
        REG_SAMPLE_COUNT: return sample_count;
        REG_WAIT_COUNT: return wait_count;
        default: return 32'd0;
      endcase
    endfunction

    // advance one clk edge with the inputs sampled at it
    function void step(bit rst_n, bit code_valid, bit [95:0] code_data, bit [35:0] ovl_in);
      bit top_run = reset_stage2;
      bit part_run = partition_run;
      bit old_tables_ready = tables_ready;
      update_t old_lane_update = lane_update;
      update_t old_train_update = train_update;
      update_t old_pipe [3];
      request_t old_accept = accept;
      sample_t old_lane_sample [LANES];
      symbol_t looked_up;
      bit [1:0] rr = slot_count + slot_group;
      update_t issued;
      bit free;
      bit pipeline_empty;

      foreach (lane_sample[l])
        old_lane_sample[l] = lane_sample[l];
      foreach (pipe[s])
        old_pipe[s] = pipe[s];

      // load the top output register
      soft_data = stage7.soft_bits;
      stat_err = stage7.err;
      soft_valid = top_run && stage7.valid;
      stat_valid = soft_valid;

      // read the replicas, then write them
      looked_up = look_up(window, window_valid && window_ready);
      if (old_lane_update.valid)
        write_replica(old_lane_update);
      for (int l = 0; l < LANES; l++) begin
        int p = 2 * l + (position_select ? 1 : 0);
        lane_sample[l].valid = stage6.valid;
        lane_sample[l].addr = stage6.addr[48 * p +: 48];
        lane_sample[l].err = stage6.err[40 * p +: 40];
      end
      stage7 = stage6;
      stage6 = stage5;
      stage5 = stage4;
      stage4 = looked_up;
      window = {codes_delayed, overlap_reg};
      window_valid = valid2;
      window_ready = ready2;
      lane_update = old_train_update;
      position_select = !position_select;

      // align the window at the top
      codes_delayed = code_reg;
      overlap_reg = ovl_in;
      valid2 = top_run && valid1;
      ready2 = top_run && old_tables_ready;
      code_reg = code_data;
      valid1 = top_run && code_valid;

      // raise tables-ready after the last sweep word
      if (last_word_written) begin
        tables_ready = 1;
        sweep_running = 0;
      end
      last_word_written = old_lane_update.valid && old_lane_update.last_word;

      // issue the accepted request unless it waits
      issued = '0;
      free = !old_accept.valid;
      if (old_accept.valid) begin
        if (conflicts(old_accept)) begin
          wait_count++;
        end else begin
          issued = issue(old_accept);
          if (old_accept.kind == KIND_SAMPLE)
            sample_count++;
          accept = '0;
          free = 1;
        end
      end

      // load host read data, write the masters
      if (old_pipe[0].valid && old_pipe[0].kind == KIND_HOST_READ) begin
        rdata_lo = old_pipe[0].read_entry[31:0];
        rdata_hi = old_pipe[0].read_entry[63:32];
        host_done = 1;
      end
      if (old_pipe[2].valid)
        write_master(old_pipe[2]);
      if (old_pipe[2].valid && old_pipe[2].kind == KIND_HOST_WRITE)
        host_done = 1;
      train_update = old_pipe[2];
      pipe[2] = old_pipe[1];
      pipe[1] = old_pipe[0];
      pipe[0] = issued;

      // start a resweep once the pipeline is empty
      pipeline_empty = !old_accept.valid && !old_pipe[0].valid && !old_pipe[1].valid && !old_pipe[2].valid;
      if (resweep_pending && pipeline_empty) begin
        resweep_pending = 0;
        tables_ready = 0;
        sweep_active = 1;
        sweep_word = 0;
        sweep_tap = train_tap;
      end

      // accept the next request
      if (free) begin
        if (sweep_active) begin
          accept = sweep_request();
          sweep_running = 1;
          sweep_active = sweep_word != 6'd63;
          sweep_word++;
        end else if (resweep_pending) begin
          accept = '0;
        end else if (host_pending) begin
          accept = host_request;
          host_pending = 0;
        end else if (train_enable && train_sample[rr].valid) begin
          accept = sample_request(train_sample[rr]);
        end
      end

      // register the samples, count the slots
      foreach (train_sample[l])
        train_sample[l] = old_lane_sample[l];
      slot_group = slot_group + (slot_count == 2'd3 ? 2'd1 : 2'd0);
      slot_count++;

      if (!part_run)
        reset_partition();

      // apply the register write of this edge
      if (cfg_pending)
        apply_cfg(top_run, part_run);
      cfg_pending = 0;
      if (!top_run)
        reset_top();

      // advance the reset chain
      partition_run = reset_stage2;
      reset_stage2 = reset_stage1;
      reset_stage1 = rst_n ? sync_second : 1'b0;
      sync_second = rst_n ? sync_first : 1'b0;
      sync_first = rst_n;
      if (!part_run)
        clear_tables();
    endfunction

    // compare two copies
    // Two copies that agree here behave alike from now on.
    function bit same(eq_slice_model other);
      if ({sync_first, sync_second, reset_stage1, reset_stage2, partition_run}
          != {other.sync_first, other.sync_second, other.reset_stage1, other.reset_stage2, other.partition_run})
        return 0;
      if (master_hash != other.master_hash || replica_hash != other.replica_hash)
        return 0;
      if (accept != other.accept || pipe[0] != other.pipe[0] || pipe[1] != other.pipe[1] || pipe[2] != other.pipe[2])
        return 0;
      if (train_update != other.train_update || lane_update != other.lane_update)
        return 0;
      if ({code_reg, valid1, codes_delayed, overlap_reg, valid2, ready2}
          != {other.code_reg, other.valid1, other.codes_delayed, other.overlap_reg, other.valid2, other.ready2})
        return 0;
      if ({window, window_valid, window_ready, position_select}
          != {other.window, other.window_valid, other.window_ready, other.position_select})
        return 0;
      if (stage4 != other.stage4 || stage5 != other.stage5 || stage6 != other.stage6 || stage7 != other.stage7)
        return 0;
      if ({soft_data, soft_valid, stat_err, stat_valid} != {other.soft_data, other.soft_valid, other.stat_err, other.stat_valid})
        return 0;
      foreach (lane_sample[l])
        if (lane_sample[l] != other.lane_sample[l] || train_sample[l] != other.train_sample[l])
          return 0;
      if ({slot_count, slot_group, last_word_written, tables_ready, sweep_active, sweep_running, sweep_word, sweep_tap,
           resweep_pending, host_pending, host_done, host_request}
          != {other.slot_count, other.slot_group, other.last_word_written, other.tables_ready, other.sweep_active,
              other.sweep_running, other.sweep_word, other.sweep_tap, other.resweep_pending, other.host_pending,
              other.host_done, other.host_request})
        return 0;
      if ({train_enable, train_mu, train_leak, train_tap, table_addr, table_bank, wdata_lo, wdata_hi, rdata_lo, rdata_hi,
           sample_count, wait_count, stat_window}
          != {other.train_enable, other.train_mu, other.train_leak, other.train_tap, other.table_addr, other.table_bank,
              other.wdata_lo, other.wdata_hi, other.rdata_lo, other.rdata_hi, other.sample_count, other.wait_count,
              other.stat_window})
        return 0;
      if ({cfg_pending, cfg_addr, cfg_data} != {other.cfg_pending, other.cfg_addr, other.cfg_data})
        return 0;
      if (applied_access != other.applied_access || read_values.size() != other.read_values.size())
        return 0;
      foreach (read_values[i])
        if (read_values[i] != other.read_values[i])
          return 0;
      return 1;
    endfunction

    function bit has_read_value(bit [31:0] value);
      foreach (read_values[i])
        if (read_values[i] == value)
          return 1;
      return 0;
    endfunction

    function void note_read(bit [11:0] addr);
      bit [31:0] value = cfg_read(addr);
      if (!has_read_value(value))
        read_values.push_back(value);
    endfunction

    // sum the squared errors of one polarization
    function longint stat_square_sum(int polarization);
      longint total = 0;
      for (int p = 0; p < POSITIONS; p++)
        for (int c = 2 * polarization; c < 2 * polarization + 2; c++) begin
          longint value = longint'($signed(stat_err[40 * p + 10 * c +: 10]));
          total += value * value;
        end
      return total;
    endfunction

  endclass

  // register access events from the AXI side
  typedef struct {
    int at_edge;
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [1:0] resp;
    bit [31:0] rdata;
    bit optional;
    bit check_data;
  } access_event_t;

  // Scoreboard over every copy of the model that still fits the slice's outputs. A register access lands on
  // the clk side at an edge that the interface leaves open, so each write forks one copy for every edge at
  // which it can land, and outputs, read data and responses weed the copies out.
  class eq_scoreboard;

    eq_slice_model hyps [$];
    int edge_number;
    int errors;
    int max_errors = 10;
    int max_hypotheses = 400;
    bit checking;
    int hypothesis_peak;

    // access in progress
    bit access_open;
    bit access_write;
    bit access_forks;
    bit access_deferred;
    bit access_table_op;
    bit [11:0] access_addr;
    bit [31:0] access_data;
    int access_start;
    int access_last_fork;
    int access_id;
    access_event_t begin_events [$];
    access_event_t end_events [$];

    // statistics input history, as prefix sums by edge
    longint stat_count_prefix [$];
    longint stat_x_prefix [$];
    longint stat_y_prefix [$];
    int stat_unsure_prefix [$];

    function new();
      eq_slice_model first = new();
      hyps.push_back(first);
      stat_count_prefix.push_back(0);
      stat_x_prefix.push_back(0);
      stat_y_prefix.push_back(0);
      stat_unsure_prefix.push_back(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", edge_number, message);
    endfunction

    function eq_slice_model model();
      return hyps[0];
    endfunction

    // post handshake and response edges
    function void post_begin(int at_edge, bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strobe);
      access_event_t event_record;
      event_record.at_edge = at_edge;
      event_record.write = write;
      event_record.addr = addr;
      event_record.data = data;
      event_record.strobe = strobe;
      begin_events.push_back(event_record);
    endfunction

    function void post_end(int at_edge, bit [1:0] resp, bit [31:0] rdata, bit optional, bit check_data);
      access_event_t event_record;
      event_record.at_edge = at_edge;
      event_record.resp = resp;
      event_record.rdata = rdata;
      event_record.optional = optional;
      event_record.check_data = check_data;
      end_events.push_back(event_record);
    endfunction

    // limit the edges at which an access can land
    // An access cut off by the AXI reset may still land up to this edge, or never.
    function void limit_forks(int at_edge);
      if (access_open && access_last_fork > at_edge)
        access_last_fork = at_edge;
    endfunction

    function void open_access(access_event_t event_record);
      access_open = 1;
      access_id++;
      access_write = event_record.write;
      access_addr = word_address(event_record.addr);
      access_data = event_record.data;
      access_start = event_record.at_edge;
      access_last_fork = 32'h7fff_ffff;
      access_forks = event_record.write && is_writable(event_record.addr)
          && write_response(event_record.addr, event_record.data, event_record.strobe) == RESP_OKAY;
      access_table_op = access_forks && access_addr == REG_TBL_OP;
      access_deferred = access_forks && deferrable();
      if (access_deferred)
        access_forks = 0;
      foreach (hyps[i]) begin
        hyps[i].read_values.delete();
        if (!event_record.write)
          hyps[i].note_read(access_addr);
      end
    endfunction

    // find whether a write can wait for its response
    // A write that no copy can see before the next access needs no fork, so it is applied at the response.
    function bit deferrable();
      case (access_addr)
        REG_TBL_ADDR, REG_TBL_WDATA_LO, REG_TBL_WDATA_HI, REG_STAT_WINDOW:
          return 1;
        REG_TRAIN_CTRL: begin
          foreach (hyps[i])
            if ({hyps[i].train_enable, hyps[i].train_mu, hyps[i].train_leak}
                != {access_data[0], access_data[7:4], access_data[11:8]})
              return 0;
          return 1;
        end
        REG_TBL_OP: begin
          if (access_data != 32'd1)
            return 0;
          foreach (hyps[i])
            if (!hyps[i].quiet())
              return 0;
          return 1;
        end
        default:
          return 0;
      endcase
    endfunction

    function void apply_deferred(eq_slice_model h);
      if (access_table_op)
        h.host_read_now();
      else
        h.apply_now(access_addr, access_data);
      h.applied_access = access_id;
    endfunction

    function void close_access(access_event_t event_record);
      eq_slice_model kept [$];
      if (!access_open) begin
        fail("response without an access in progress");
        return;
      end
      foreach (hyps[i]) begin
        bit keep = 1;
        if (access_forks && !event_record.optional) begin
          keep = hyps[i].applied_access == access_id;
          if (access_table_op && !hyps[i].host_done)
            keep = 0;
        end
        if (!access_write && event_record.check_data && !event_record.optional
            && event_record.resp == RESP_OKAY && !is_stat_result(access_addr))
          keep = keep && hyps[i].has_read_value(event_record.rdata);
        if (keep)
          kept.push_back(hyps[i]);
      end
      if (kept.size() == 0) begin
        if (access_table_op)
          fail($sformatf("TBL_OP %0d answered before the operation could have run, or its outcome fits no order",
                         access_data));
        else if (access_forks)
          fail($sformatf("write of 0x%08h to 0x%03h answered before it could have landed", access_data, access_addr));
        else
          fail($sformatf("read of 0x%03h: got 0x%08h, expected one of %p", access_addr, event_record.rdata,
                         hyps[0].read_values));
        kept.push_back(hyps[0]);
      end
      hyps = kept;
      if (access_deferred) begin
        int count = hyps.size();
        for (int i = 0; i < count; i++) begin
          if (event_record.optional)
            hyps.push_back(hyps[i].clone());
          apply_deferred(hyps[i]);
        end
      end
      foreach (hyps[i])
        hyps[i].read_values.delete();
      access_open = 0;
      merge();
    endfunction

    // drop copies that equal an earlier one
    function void merge();
      eq_slice_model kept [$];
      foreach (hyps[i]) begin
        bit duplicate = 0;
        foreach (kept[k])
          if (!duplicate && kept[k].same(hyps[i]))
            duplicate = 1;
        if (!duplicate)
          kept.push_back(hyps[i]);
      end
      hyps = kept;
    endfunction

    // step every copy through clk edge n, forking for a write that may land at it
    function void advance(int n, bit rst_n, bit code_valid, bit [95:0] code_data, bit [35:0] ovl_in);
      int count;
      edge_number = n;
      while (begin_events.size() > 0 && begin_events[0].at_edge <= n) begin
        if (access_open)
          fail("access began while another was in progress");
        open_access(begin_events.pop_front());
      end
      if (access_open && access_forks && n > access_start && n <= access_last_fork) begin
        count = hyps.size();
        for (int i = 0; i < count; i++)
          if (hyps[i].applied_access != access_id) begin
            eq_slice_model copy = hyps[i].clone();
            copy.cfg_write(access_addr, access_data);
            copy.applied_access = access_id;
            hyps.push_back(copy);
          end
      end
      foreach (hyps[i])
        hyps[i].step(rst_n, code_valid, code_data, ovl_in);
      if (access_open && !access_write)
        foreach (hyps[i])
          hyps[i].note_read(access_addr);
      if (hyps.size() > 1)
        merge();
      if (hyps.size() > hypothesis_peak)
        hypothesis_peak = hyps.size();
      if (hyps.size() > max_hypotheses) begin
        fail($sformatf("%0d model copies open; the test leaves too much freedom", hyps.size()));
        hyps = hyps[0:max_hypotheses / 2];
      end
      stat_unsure_prefix.push_back(stat_unsure_prefix[$] + (stat_inputs_differ() ? 1 : 0));
      stat_count_prefix.push_back(stat_count_prefix[$] + (hyps[0].stat_valid ? 8 : 0));
      stat_x_prefix.push_back(stat_x_prefix[$] + (hyps[0].stat_valid ? hyps[0].stat_square_sum(0) : 0));
      stat_y_prefix.push_back(stat_y_prefix[$] + (hyps[0].stat_valid ? hyps[0].stat_square_sum(1) : 0));
    endfunction

    // drop copies whose outputs differ, close an answered access
    function void check(logic soft_valid, logic [255:0] soft_data, logic [35:0] ovl_out);
      eq_slice_model kept [$];
      if (checking) begin
        foreach (hyps[i]) begin
          eq_slice_model h = hyps[i];
          if (ovl_out === h.code_reg[95:60] && soft_valid === h.soft_valid
              && (!h.soft_valid || soft_data === h.soft_data))
            kept.push_back(h);
        end
        if (kept.size() == 0) begin
          report_outputs(hyps[0], soft_valid, soft_data, ovl_out);
          kept.push_back(hyps[0]);
        end
        hyps = kept;
      end
      while (end_events.size() > 0 && end_events[0].at_edge <= edge_number)
        close_access(end_events.pop_front());
    endfunction

    function void report_outputs(eq_slice_model h, logic soft_valid, logic [255:0] soft_data, logic [35:0] ovl_out);
      if (ovl_out !== h.code_reg[95:60])
        fail($sformatf("ovl_out: expected 0x%09h, got 0x%09h", h.code_reg[95:60], ovl_out));
      if (soft_valid !== h.soft_valid)
        fail($sformatf("soft_valid: expected %0d, got %b", h.soft_valid, soft_valid));
      else if (h.soft_valid)
        for (int p = 0; p < POSITIONS; p++)
          for (int c = 0; c < FIELDS; c++)
            if (soft_data[32 * p + 8 * c +: 8] !== h.soft_data[32 * p + 8 * c +: 8])
              fail($sformatf("soft_data position %0d component %0d: expected %0d, got %0d", p, c,
                             $signed(h.soft_data[32 * p + 8 * c +: 8]), $signed(soft_data[32 * p + 8 * c +: 8])));
    endfunction

    function bit stat_inputs_differ();
      foreach (hyps[i])
        if (hyps[i].stat_valid != hyps[0].stat_valid || (hyps[0].stat_valid && hyps[i].stat_err != hyps[0].stat_err))
          return 1;
      return 0;
    endfunction

    // find edges where the copies disagree on the statistics input
    function bit stat_unsure(int first, int last);
      if (first < 1)
        first = 1;
      if (last >= stat_unsure_prefix.size())
        last = stat_unsure_prefix.size() - 1;
      return first <= last && stat_unsure_prefix[last] != stat_unsure_prefix[first - 1];
    endfunction

    // match a statistics window against the history
    function bit stat_window_matches(longint count, longint x_sum, longint y_sum, int length, int start);
      if (start < 1 || start + length - 1 >= stat_count_prefix.size())
        return 0;
      return stat_count_prefix[start + length - 1] - stat_count_prefix[start - 1] == count
          && stat_x_prefix[start + length - 1] - stat_x_prefix[start - 1] == x_sum
          && stat_y_prefix[start + length - 1] - stat_y_prefix[start - 1] == y_sum;
    endfunction

  endclass

endpackage
