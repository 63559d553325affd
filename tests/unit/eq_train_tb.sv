// Training partition unit testbench

module eq_train_tb;
  import eq_pkg::*;

  localparam int KIND_SAMPLE = 0;
  localparam int KIND_HOST_READ = 1;
  localparam int KIND_HOST_WRITE = 2;
  localparam int KIND_SWEEP = 3;
  localparam int READY_STEP = 70;

  localparam bit [11:0] TRAIN_CTRL = 12'h100;
  localparam bit [11:0] TRAIN_CMD = 12'h104;
  localparam bit [11:0] TRAIN_STATUS = 12'h108;
  localparam bit [11:0] TBL_ADDR = 12'h10C;
  localparam bit [11:0] TBL_WDATA_LO = 12'h110;
  localparam bit [11:0] TBL_WDATA_HI = 12'h114;
  localparam bit [11:0] TBL_OP = 12'h118;
  localparam bit [11:0] TBL_RDATA_LO = 12'h11C;
  localparam bit [11:0] TBL_RDATA_HI = 12'h120;
  localparam bit [11:0] SAMPLE_COUNT = 12'h124;
  localparam bit [11:0] WAIT_COUNT = 12'h128;
  localparam bit [11:0] RESERVED [3] = '{12'h12C, 12'h1FC, 12'h200};

  logic                    clk;
  logic                    rst_n;
  logic                    scan_en;
  logic [TRAIN_CHAINS-1:0] scan_in;
  logic [TRAIN_CHAINS-1:0] scan_out;
  logic                    samp0_valid;
  logic [UPD_ADDR_W-1:0]   samp0_addr;
  logic [SAMP_ERR_W-1:0]   samp0_err;
  logic                    samp1_valid;
  logic [UPD_ADDR_W-1:0]   samp1_addr;
  logic [SAMP_ERR_W-1:0]   samp1_err;
  logic                    samp2_valid;
  logic [UPD_ADDR_W-1:0]   samp2_addr;
  logic [SAMP_ERR_W-1:0]   samp2_err;
  logic                    samp3_valid;
  logic [UPD_ADDR_W-1:0]   samp3_addr;
  logic [SAMP_ERR_W-1:0]   samp3_err;
  logic [BANKS-1:0]        upd0_we;
  logic [UPD_ADDR_W-1:0]   upd0_addr;
  logic [UPD_DATA_W-1:0]   upd0_data;
  logic [BANKS-1:0]        upd1_we;
  logic [UPD_ADDR_W-1:0]   upd1_addr;
  logic [UPD_DATA_W-1:0]   upd1_data;
  logic [BANKS-1:0]        upd2_we;
  logic [UPD_ADDR_W-1:0]   upd2_addr;
  logic [UPD_DATA_W-1:0]   upd2_data;
  logic [BANKS-1:0]        upd3_we;
  logic [UPD_ADDR_W-1:0]   upd3_addr;
  logic [UPD_DATA_W-1:0]   upd3_data;
  logic                    cfg_req;
  logic                    cfg_write;
  logic [CFG_ADDR_W-1:0]   cfg_addr;
  logic [CFG_DATA_W-1:0]   cfg_wdata;
  logic                    cfg_ack;
  logic                    cfg_err;
  logic [CFG_DATA_W-1:0]   cfg_rdata;
  logic                    tables_ready;

  eq_train u_train (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  typedef struct {
    bit                    valid;
    int                    kind;
    bit [BANKS-1:0]        touch;
    bit [BANKS-1:0]        write;
    bit [UPD_ADDR_W-1:0]   addr;
    bit [SAMP_ERR_W-1:0]   err;
    bit [ENTRY_W-1:0]      data;
    int                    bank;
  } request_t;

  typedef struct {
    bit                    valid;
    int                    kind;
    bit [BANKS-1:0]        write;
    bit [UPD_ADDR_W-1:0]   addr;
    bit [UPD_DATA_W-1:0]   data;
    bit [ENTRY_W-1:0]      read_entry;
  } stage_t;

  typedef struct {
    bit                    write;
    bit [11:0]             addr;
    bit [31:0]             data;
  } access_t;

  typedef struct {
    bit [31:0]             data;
    bit                    err;
    bit                    lost;
    int                    edge_number;
  } response_t;

  // Reference state, by the register it stands for
  bit                      m_reset = 1'b1;
  bit [LANES-1:0]          m_samp_valid;
  bit [UPD_ADDR_W-1:0]     m_samp_addr [LANES];
  bit [SAMP_ERR_W-1:0]     m_samp_err [LANES];
  bit [1:0]                m_count;
  bit [1:0]                m_group;
  request_t                m_acc;
  stage_t                  m_s1;
  stage_t                  m_s2;
  stage_t                  m_s3;
  bit [BANKS-1:0]          m_upd_we;
  bit [UPD_ADDR_W-1:0]     m_upd_addr;
  bit [UPD_DATA_W-1:0]     m_upd_data;
  bit                      m_ready;
  bit                      m_sweep_pending;
  int                      m_sweep_step;
  int                      m_sweep_tap;
  bit                      m_enable;
  int                      m_mu;
  int                      m_leak;
  int                      m_tap;
  bit [5:0]                m_table_addr;
  bit [2:0]                m_table_bank;
  bit [ENTRY_W-1:0]        m_table_data;
  bit [ENTRY_W-1:0]        m_table_read;
  bit [31:0]               m_sample_count;
  bit [31:0]               m_wait_count;
  bit                      m_host_pending;
  bit                      m_host_write;
  bit                      m_req;
  bit                      m_req_write;
  bit [11:2]               m_req_addr;
  bit [31:0]               m_req_data;
  bit                      m_ack;
  bit                      m_err;
  bit [31:0]               m_rdata;
  bit [ENTRY_W-1:0]        master [BANKS][ENTRIES];

  // Bench state
  int                      edge_count = 0;
  int                      first_edge = 0;
  int                      checks = 0;
  int                      failures = 0;
  int                      traffic = 0;
  int                      samples_issued = 0;
  int                      waits_seen = 0;
  bit [UPD_ADDR_W-1:0]     fixed_addr;
  bit [SAMP_ERR_W-1:0]     fixed_err;
  bit                      fixed_valid;
  access_t                 cfg_queue [$];
  response_t               responses [$];
  bit                      cfg_busy = 1'b0;
  bit                      ready_seen = 1'b0;
  int                      ready_rise = -1;
  int                      ready_fall = -1;
  int                      word_edges [$];

  // Arithmetic as the interface states it
  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int lms_field(int old, int err, int mu, int leak);
    int d = 8 * err;
    int delta;
    int leak_term;
    if (mu == 0) begin
      delta = d;
    end else begin
      delta = ((d < 0 ? -d : d) + (1 << (mu - 1))) >> mu;
      delta = d < 0 ? -delta : delta;
    end
    if (leak == 0) begin
      leak_term = 0;
    end else begin
      leak_term = old < 0 ? -((-old) >> leak) : old >> leak;
    end
    return clamp(old - leak_term + delta, -32767, 32767);
  endfunction

  function automatic bit [ENTRY_W-1:0] lms_entry(bit [ENTRY_W-1:0] old, bit [SAMP_ERR_W-1:0] err, int mu, int leak);
    bit [ENTRY_W-1:0] entry;
    for (int c = 0; c < FIELDS; c++) begin
      entry[FIELD_W*c +: FIELD_W] = FIELD_W'(lms_field(int'($signed(old[FIELD_W*c +: FIELD_W])),
                                                       int'($signed(err[ERR_W*c +: ERR_W])), mu, leak));
    end
    return entry;
  endfunction

  function automatic bit [ENTRY_W-1:0] identity_entry(int bank, int addr, int tap);
    bit [ENTRY_W-1:0] entry = '0;
    if (bank / 2 == tap) begin
      entry[32*(bank%2) +: 16] = 16'(512 * (2 * (addr % 8) - 7));
      entry[32*(bank%2) + 16 +: 16] = 16'(512 * (2 * (addr / 8) - 7));
    end
    return entry;
  endfunction

  function automatic bit [5:0] bank_addr(bit [UPD_ADDR_W-1:0] addr, int bank);
    return addr[ADDR_W*bank +: ADDR_W];
  endfunction

  // A request waits while a bank that it touches has a write in flight to its address
  function automatic bit hits(request_t request, stage_t stage);
    if (!stage.valid) begin
      return 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (request.touch[b] && stage.write[b] && bank_addr(request.addr, b) == bank_addr(stage.addr, b)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Read the masters at the issue edge and form the new entries
  function automatic stage_t issue_stage(request_t request);
    stage_t stage;
    stage.valid = 1'b1;
    stage.kind = request.kind;
    stage.write = request.write;
    stage.addr = request.addr;
    stage.data = '0;
    stage.read_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      case (request.kind)
        KIND_SAMPLE: stage.data[ENTRY_W*b +: ENTRY_W] =
          lms_entry(master[b][bank_addr(request.addr, b)], request.err, m_mu, m_leak);
        KIND_SWEEP: stage.data[ENTRY_W*b +: ENTRY_W] = identity_entry(b, int'(bank_addr(request.addr, b)), m_sweep_tap);
        KIND_HOST_WRITE: stage.data[ENTRY_W*b +: ENTRY_W] = request.data;
        default: ;
      endcase
    end
    if (request.kind == KIND_HOST_READ) begin
      stage.read_entry = master[request.bank][bank_addr(request.addr, request.bank)];
    end
    return stage;
  endfunction

  function automatic bit [31:0] register_value(bit [5:0] word);
    case (word)
      6'h00: return {18'd0, 2'(m_tap), 4'(m_leak), 4'(m_mu), 3'd0, m_enable};
      6'h02: return {30'd0, m_sweep_step >= 0, m_ready};
      6'h03: return {21'd0, m_table_bank, 2'd0, m_table_addr};
      6'h04: return m_table_data[31:0];
      6'h05: return m_table_data[63:32];
      6'h07: return m_table_read[31:0];
      6'h08: return m_table_read[63:32];
      6'h09: return m_sample_count;
      6'h0A: return m_wait_count;
      default: return '0;
    endcase
  endfunction

  task automatic reset_model();
    m_samp_valid = '0;
    m_count = '0;
    m_group = '0;
    m_acc.valid = 1'b0;
    m_s1.valid = 1'b0;
    m_s2.valid = 1'b0;
    m_s3.valid = 1'b0;
    m_upd_we = '0;
    m_ready = 1'b0;
    m_sweep_pending = 1'b1;
    m_sweep_step = -1;
    m_enable = 1'b0;
    m_mu = 4;
    m_leak = 0;
    m_tap = 0;
    m_table_addr = '0;
    m_table_bank = '0;
    m_table_data = '0;
    m_table_read = '0;
    m_sample_count = '0;
    m_wait_count = '0;
    m_host_pending = 1'b0;
    m_host_write = 1'b0;
    m_req = 1'b0;
    m_ack = 1'b0;
    m_err = 1'b0;
    m_rdata = '0;
  endtask

  // Follow one clock edge from the state before it
  task automatic model_edge();
    bit        in_reset = m_reset;
    request_t  acc = m_acc;
    stage_t    s2 = m_s2;
    stage_t    s3 = m_s3;
    stage_t    issued;
    bit [1:0]  lane = m_count + m_group;
    bit        waiting;
    bit        issue;
    bit        free;
    bit        drained;
    bit        hold;
    bit        start;
    bit        loading;
    bit        open;
    bit [5:0]  word;
    bit        mapped;
    bit        operation;
    bit        refused;
    bit        answer;
    bit        register_write;
    bit [31:0] read_value;

    m_reset = !rst_n;
    if (in_reset) begin
      reset_model();
    end else begin
      waiting = acc.valid && (hits(acc, m_s1) || hits(acc, m_s2) || hits(acc, m_s3));
      issue = acc.valid && !waiting;
      free = !acc.valid || issue;
      drained = !acc.valid && !m_s1.valid && !m_s2.valid && !m_s3.valid;
      hold = m_sweep_step >= 0 && m_sweep_step < READY_STEP;
      start = m_sweep_pending && drained && !hold;
      loading = m_sweep_step >= 1 && m_sweep_step < ENTRIES;
      open = !m_sweep_pending && !hold;

      word = m_req_addr[7:2];
      mapped = m_req_addr[11:8] == 4'h1 && word <= 6'h0A;
      operation = m_req_write && word == 6'h06;
      refused = !mapped || (operation && m_req_data != 1 && m_req_data != 2);
      answer = m_req && (refused || !operation);
      register_write = m_req && m_req_write && !refused;
      read_value = register_value(word);

      // Issue, reading the masters before this edge writes them
      issued.valid = 1'b0;
      if (issue) begin
        issued = issue_stage(acc);
      end

      // Write the masters and the broadcast registers
      m_upd_we = s3.valid ? s3.write : '0;
      if (s3.valid) begin
        m_upd_addr = s3.addr;
        m_upd_data = s3.data;
        for (int b = 0; b < BANKS; b++) begin
          if (s3.write[b]) begin
            master[b][bank_addr(s3.addr, b)] = s3.data[ENTRY_W*b +: ENTRY_W];
          end
        end
      end

      // Advance the pipeline
      m_s3 = s2;
      m_s3.valid = s2.valid && s2.kind != KIND_HOST_READ;
      m_s2 = m_s1;
      m_s1 = issued;
      if (s2.valid && s2.kind == KIND_HOST_READ) begin
        m_table_read = s2.read_entry;
      end
      if (issue && acc.kind == KIND_SAMPLE) begin
        m_sample_count++;
        samples_issued++;
      end
      if (waiting) begin
        m_wait_count++;
        waits_seen++;
      end

      // Take the next request
      if (free) begin
        m_acc.valid = 1'b0;
        m_acc.err = '0;
        if (start || loading) begin
          m_acc = '{1'b1, KIND_SWEEP, '1, '1, {BANKS{6'(start ? 0 : m_sweep_step)}}, '0, '0, 0};
        end else if (open && m_host_pending) begin
          m_acc = '{1'b1, m_host_write ? KIND_HOST_WRITE : KIND_HOST_READ, BANKS'(1) << m_table_bank,
                    m_host_write ? BANKS'(1) << m_table_bank : '0, {BANKS{m_table_addr}}, '0, m_table_data,
                    int'(m_table_bank)};
          m_host_pending = 1'b0;
        end else if (open && m_enable && m_samp_valid[lane]) begin
          m_acc = '{1'b1, KIND_SAMPLE, '1, '1, m_samp_addr[lane], m_samp_err[lane], '0, 0};
        end
      end

      // Step the sweep
      if (start) begin
        m_sweep_pending = 1'b0;
        m_sweep_step = 1;
        m_sweep_tap = m_tap;
        m_ready = 1'b0;
      end else if (m_sweep_step == READY_STEP) begin
        m_sweep_step = -1;
        m_ready = 1'b1;
      end else if (m_sweep_step >= 0) begin
        m_sweep_step++;
      end

      // Answer and write the registers
      m_ack = answer || (s2.valid && s2.kind == KIND_HOST_READ) || (s3.valid && s3.kind == KIND_HOST_WRITE);
      m_err = answer && refused;
      m_rdata = (answer && !refused && !m_req_write) ? read_value : '0;
      if (register_write) begin
        case (word)
          6'h00: begin
            m_enable = m_req_data[0];
            m_mu = int'(m_req_data[7:4]);
            m_leak = int'(m_req_data[11:8]);
            m_tap = int'(m_req_data[13:12]);
          end
          6'h01: m_sweep_pending |= m_req_data[0];
          6'h03: {m_table_bank, m_table_addr} = {m_req_data[10:8], m_req_data[5:0]};
          6'h04: m_table_data[31:0] = m_req_data;
          6'h05: m_table_data[63:32] = m_req_data;
          6'h06: begin
            m_host_pending = 1'b1;
            m_host_write = m_req_data == 2;
          end
          default: ;
        endcase
      end
      m_req = cfg_req;
      m_group += 2'(m_count == 2'd3);
      m_count++;
      m_samp_valid = {samp3_valid, samp2_valid, samp1_valid, samp0_valid};
    end

    // Registers without reset
    m_req_write = cfg_write;
    m_req_addr = cfg_addr[11:2];
    m_req_data = cfg_wdata;
    m_samp_addr = '{samp0_addr, samp1_addr, samp2_addr, samp3_addr};
    m_samp_err = '{samp0_err, samp1_err, samp2_err, samp3_err};
  endtask

  task automatic check(string name, bit match, string values);
    checks++;
    if (!match) begin
      failures++;
      if (failures <= 10) begin
        $display("eq_train_tb: edge %0d: %s %s", edge_count, name, values);
      end
    end
  endtask

  // Compare every output with the reference after an edge
  task automatic check_outputs();
    logic [BANKS-1:0]      we [LANES] = '{upd0_we, upd1_we, upd2_we, upd3_we};
    logic [UPD_ADDR_W-1:0] addr [LANES] = '{upd0_addr, upd1_addr, upd2_addr, upd3_addr};
    logic [UPD_DATA_W-1:0] data [LANES] = '{upd0_data, upd1_data, upd2_data, upd3_data};

    check("tables_ready", tables_ready === m_ready, $sformatf("is %b", tables_ready));
    check("cfg_ack", cfg_ack === m_ack, $sformatf("is %b", cfg_ack));
    check("scan_out", scan_out === '0, "is not 0");
    if (m_ack) begin
      check("cfg_err", cfg_err === m_err, $sformatf("is %b", cfg_err));
      check("cfg_rdata", cfg_rdata === m_rdata, $sformatf("is %h, expected %h", cfg_rdata, m_rdata));
    end
    for (int l = 0; l < LANES; l++) begin
      check("upd_we", we[l] === m_upd_we, $sformatf("of lane %0d is %b, expected %b", l, we[l], m_upd_we));
      for (int b = 0; b < BANKS; b++) begin
        if (m_upd_we[b]) begin
          check("upd_addr", addr[l][ADDR_W*b +: ADDR_W] === bank_addr(m_upd_addr, b),
                $sformatf("of lane %0d bank %0d", l, b));
          check("upd_data", data[l][ENTRY_W*b +: ENTRY_W] === m_upd_data[ENTRY_W*b +: ENTRY_W],
                $sformatf("of lane %0d bank %0d is %h, expected %h", l, b, data[l][ENTRY_W*b +: ENTRY_W],
                          m_upd_data[ENTRY_W*b +: ENTRY_W]));
        end
      end
    end
  endtask

  function automatic bit [SAMP_ERR_W-1:0] random_error();
    bit [SAMP_ERR_W-1:0] err;
    for (int c = 0; c < FIELDS; c++) begin
      case ($urandom_range(3))
        0: err[ERR_W*c +: ERR_W] = $urandom_range(1) != 0 ? 10'h1FF : 10'h200;
        1: err[ERR_W*c +: ERR_W] = ERR_W'($urandom_range(40) - 20);
        default: err[ERR_W*c +: ERR_W] = ERR_W'($urandom);
      endcase
    end
    return err;
  endfunction

  // Drive the samples and the register bus for the next edge
  task automatic drive();
    logic                  valid [LANES];
    logic [UPD_ADDR_W-1:0] addr [LANES];
    logic [SAMP_ERR_W-1:0] err [LANES];
    access_t               access;

    for (int l = 0; l < LANES; l++) begin
      err[l] = random_error();
      for (int b = 0; b < BANKS; b++) begin
        addr[l][ADDR_W*b +: ADDR_W] = traffic == 2 ? ADDR_W'($urandom_range(1)) : ADDR_W'($urandom);
      end
      valid[l] = traffic != 0 && $urandom_range(7) != 0;
      if (traffic == 3) begin
        valid[l] = fixed_valid;
        addr[l] = fixed_addr;
        err[l] = fixed_err;
      end
    end
    {samp3_valid, samp2_valid, samp1_valid, samp0_valid} = {valid[3], valid[2], valid[1], valid[0]};
    {samp3_addr, samp2_addr, samp1_addr, samp0_addr} = {addr[3], addr[2], addr[1], addr[0]};
    {samp3_err, samp2_err, samp1_err, samp0_err} = {err[3], err[2], err[1], err[0]};

    cfg_req = 1'b0;
    if (!cfg_busy && cfg_queue.size() != 0 && rst_n && !m_reset) begin
      access = cfg_queue.pop_front();
      cfg_req = 1'b1;
      cfg_write = access.write;
      cfg_addr = access.addr;
      cfg_wdata = access.data;
      cfg_busy = 1'b1;
    end else begin
      cfg_write = 1'($urandom);
      cfg_addr = 12'($urandom);
      cfg_wdata = $urandom;
    end
  endtask

  // Advance one edge: model it, check it and drive the next
  task automatic step();
    @(negedge clk);
    edge_count++;
    model_edge();
    if (edge_count > 2) begin
      check_outputs();
    end
    if (cfg_busy && (cfg_ack || m_reset)) begin
      responses.push_back('{cfg_rdata, cfg_err, !cfg_ack, edge_count});
      cfg_busy = 1'b0;
    end
    if (m_ready && !ready_seen) begin
      ready_rise = edge_count;
    end
    if (!m_ready && ready_seen) begin
      ready_fall = edge_count;
    end
    ready_seen = m_ready;
    if (m_upd_we != '0) begin
      word_edges.push_back(edge_count);
    end
    drive();
  endtask

  task automatic run(int edges);
    repeat (edges) begin
      step();
    end
  endtask

  task automatic access(bit write, bit [11:0] addr, bit [31:0] data, output response_t response);
    int start = edge_count;
    cfg_queue.push_back('{write, addr, data});
    while (responses.size() == 0) begin
      step();
      if (edge_count - start > 1000) begin
        $fatal(1, "eq_train_tb: no answer at %h within 1000 edges", addr);
      end
    end
    response = responses.pop_front();
  endtask

  task automatic write_register(bit [11:0] addr, bit [31:0] data);
    response_t response;
    access(1'b1, addr, data, response);
    check("write response", !response.err && !response.lost, $sformatf("at %h", addr));
  endtask

  task automatic read_register(bit [11:0] addr, output bit [31:0] data);
    response_t response;
    access(1'b0, addr, '0, response);
    check("read response", !response.err && !response.lost, $sformatf("at %h", addr));
    data = response.data;
  endtask

  task automatic table_read(int bank, int addr, output bit [ENTRY_W-1:0] entry);
    write_register(TBL_ADDR, (bank << 8) | addr);
    write_register(TBL_OP, 1);
    read_register(TBL_RDATA_LO, entry[31:0]);
    read_register(TBL_RDATA_HI, entry[63:32]);
  endtask

  task automatic table_write(int bank, int addr, bit [ENTRY_W-1:0] entry);
    write_register(TBL_ADDR, (bank << 8) | addr);
    write_register(TBL_WDATA_LO, entry[31:0]);
    write_register(TBL_WDATA_HI, entry[63:32]);
    write_register(TBL_OP, 2);
  endtask

  task automatic set_control(bit enable, bit [3:0] mu, bit [3:0] leak, bit [1:0] tap);
    write_register(TRAIN_CTRL, {18'd0, tap, leak, mu, 3'd0, enable});
  endtask

  // Hold rst_n low and release it, returning the partition's first edge out of reset
  task automatic reset_partition(int length);
    rst_n = 1'b0;
    run(length);
    rst_n = 1'b1;
    run(1);
    first_edge = edge_count + 1;
    ready_rise = -1;
    ready_fall = -1;
  endtask

  initial begin
    bit [ENTRY_W-1:0] entry;
    bit [ENTRY_W-1:0] earlier [3];
    bit [31:0]        value;
    bit [ENTRY_W-1:0] later [3];
    bit [SAMP_ERR_W-1:0] error_a;
    bit [SAMP_ERR_W-1:0] error_b;
    response_t        response;

    $display("eq_train_tb: start");
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    traffic = 1;
    drive();

    // Sweep after reset, with a table read from the first cycle after it (case 5)
    reset_partition(8);
    word_edges.delete();
    cfg_queue.push_back('{1'b1, TBL_ADDR, 32'h0000_0001});
    cfg_queue.push_back('{1'b1, TBL_OP, 32'd1});
    while (responses.size() < 2) begin
      step();
    end
    void'(responses.pop_front());
    response = responses.pop_front();
    check("sweep words", word_edges.size() >= ENTRIES && word_edges[0] == first_edge + 4
          && word_edges[ENTRIES-1] == first_edge + ENTRIES + 3, $sformatf("start at edge %0d", word_edges[0]));
    check("tables_ready timing", ready_rise == first_edge + READY_STEP,
          $sformatf("rose at %0d, reset ended at %0d", ready_rise, first_edge));
    check("read after the sweep", response.edge_number == first_edge + READY_STEP + 3,
          $sformatf("answered at edge %0d", response.edge_number));
    read_register(TBL_RDATA_LO, entry[31:0]);
    read_register(TBL_RDATA_HI, entry[63:32]);
    check("read after the sweep", entry == identity_entry(0, 1, 0), $sformatf("returned %h", entry));
    $display("eq_train_tb: sweep done at edge %0d, %0d checks", edge_count, checks);

    // Registers, reserved words and refused operations
    set_control(1'b0, 3, 2, 1);
    read_register(TRAIN_CTRL, value);
    check("TRAIN_CTRL", value == 32'h0000_1230, $sformatf("reads %h", value));
    write_register(TRAIN_STATUS, '1);
    read_register(TRAIN_STATUS, value);
    check("TRAIN_STATUS", value == 32'd1, $sformatf("reads %h", value));
    foreach (RESERVED[i]) begin
      access(1'b0, RESERVED[i], '0, response);
      check("reserved word", response.err && response.data == '0, $sformatf("%h not refused", RESERVED[i]));
    end
    access(1'b1, TBL_OP, 32'd3, response);
    check("refused operation", response.err, "not refused");

    // Case 1: host write, then host read of one entry
    table_write(1, 0, 64'h0123_4567_89AB_CDEF);
    table_read(1, 0, entry);
    check("case 1", entry == 64'h0123_4567_89AB_CDEF, $sformatf("read %h", entry));

    // Case 3: two samples that share an entry in bank 0 only
    traffic = 0;
    set_control(1'b1, 2, 1, 1);
    table_read(0, 1, earlier[0]);
    table_read(1, 1, earlier[1]);
    table_read(1, 0, earlier[2]);
    traffic = 3;
    fixed_valid = 1'b0;
    run(6);
    word_edges.delete();
    value = m_wait_count;
    error_a = random_error();
    error_b = random_error();
    fixed_valid = 1'b1;
    fixed_addr = {{6{6'd9}}, 6'd1, 6'd1};
    fixed_err = error_a;
    run(1);
    fixed_addr = {{6{6'd17}}, 6'd0, 6'd1};
    fixed_err = error_b;
    run(1);
    fixed_valid = 1'b0;
    run(12);
    check("case 3 timing", word_edges.size() == 2 && word_edges[1] - word_edges[0] == 4 && m_wait_count - value == 3,
          $sformatf("words at %p", word_edges));
    traffic = 0;
    table_read(0, 1, later[0]);
    table_read(1, 1, later[1]);
    table_read(1, 0, later[2]);
    check("case 3 bank 0", later[0] == lms_entry(lms_entry(earlier[0], error_a, 2, 1), error_b, 2, 1),
          $sformatf("is %h", later[0]));
    check("case 3 bank 1", later[1] == lms_entry(earlier[1], error_a, 2, 1) && later[2] == lms_entry(earlier[2], error_b, 2, 1),
          $sformatf("is %h and %h", later[1], later[2]));

    // Case 2: host writes and samples on one entry, in both orders
    traffic = 3;
    fixed_valid = 1'b1;
    fixed_addr = {{6{6'd5}}, 6'd1, 6'd1};
    for (int k = 0; k < 6; k++) begin
      fixed_err = random_error();
      table_write(1, 1, {$urandom, $urandom});
      run(k);
    end
    fixed_valid = 1'b0;
    run(8);

    // Saturate at both ends with mu and leak at 0
    traffic = 0;
    set_control(1'b1, 0, 0, 1);
    table_write(0, 3, 64'h0000_8001_7FFF_8000);
    traffic = 3;
    fixed_valid = 1'b1;
    fixed_addr = {BANKS{6'd3}};
    fixed_err = {10'd0, 10'h200, 10'h1FF, 10'd0};
    run(1);
    traffic = 0;
    run(8);
    table_read(0, 3, entry);
    check("saturation", entry == 64'h0000_8001_7FFF_8001, $sformatf("is %h", entry));

    // Samples from four lanes on few addresses, with host accesses and new settings
    $display("eq_train_tb: random training from edge %0d, %0d checks", edge_count, checks);
    for (int round = 0; round < 12; round++) begin
      traffic = 1 + round % 2;
      set_control(1'b1, 4'($urandom), round % 3 == 0 ? 4'd0 : 4'($urandom), 2);
      run(100);
      table_write(int'($urandom_range(7)), int'($urandom_range(1)), {$urandom, $urandom});
      table_read(int'($urandom_range(7)), int'($urandom_range(1)), entry);
      read_register(SAMPLE_COUNT, value);
      read_register(WAIT_COUNT, value);
    end
    check("waits seen", waits_seen > 100 && samples_issued > 500,
          $sformatf("%0d samples, %0d waits", samples_issued, waits_seen));

    // Resweep with each tap during traffic, with a host write that waits for it
    for (int tap = 1; tap < 4; tap++) begin
      set_control(1'b1, 4, 3, 2'(tap));
      ready_rise = -1;
      ready_fall = -1;
      write_register(TRAIN_CMD, 1);
      table_write(tap, 2, 64'hFEDC_BA98_7654_3210);
      check("host write after the sweep", ready_fall > 0 && ready_rise == ready_fall + READY_STEP,
            $sformatf("tables_ready fell at %0d and rose at %0d", ready_fall, ready_rise));
      run(50);
    end

    // Reset in mid-traffic with a table operation under way
    traffic = 2;
    cfg_queue.push_back('{1'b1, TBL_OP, 32'd1});
    run(3);
    reset_partition(8);
    traffic = 1;
    run(120);
    check("reset in traffic", ready_rise == first_edge + READY_STEP, $sformatf("ready at %0d", ready_rise));
    while (responses.size() != 0) begin
      void'(responses.pop_front());
    end

    // Read every master entry back
    traffic = 2;
    set_control(1'b1, 1, 4, 0);
    run(300);
    set_control(1'b0, 1, 4, 0);
    run(8);
    $display("eq_train_tb: reading the masters from edge %0d, %0d checks", edge_count, checks);
    for (int b = 0; b < BANKS; b++) begin
      for (int a = 0; a < ENTRIES; a++) begin
        table_read(b, a, entry);
        check("master entry", entry == master[b][a], $sformatf("bank %0d address %0d is %h, expected %h",
                                                              b, a, entry, master[b][a]));
      end
    end

    $display("eq_train_tb: %0d samples, %0d waits, %0d passed, %0d failed",
             samples_issued, waits_seen, checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "eq_train_tb: FAIL");
    end
    $display("eq_train_tb: PASS");
    $finish;
  end

endmodule
