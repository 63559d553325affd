// SRAM macro enables during a shift

module eq_macro_scan_check (
  input logic scan_en,
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  // check both enables on the read clock
  always @(posedge rclk)
    if (scan_en === 1'b1) begin
      bojnice_eq_tb.macro_shift_edges++;
      if (ren_in !== 1'b0 || wen_in !== 1'b0)
        bojnice_eq_tb.fail($sformatf("%m: ren_in %b, wen_in %b with scan_en at 1", ren_in, wen_in));
    end

  // check writes on the write clock
  // The write clock still pulses during a shift, because the wrapper's write gate opens through its
  // test enable, so only a write enable at 1 is an error here.
  always @(posedge wclk)
    if (scan_en === 1'b1 && wen_in !== 1'b0)
      bojnice_eq_tb.fail($sformatf("%m: write clock edge with wen_in %b and scan_en at 1", wen_in));

endmodule

// bind to every macro of the design
bind fakeregfile_64x64 eq_macro_scan_check u_scan_check (
  .scan_en (bojnice_eq_tb.scan_en),
  .rclk    (rclk),
  .ren_in  (ren_in),
  .wclk    (wclk),
  .wen_in  (wen_in)
);
