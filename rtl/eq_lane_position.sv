// Lane position tables and adder tree

module eq_lane_position
  import eq_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [UPD_ADDR_W-1:0]    read_address,
  input  logic [BANKS-1:0]         write_enable,
  input  logic [UPD_ADDR_W-1:0]    write_address,
  input  logic [UPD_DATA_W-1:0]    write_data,
  output logic [FIELDS*TREE_W-1:0] sum
);

  localparam int PAIR_W = FIELD_W + 1;
  localparam int LEAVES = 2 ** $clog2(TAPS);

  logic [BANKS-1:0][ENTRY_W-1:0]             read_data;
  logic [FIELDS-1:0][TAPS-1:0][PAIR_W-1:0]  pair;

  // Sum the pairs in a balanced tree
  function automatic logic [TREE_W-1:0] tree_sum(input logic [TAPS-1:0][PAIR_W-1:0] values);
    logic signed [TREE_W-1:0] level [LEAVES];
    for (int i = 0; i < LEAVES; i++) begin
      level[i] = (i < TAPS) ? TREE_W'($signed(values[i])) : '0;
    end
    for (int width = LEAVES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = level[2 * i] + level[2 * i + 1];
      end
    end
    return level[0];
  endfunction

  // Place a replica of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    eq_sram u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (1'b1),
      .read_address  (read_address[ADDR_W*b +: ADDR_W]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[ADDR_W*b +: ADDR_W]),
      .write_data    (write_data[ENTRY_W*b +: ENTRY_W])
    );
  end

  // Add the X and Y banks of each tap
  always_ff @(posedge clk) begin
    for (int c = 0; c < FIELDS; c++) begin
      for (int t = 0; t < TAPS; t++) begin
        pair[c][t] <= PAIR_W'($signed(read_data[2*t][FIELD_W*c +: FIELD_W]))
                    + PAIR_W'($signed(read_data[2*t+1][FIELD_W*c +: FIELD_W]));
      end
    end
  end

  // Sum the taps of each component
  always_ff @(posedge clk) begin
    for (int c = 0; c < FIELDS; c++) begin
      sum[TREE_W*c +: TREE_W] <= tree_sum(pair[c]);
    end
  end

endmodule
