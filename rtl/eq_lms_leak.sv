// Leak term of one table field

module eq_lms_leak
  import eq_pkg::*;
(
  input  logic signed [FIELD_W-1:0] old,
  input  logic [3:0]                leak,
  output logic signed [FIELD_W-1:0] term,
  output logic                      round_up
);

  logic [FIELD_W-1:0] low_mask;

  // Shift the field down by leak
  // The arithmetic shift rounds toward minus infinity, so a negative field that loses set bits
  // has its term rounded up by one, which rounds the magnitude down as for a positive field.
  assign low_mask = ~({FIELD_W{1'b1}} << leak);
  assign round_up = old[FIELD_W-1] && |(old & low_mask);

  always_comb begin
    if (leak == 4'd0) begin
      term = '0;
    end else begin
      term = old >>> leak;
    end
  end

endmodule
