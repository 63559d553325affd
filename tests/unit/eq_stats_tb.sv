// Error statistics unit testbench

module eq_stats_tb;

  timeunit 1ns;
  timeprecision 10ps;

  import eq_pkg::*;

  logic                        clk;
  logic                        rst_n;
  logic [LANES*LANE_ERR_W-1:0] err_data;
  logic [LANES-1:0]            err_valid;
  logic                        window_write;
  logic [STAT_WINDOW_W-1:0]    window_data;
  logic [STAT_WINDOW_W-1:0]    window;
  logic [STAT_SEQ_W-1:0]       windows_done;
  logic [STAT_COUNT_W-1:0]     symbol_count;
  logic [STAT_SUM_W-1:0]       sum_x;
  logic [STAT_SUM_W-1:0]       sum_y;

  eq_stats u_stats (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .err_data     (err_data),
    .err_valid    (err_valid),
    .window_write (window_write),
    .window_data  (window_data),
    .window       (window),
    .windows_done (windows_done),
    .symbol_count (symbol_count),
    .sum_x        (sum_x),
    .sum_y        (sum_y)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = !clk;
    end
  end

  // Reference: each sample at the stage 8 register belongs to the window in force after that edge
  longint unsigned model_window;
  longint unsigned model_cycle;
  longint unsigned model_x;
  longint unsigned model_y;
  longint unsigned model_count;
  longint unsigned expected_x [$];
  longint unsigned expected_y [$];
  longint unsigned expected_count [$];
  int              errors;
  int              published;
  bit              checking;
  logic [STAT_SEQ_W-1:0] last_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      model_window = 0;
      model_cycle = 0;
      expected_x.delete();
      expected_y.delete();
      expected_count.delete();
    end else begin
      if (window_write) begin
        model_window = window_data;
        model_cycle = 0;
      end
      if (model_window != 0) begin
        if (model_cycle == 0) begin
          model_x = 0;
          model_y = 0;
          model_count = 0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (err_valid[lane]) begin
            for (int term = 0; term < LANE_POSITIONS * FIELDS; term++) begin
              longint value;
              value = longint'($signed(err_data[(lane * LANE_POSITIONS * FIELDS + term) * ERR_W +: ERR_W]));
              if (term % FIELDS < 2) begin
                model_x += value * value;
              end else begin
                model_y += value * value;
              end
            end
            model_count += LANE_POSITIONS;
          end
        end
        model_cycle++;
        if (model_cycle == model_window) begin
          expected_x.push_back(model_x);
          expected_y.push_back(model_y);
          expected_count.push_back(model_count);
          model_cycle = 0;
        end
      end
    end
  end

  // Compare every published window
  always @(posedge clk) begin
    if (checking && windows_done != last_done) begin
      if (windows_done != last_done + 1'b1 || expected_x.size() == 0) begin
        $error("unexpected window at %0t", $time);
        errors++;
      end else begin
        longint unsigned want_x;
        longint unsigned want_y;
        longint unsigned want_count;
        want_x = expected_x.pop_front();
        want_y = expected_y.pop_front();
        want_count = expected_count.pop_front();
        if (sum_x != want_x[STAT_SUM_W-1:0] || sum_y != want_y[STAT_SUM_W-1:0]
            || symbol_count != want_count[STAT_COUNT_W-1:0]) begin
          $error("window %0d: x %0d y %0d count %0d, expected %0d %0d %0d",
                 windows_done, sum_x, sum_y, symbol_count, want_x, want_y, want_count);
          errors++;
        end
        published++;
      end
    end
    last_done <= windows_done;
  end

  task automatic drive_random(input int extreme);
    for (int term = 0; term < LANES * LANE_POSITIONS * FIELDS; term++) begin
      logic [ERR_W-1:0] value;
      value = ERR_W'($urandom());
      if (extreme == 1) begin
        value = {1'b1, {(ERR_W-1){1'b0}}};
      end else if (extreme == 2 && $urandom_range(0, 3) == 0) begin
        value = $urandom_range(0, 1) ? {1'b1, {(ERR_W-1){1'b0}}} : {1'b0, {(ERR_W-1){1'b1}}};
      end
      err_data[term * ERR_W +: ERR_W] = value;
    end
    err_valid = extreme == 1 ? '1 : ($urandom_range(0, 3) == 0 ? LANES'($urandom()) : '1);
  endtask

  task automatic set_window(input int length);
    window_write = 1'b1;
    window_data = STAT_WINDOW_W'(length);
    @(posedge clk);
    #0.2;
    window_write = 1'b0;
  endtask

  task automatic run_cycles(input int cycles, input int extreme);
    repeat (cycles) begin
      drive_random(extreme);
      @(posedge clk);
      #0.2;
    end
  endtask

  initial begin
    errors = 0;
    published = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    window_write = 1'b0;
    window_data = '0;
    err_data = '0;
    err_valid = '0;
    repeat (4) @(posedge clk);
    #0.2;
    if (windows_done !== '0 || sum_x !== '0 || sum_y !== '0 || symbol_count !== '0 || window !== '0) begin
      $error("registers not at their reset values");
      errors++;
    end
    rst_n = 1'b1;
    checking = 1'b1;

    $display("eq_stats_tb: stopped statistics");
    run_cycles(20, 0);
    if (windows_done != 0) begin
      $error("a window ended while stopped");
      errors++;
    end

    $display("eq_stats_tb: short windows");
    for (int length = 1; length <= 6; length++) begin
      set_window(length);
      run_cycles(4 * length + 3, 0);
    end

    $display("eq_stats_tb: restarts in mid-window");
    for (int trial = 0; trial < 20; trial++) begin
      drive_random(2);
      set_window($urandom_range(1, 12));
      run_cycles($urandom_range(0, 30), 2);
    end

    $display("eq_stats_tb: long window at the largest error");
    set_window(1000);
    run_cycles(2000, 1);

    $display("eq_stats_tb: stop");
    set_window(0);
    run_cycles(10, 0);
    if (expected_x.size() != 0) begin
      $error("%0d windows not published", expected_x.size());
      errors++;
    end

    $display("eq_stats_tb: reset in mid-window");
    set_window(7);
    run_cycles(10, 0);
    checking = 1'b0;
    rst_n = 1'b0;
    run_cycles(4, 0);
    rst_n = 1'b1;
    if (windows_done !== '0 || sum_x !== '0 || window !== '0) begin
      $error("statistics not reset");
      errors++;
    end

    if (errors == 0 && published > 40) begin
      $display("eq_stats_tb: PASS, %0d windows checked", published);
    end else begin
      $display("eq_stats_tb: FAIL, %0d errors, %0d windows checked", errors, published);
    end
    $finish;
  end

endmodule
