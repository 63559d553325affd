// Clock gate wrapper

module eq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  // Open the gate during reset so that a synchronous reset reaches the registers behind it.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
