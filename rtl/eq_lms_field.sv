// Leaky LMS update of one table field

module eq_lms_field
  import eq_pkg::*;
(
  input  logic signed [FIELD_W-1:0] old,
  input  logic signed [FIELD_W-1:0] term,
  input  logic                      round_up,
  input  logic signed [STEP_W-1:0]  step,
  output logic signed [FIELD_W-1:0] updated
);

  localparam int TOTAL_W = FIELD_W + 2;
  localparam logic [FIELD_W-1:0] FIELD_MAX = {1'b0, {(FIELD_W - 1){1'b1}}};

  logic [TOTAL_W-1:0] total;
  logic [2:0]         top;
  logic               most_negative;

  // Subtract the rounded term and add the step in one sum
  // The rounding enters as the carry of the complement: old - (term + r) = old + ~term + !r.
  assign total = TOTAL_W'(old) + TOTAL_W'(~term) + TOTAL_W'(step) + TOTAL_W'(!round_up);

  // Saturate symmetrically
  // The top three bits of the sum show an overflow either way. A sum of exactly -32768 must
  // become -32767, which only sets bit 0, so its slower test of the low bits drives that bit
  // alone.
  assign top = total[TOTAL_W-1:FIELD_W-1];
  assign most_negative = top == 3'b111 && total[FIELD_W-2:0] == '0;

  always_comb begin
    if (!top[2] && top[1:0] != 2'b00) begin
      updated = FIELD_MAX;
    end else if (top[2] && top[1:0] != 2'b11) begin
      updated = -FIELD_MAX;
    end else begin
      updated = {total[FIELD_W-1:1], total[0] | most_negative};
    end
  end

endmodule
