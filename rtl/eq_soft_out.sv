// Soft output register

module eq_soft_out
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SOFT_DATA_W-1:0] lane_soft_data,
  input  logic [LANES-1:0]       lane_soft_valid,
  output logic [SOFT_DATA_W-1:0] soft_data,
  output logic                   soft_valid
);

  // Register the soft values at stage 8
  always_ff @(posedge clk) begin
    soft_data <= lane_soft_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= &lane_soft_valid;
    end
  end

endmodule
