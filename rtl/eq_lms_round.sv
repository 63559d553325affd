// Rounding sum of one LMS step

module eq_lms_round
  import eq_pkg::*;
(
  input  logic signed [ERR_W-1:0]         error,
  input  logic [3:0]                      mu,
  output logic signed [STEP_SUM_W-1:0]    sum
);

  logic [STEP_SUM_W-1:0] half_mask;
  logic                  carry;

  // Add 2^(mu-1), less one for a negative error
  // Shifted right by mu, the sum gives the step with its magnitude rounded half away from zero.
  // The bias is a mask of mu - 1 ones plus a carry, so that one adder forms it.
  always_comb begin
    if (mu == 4'd0) begin
      half_mask = '0;
      carry = 1'b0;
    end else begin
      half_mask = ~({STEP_SUM_W{1'b1}} << (mu - 4'd1));
      carry = !error[ERR_W-1];
    end
  end

  assign sum = STEP_SUM_W'($signed({error, 3'b000})) + $signed(half_mask) + $signed(STEP_SUM_W'(carry));

endmodule
