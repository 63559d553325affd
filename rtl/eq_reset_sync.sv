// Reset synchronizer

module eq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic [1:0] sync_stage;
  logic [1:0] delay_stage;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Delay without clear
  always_ff @(posedge clk) begin
    delay_stage <= {delay_stage[0], sync_stage[1]};
  end

  assign rst_n_sync = delay_stage[1];

endmodule
