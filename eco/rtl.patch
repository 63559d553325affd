Revision 2 of eq_train: error limit on training samples

--- a/rtl/eq_train_regs.sv
+++ b/rtl/eq_train_regs.sv
@@ -19,6 +19,7 @@
   output logic [3:0]            train_leak,
   output logic [1:0]            train_tap,
   output logic                  resweep_write,
+  output logic [5:0]            error_limit,
 
   output logic                  host_pending,
   output logic                  host_write,
@@ -49,6 +50,7 @@
   localparam logic [WORD_W-1:0] TBL_RDATA_HI_WORD = WORD_W'(8'h20 >> 2);
   localparam logic [WORD_W-1:0] SAMPLE_COUNT_WORD = WORD_W'(8'h24 >> 2);
   localparam logic [WORD_W-1:0] WAIT_COUNT_WORD   = WORD_W'(8'h28 >> 2);
+  localparam logic [WORD_W-1:0] ERR_LIMIT_WORD    = WORD_W'(8'h2C >> 2);
 
   localparam logic [CFG_DATA_W-1:0] OP_READ  = 32'd1;
   localparam logic [CFG_DATA_W-1:0] OP_WRITE = 32'd2;
@@ -85,7 +87,7 @@
 
   // Decode the window
   assign word = request_address[WORD_W+1:2];
-  assign mapped = (request_address[CFG_ADDR_W-1:8] == 4'h1) && (word <= WAIT_COUNT_WORD);
+  assign mapped = (request_address[CFG_ADDR_W-1:8] == 4'h1) && (word <= ERR_LIMIT_WORD);
   assign operation = request_write && (word == TBL_OP_WORD);
   assign refused = !mapped || (operation && request_data != OP_READ && request_data != OP_WRITE);
   assign register_write = request && request_write && !refused;
@@ -101,6 +103,7 @@
       train_mu <= 4'd4;
       train_leak <= 4'd0;
       train_tap <= 2'd0;
+      error_limit <= 6'h3F;
       table_address <= '0;
       table_bank <= '0;
       table_data <= '0;
@@ -118,6 +121,7 @@
         end
         TBL_WDATA_LO_WORD: table_data[31:0] <= request_data;
         TBL_WDATA_HI_WORD: table_data[63:32] <= request_data;
+        ERR_LIMIT_WORD:    error_limit <= request_data[5:0];
         default: ;
       endcase
     end
@@ -172,6 +176,7 @@
       TBL_RDATA_HI_WORD: read_value = table_read[63:32];
       SAMPLE_COUNT_WORD: read_value = sample_count;
       WAIT_COUNT_WORD:   read_value = wait_count;
+      ERR_LIMIT_WORD:    read_value = {26'd0, error_limit};
       default:           read_value = '0;
     endcase
   end
--- a/rtl/eq_train.sv
+++ b/rtl/eq_train.sv
@@ -52,6 +52,9 @@
   // so that no lane reads the replicas on the edge of the last write.
   localparam int READY_DELAY = 7;
 
+  // The error limit applies to the magnitude of each error component without its four low bits
+  localparam int LIMIT_LSB = 4;
+
   logic                                  reset;
 
   logic [LANES-1:0]                      sample_valid;
@@ -66,6 +69,7 @@
   logic [3:0]                            train_leak;
   logic [1:0]                            train_tap;
   logic                                  resweep_write;
+  logic [5:0]                            error_limit;
   logic                                  host_pending;
   logic                                  host_write;
   logic [ADDR_W-1:0]                     table_address;
@@ -103,6 +107,9 @@
   logic                                  take_sweep;
   logic                                  take_host;
   logic                                  take_sample;
+  logic [SAMP_ERR_W-1:0]                 slot_error;
+  logic [FIELDS-1:0]                     error_over;
+  logic                                  sample_discard;
 
   logic [BANKS-1:0]                      master_read;
   logic [BANKS-1:0][ENTRY_W-1:0]         read_data;
@@ -201,6 +208,7 @@
     .train_leak    (train_leak),
     .train_tap     (train_tap),
     .resweep_write (resweep_write),
+    .error_limit   (error_limit),
     .host_pending  (host_pending),
     .host_write    (host_write),
     .table_address (table_address),
@@ -293,11 +301,32 @@
   assign take_sample = accept_open && !host_pending && train_enable && sample_valid[slot_lane];
   assign host_taken = accept_free && take_host;
 
+  // Compare the slot's error with the limit
+  // The magnitude is not formed, to keep the change small. A negative component's complement is
+  // its magnitude less one, which has the same high bits unless the low bits are all 0. In that
+  // case the magnitude's high bits are one more, and the extra compare bit adds the one.
+  assign slot_error = sample_error[slot_lane];
+
+  for (genvar c = 0; c < FIELDS; c++) begin : g_limit
+    logic [ERR_W-1:0]           component;
+    logic [ERR_W-LIMIT_LSB-1:0] high;
+    logic                       carry;
+
+    assign component = slot_error[ERR_W*c +: ERR_W];
+    assign high = component[ERR_W-1] ? ~component[ERR_W-1:LIMIT_LSB] : component[ERR_W-1:LIMIT_LSB];
+    assign carry = component[ERR_W-1] && component[LIMIT_LSB-1:0] == '0;
+    assign error_over[c] = {high, carry} > {error_limit, 1'b0};
+  end
+
+  assign sample_discard = |error_over;
+
+  // Only the valid bit sees the discard. The other accept registers load as before, since
+  // nothing reads them while the valid bit is 0.
   always_ff @(posedge clk) begin
     if (reset) begin
       accept_valid <= 1'b0;
     end else if (accept_free) begin
-      accept_valid <= take_sweep || take_host || take_sample;
+      accept_valid <= take_sweep || take_host || (take_sample && !sample_discard);
     end
   end
 
@@ -550,6 +579,14 @@
   // Check that sweep words never wait
   assert property (@(posedge clk) disable iff (reset !== 1'b0) take_sweep |-> accept_free);
 
+  // Check that a discarded sample never enters
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) accept_free && take_sample && sample_discard |=> !accept_valid);
+
+  // Check that sweep words and host operations are never discarded
+  // The last cycle of reset already offers sweep word 0, which reset keeps out of the accept
+  // register, so the antecedent requires reset low.
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) !reset && accept_free && (take_sweep || take_host) |=> accept_valid);
+
   // Check the control state out of reset
   assert property (@(posedge clk) disable iff (reset !== 1'b0)
                    !$isunknown({accept_valid, s1_valid, s2_valid, s3_valid, s3_write, sweep_pending,
