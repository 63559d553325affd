// Error statistics

module eq_stats
  import eq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES*LANE_ERR_W-1:0] err_data,
  input  logic [LANES-1:0]            err_valid,
  input  logic                        window_write,
  input  logic [STAT_WINDOW_W-1:0]    window_data,
  output logic [STAT_WINDOW_W-1:0]    window,
  output logic [STAT_SEQ_W-1:0]       windows_done,
  output logic [STAT_COUNT_W-1:0]     symbol_count,
  output logic [STAT_SUM_W-1:0]       sum_x,
  output logic [STAT_SUM_W-1:0]       sum_y
);

  localparam int TERMS = LANES * LANE_POSITIONS * FIELDS;
  localparam int SQUARE_W = 2 * ERR_W - 1;
  localparam int LANE_SUM_W = SQUARE_W + $clog2(LANE_POSITIONS * 2);
  localparam int POL_SUM_W = LANE_SUM_W + $clog2(LANES);
  localparam int LANE_COUNT_W = $clog2(LANES + 1);

  logic                         reset;
  logic                         pipe_clk;
  logic                         pipe_enable;
  logic                         total_clk;
  logic                         result_clk;

  logic [STAT_WINDOW_W-1:0]     cycles_left;
  logic                         first_cycle;
  logic                         last_cycle;
  logic                         running;

  logic [LANES*LANE_ERR_W-1:0]  error;
  logic [LANES-1:0]             error_valid;

  logic [SQUARE_W-1:0]          square [TERMS];
  logic [LANES-1:0]             square_valid;
  logic [LANE_SUM_W-1:0]        lane_sum [LANES][2];
  logic [LANE_COUNT_W-1:0]      lane_count;
  logic [POL_SUM_W-1:0]         pol_sum [2];
  logic [LANE_COUNT_W-1:0]      pol_count;

  logic [2:0]                   active;
  logic [2:0]                   first;
  logic [2:0]                   last;

  logic [STAT_SUM_W-1:0]        total_x;
  logic [STAT_SUM_W-1:0]        total_y;
  logic [STAT_COUNT_W-1:0]      total_count;
  logic [STAT_SUM_W-1:0]        next_x;
  logic [STAT_SUM_W-1:0]        next_y;
  logic [STAT_COUNT_W-1:0]      next_count;
  logic                         publish;

  assign reset = !rst_n;

  // Window control, counted in the cycles of the stage 8 register
  assign running = |window;
  assign last_cycle = cycles_left == STAT_WINDOW_W'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= '0;
      cycles_left <= '0;
      first_cycle <= 1'b1;
    end else if (window_write) begin
      window <= window_data;
      cycles_left <= window_data;
      first_cycle <= 1'b1;
    end else if (running) begin
      cycles_left <= last_cycle ? window : cycles_left - 1'b1;
      first_cycle <= last_cycle;
    end
  end

  // Gate the pipeline while the statistics are stopped
  assign pipe_enable = running | window_write | active[0] | active[1];

  eq_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .rst     (reset),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Stage 8 error register
  always_ff @(posedge pipe_clk) begin
    error <= err_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= '0;
    end else begin
      error_valid <= err_valid;
    end
  end

  // Square every error component
  always_ff @(posedge pipe_clk) begin
    for (int term = 0; term < TERMS; term++) begin
      square[term] <= square_of(error[ERR_W*term +: ERR_W]);
    end
  end

  // Sum each lane's X and Y components
  always_ff @(posedge pipe_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pol = 0; pol < 2; pol++) begin
        lane_sum[lane][pol] <= square_valid[lane] ? lane_total(lane, pol) : '0;
      end
    end
    lane_count <= count_ones(square_valid);
  end

  // Sum the lanes
  always_ff @(posedge pipe_clk) begin
    for (int pol = 0; pol < 2; pol++) begin
      pol_sum[pol] <= pol_total(1'(pol));
    end
    pol_count <= lane_count;
  end

  // Carry the window marks down the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= '0;
      active <= '0;
      first <= '0;
      last <= '0;
    end else begin
      square_valid <= error_valid;
      active <= {active[1:0], running};
      first <= {first[1:0], first_cycle};
      last <= {last[1:0], last_cycle};
    end
  end

  // Accumulate
  assign next_x = (first[2] ? '0 : total_x) + STAT_SUM_W'(pol_sum[0]);
  assign next_y = (first[2] ? '0 : total_y) + STAT_SUM_W'(pol_sum[1]);
  assign next_count = (first[2] ? '0 : total_count) + STAT_COUNT_W'(pol_count * LANE_POSITIONS);

  eq_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (active[2]),
    .rst     (reset),
    .test_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_x <= next_x;
    total_y <= next_y;
    total_count <= next_count;
  end

  // Publish the totals in the cycle after the last accumulation
  always_ff @(posedge clk) begin
    if (reset) begin
      publish <= 1'b0;
    end else begin
      publish <= active[2] && last[2];
    end
  end

  eq_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (publish),
    .rst     (reset),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      sum_x <= '0;
      sum_y <= '0;
      symbol_count <= '0;
      windows_done <= '0;
    end else if (publish) begin
      sum_x <= total_x;
      sum_y <= total_y;
      symbol_count <= total_count;
      windows_done <= windows_done + 1'b1;
    end
  end

  // Square a signed error; the result is never negative and fits in 19 bits
  function automatic logic [SQUARE_W-1:0] square_of(input logic signed [ERR_W-1:0] value);
    logic signed [SQUARE_W-1:0] wide;
    wide = SQUARE_W'(value);
    return wide * wide;
  endfunction

  function automatic logic [LANE_SUM_W-1:0] lane_total(input int lane, input int pol);
    logic [LANE_SUM_W-1:0] total;
    total = '0;
    for (int position = 0; position < LANE_POSITIONS; position++) begin
      for (int part = 0; part < 2; part++) begin
        total = total + LANE_SUM_W'(square[(lane * LANE_POSITIONS + position) * FIELDS + 2 * pol + part]);
      end
    end
    return total;
  endfunction

  function automatic logic [POL_SUM_W-1:0] pol_total(input logic pol);
    logic [POL_SUM_W-1:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + POL_SUM_W'(lane_sum[lane][pol]);
    end
    return total;
  endfunction

  function automatic logic [LANE_COUNT_W-1:0] count_ones(input logic [LANES-1:0] bits);
    logic [LANE_COUNT_W-1:0] count;
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = count + LANE_COUNT_W'(bits[lane]);
    end
    return count;
  endfunction

endmodule
