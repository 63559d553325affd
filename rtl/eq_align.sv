// Code input and window alignment

module eq_align
  import eq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [CODE_DATA_W-1:0]           code_data,
  input  logic                             code_valid,
  input  logic [OVERLAP_W-1:0]             ovl_in,
  output logic [OVERLAP_W-1:0]             ovl_out,
  input  logic                             tables_ready,
  output logic [OVERLAP_W+CODE_DATA_W-1:0] window,
  output logic                             window_valid,
  output logic                             window_ready
);

  logic [CODE_DATA_W-1:0] code_register;
  logic                   code_valid_register;
  logic [CODE_DATA_W-1:0] own_codes;
  logic [OVERLAP_W-1:0]   overlap_codes;

  // Sample the codes in every cycle, also in reset, so that ovl_out stays live
  always_ff @(posedge clk) begin
    code_register <= code_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid_register <= 1'b0;
    end else begin
      code_valid_register <= code_valid;
    end
  end

  // Send positions 5 to 7 east
  assign ovl_out = code_register[CODE_DATA_W-1 -: OVERLAP_W];

  // Delay the own codes to meet the overlap link
  always_ff @(posedge clk) begin
    own_codes <= code_register;
    overlap_codes <= ovl_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      window_valid <= code_valid_register;
      window_ready <= tables_ready;
    end
  end

  // Align symbols -3 to 7
  assign window = {own_codes, overlap_codes};

endmodule
