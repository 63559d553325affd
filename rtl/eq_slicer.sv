// 16QAM slicer

module eq_slicer
  import eq_pkg::*;
(
  input  logic [TREE_W-1:0] sum,
  output logic [SOFT_W-1:0] soft_value,
  output logic [ERR_W-1:0]  error_value
);

  localparam int WIDE_W = TREE_W + 1;
  localparam int LEVEL = 1024;
  localparam int SOFT_SHIFT = 5;
  localparam int EQ_SHIFT = 3;

  localparam logic signed [WIDE_W-1:0] SOFT_HIGH = WIDE_W'(2 ** (SOFT_W - 1) - 1);
  localparam logic signed [WIDE_W-1:0] SOFT_LOW = WIDE_W'(-(2 ** (SOFT_W - 1)));
  localparam logic signed [WIDE_W-1:0] ERR_HIGH = WIDE_W'(2 ** (ERR_W - 1) - 1);
  localparam logic signed [WIDE_W-1:0] ERR_LOW = WIDE_W'(-(2 ** (ERR_W - 1)));
  localparam logic signed [WIDE_W-1:0] INNER_HIGH = WIDE_W'(2 * LEVEL);
  localparam logic signed [WIDE_W-1:0] INNER_LOW = WIDE_W'(-2 * LEVEL);

  logic signed [WIDE_W-1:0] sum_wide;
  logic signed [WIDE_W-1:0] soft_round;
  logic signed [WIDE_W-1:0] decision_offset;
  logic signed [WIDE_W-1:0] error_round;

  assign sum_wide = WIDE_W'($signed(sum));

  // Round and saturate the soft value
  assign soft_round = (sum_wide + WIDE_W'(2 ** (SOFT_SHIFT - 1))) >>> SOFT_SHIFT;

  always_comb begin
    if (soft_round > SOFT_HIGH) begin
      soft_value = SOFT_W'(SOFT_HIGH);
    end else if (soft_round < SOFT_LOW) begin
      soft_value = SOFT_W'(SOFT_LOW);
    end else begin
      soft_value = SOFT_W'(soft_round);
    end
  end

  // Pick the nearest level
  // The offset is LEVEL times the decision plus 4, ready for the error below.
  always_comb begin
    if (sum_wide < INNER_LOW) begin
      decision_offset = WIDE_W'(-3 * LEVEL + 4);
    end else if (sum_wide[WIDE_W-1]) begin
      decision_offset = WIDE_W'(-LEVEL + 4);
    end else if (sum_wide < INNER_HIGH) begin
      decision_offset = WIDE_W'(LEVEL + 4);
    end else begin
      decision_offset = WIDE_W'(3 * LEVEL + 4);
    end
  end

  // Form the error with one carry chain
  // 128 * decision - ((sum + 4) >>> 3) equals (1024 * decision + 3 - sum) >>> 3, and ~sum
  // supplies -sum - 1, so the rounding of the equalized value needs no adder of its own.
  assign error_round = (decision_offset + ~sum_wide) >>> EQ_SHIFT;

  always_comb begin
    if (error_round > ERR_HIGH) begin
      error_value = ERR_W'(ERR_HIGH);
    end else if (error_round < ERR_LOW) begin
      error_value = ERR_W'(ERR_LOW);
    end else begin
      error_value = ERR_W'(error_round);
    end
  end

endmodule
