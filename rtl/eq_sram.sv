// Table SRAM wrapper

module eq_sram
  import eq_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               read_enable,
  input  logic [ADDR_W-1:0]  read_address,
  output logic [ENTRY_W-1:0] read_data,
  input  logic               write_enable,
  input  logic [ADDR_W-1:0]  write_address,
  input  logic [ENTRY_W-1:0] write_data
);

  logic read_active;
  logic write_active;
  logic write_clock;

  // Hold both ports off while the chains shift
  assign read_active = read_enable & !scan_en;
  assign write_active = write_enable & !scan_en;

  // Gate the write clock on the write enable
  // The gate takes no reset because nothing behind it is reset and the write enable is already
  // low during reset.
  eq_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_enable),
    .rst     (1'b0),
    .test_en (scan_en),
    .gclk    (write_clock)
  );

  // Connect the macro with a full mask
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_active),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_active),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({ENTRY_W{1'b1}})
  );

endmodule
