--- a/tb/bojnice_eq_tb.sv
+++ b/tb/bojnice_eq_tb.sv
@@ -874,6 +874,25 @@
     axi_write(REG_TRAIN_CTRL, {18'd0, 2'(tap), 4'(leak), 4'(mu), 3'd0, enable});
   endtask
 
+  task automatic set_err_limit(input int limit);
+    axi_write(REG_ERR_LIMIT, 32'(limit));
+  endtask
+
+  task automatic expect_err_limit(input bit [31:0] expected, input string when);
+    bit [31:0] data;
+    axi_read(REG_ERR_LIMIT, data);
+    if (data != expected)
+      fail($sformatf("ERR_LIMIT reads 0x%02h %s, expected 0x%02h", data, when, expected));
+  endtask
+
+  // find a sum whose error is the given value
+  function automatic int sum_for_error(int value);
+    for (int sum = -9000; sum <= 9000; sum++)
+      if (error_value(sum) == value)
+        return sum;
+    return 0;
+  endfunction
+
   task automatic wait_cycles(input int count);
     repeat (count)
       @(posedge clk);
@@ -1110,9 +1129,102 @@
     axi_check_read(REG_WAIT_COUNT);
     if (sb.model().wait_count < 2 * sb.model().sample_count / 3)
       fail("too few waits: the test missed entries in flight");
+    train_discards();
+    change_limit_in_traffic();
     read_back_tables();
   endtask
 
+  // discard samples that share a bank address with the samples in flight
+  // After a sweep with tap 0, component 2 of a sample comes from bank 1 of its own position alone, so the
+  // polarization 1 code chooses that error while every sample reads one address in banks 0, 2, 4 and 6.
+  task automatic train_discards();
+    bit [5:0] shared = 6'($urandom);
+    bit [5:0] codes [4];
+    bit [5:0] base_code = 6'($urandom);
+    int errors [4] = '{300, -250, 0, 40};
+    int discards = sb.model().discard_count;
+    int in_flight = sb.model().discard_in_flight;
+    int samples = sb.model().sample_count;
+    int waits = sb.model().wait_count;
+    traffic_mode = TRAFFIC_IDLE;
+    set_train_ctrl(0, 6, 0, 0);
+    axi_write(REG_TRAIN_CMD, 1);
+    wait_cycles(4);
+    wait_tables_ready();
+    for (int k = 0; k < 4; k++) begin
+      codes[k] = base_code ^ 6'(13 * k);
+      table_write(1, codes[k], {16'(sum_for_error(0)), 16'(sum_for_error(errors[k])), 32'd0});
+    end
+    set_err_limit(10);
+    symbol_set.delete();
+    foreach (codes[k])
+      symbol_set.push_back({codes[k], shared});
+    $display("[%0d] ERR_LIMIT 10, errors 300, -250, 0 and 40 on one shared address", cycle);
+    set_train_ctrl(1, 6, 0, 0);
+    traffic_mode = TRAFFIC_SET;
+    valid_percent = 100;
+    wait_cycles(600);
+    traffic_mode = TRAFFIC_IDLE;
+    wait_cycles(20);
+    axi_check_read(REG_SAMPLE_COUNT);
+    axi_check_read(REG_WAIT_COUNT);
+    discards = sb.model().discard_count - discards;
+    in_flight = sb.model().discard_in_flight - in_flight;
+    $display("[%0d] %0d samples discarded, %0d of them on an entry in flight; %0d taken, %0d waits", cycle, discards,
+             in_flight, sb.model().sample_count - samples, sb.model().wait_count - waits);
+    if (in_flight < 20 || sb.model().sample_count - samples < 20)
+      fail("too few discarded samples met an entry in flight");
+  endtask
+
+  // find how many edges after its handshake a write landed
+  // Only a write whose every landing edge changes the outputs differently leaves one edge.
+  task automatic write_landing(input bit [11:0] addr, input bit [31:0] data, output int delay);
+    int handshake;
+    int landed;
+    axi_write(addr, data);
+    handshake = sb.access_start;
+    wait_cycles(150);
+    landed = sb.landing_edge();
+    delay = landed < 0 ? -1 : landed - handshake;
+    $display("[%0d] write of 0x%02h to 0x%03h landed %0d edges after its handshake", cycle, data, addr, delay);
+    if (delay < 0)
+      fail($sformatf("the outputs left the landing edge of the write to 0x%03h open", addr));
+  endtask
+
+  // change ERR_LIMIT while random samples arrive in every cycle
+  // The enable and the limit are registers of one window, so a write of either lands on the same edge
+  // after its handshake, and the first sample decided with the new value shows that edge. The limit is
+  // raised from 0, so that few samples are taken and none waits while the write can land.
+  task automatic change_limit_in_traffic();
+    int limits [] = '{4, 6, 2, 8, 0, 63};
+    int discards;
+    int enable_delay;
+    int limit_delay;
+    set_train_ctrl(0, 3, 0, 0);
+    set_err_limit(63);
+    traffic_mode = TRAFFIC_RANDOM;
+    valid_percent = 100;
+    wait_cycles(50);
+    write_landing(REG_TRAIN_CTRL, {18'd0, 2'd0, 4'd0, 4'd3, 3'd0, 1'b1}, enable_delay);
+    set_err_limit(0);
+    wait_cycles(50);
+    write_landing(REG_ERR_LIMIT, 63, limit_delay);
+    if (limit_delay != enable_delay)
+      fail($sformatf("ERR_LIMIT acted %0d edges after its handshake, TRAIN_CTRL.enable %0d", limit_delay,
+                     enable_delay));
+    foreach (limits[i]) begin
+      discards = sb.model().discard_count;
+      set_err_limit(limits[i]);
+      wait_cycles(150);
+      $display("[%0d] ERR_LIMIT %0d during traffic: %0d discards, %0d model copies open", cycle, limits[i],
+               sb.model().discard_count - discards, sb.hyps.size());
+      if (limits[i] < 8 && sb.model().discard_count == discards)
+        fail($sformatf("no sample discarded with ERR_LIMIT %0d", limits[i]));
+    end
+    traffic_mode = TRAFFIC_IDLE;
+    wait_cycles(20);
+  endtask
+
   // access host tables during traffic
   task automatic run_host_collide();
     bit [11:0] symbol;
@@ -1220,9 +1332,65 @@
       wait_cycles(20);
       set_train_ctrl(0, mu, leak, 0);
     end
+    check_thresholds();
     read_back_tables();
   endtask
 
+  // put one error on one component, the others at 0, and try the limits m >> 4 and m >> 4 - 1
+  // A step of 15 leaves every entry as it is, so each sample of the symbol has the same error.
+  task automatic check_thresholds();
+    int values [] = '{-512, 511, -300, 200, -100, 40, -20, 5};
+    bit [31:0] count_before;
+    bit [31:0] count_after;
+    set_train_ctrl(1, 15, 0, 0);
+    for (int c = 0; c < FIELDS; c++)
+      foreach (values[i]) begin
+        int magnitude = values[i] < 0 ? -values[i] : values[i];
+        int target [FIELDS];
+        bit [63:0] entry;
+        bit [5:0] addr;
+        bit fits;
+        for (int k = 0; k < FIELDS; k++)
+          target[k] = k == c ? sum_for_error(values[i]) : sum_for_error(0);
+
+        // choose an address whose other banks leave bank 0 in range
+        do begin
+          addr = 6'($urandom);
+          fits = 1;
+          for (int k = 0; k < FIELDS; k++) begin
+            int rest = 0;
+            for (int bank = 1; bank < BANKS; bank++)
+              rest += field_value(sb.model().master[bank][addr], k);
+            if (target[k] - rest > 32767 || target[k] - rest < -32768)
+              fits = 0;
+            entry[16 * k +: 16] = 16'(target[k] - rest);
+          end
+        end while (!fits);
+        traffic_mode = TRAFFIC_IDLE;
+        table_write(0, addr, entry);
+        symbol_set.delete();
+        symbol_set.push_back({addr, addr});
+
+        for (int limit = magnitude >> 4; limit >= 0 && limit >= (magnitude >> 4) - 1; limit--) begin
+          set_err_limit(limit);
+          axi_read(REG_SAMPLE_COUNT, count_before);
+          traffic_mode = TRAFFIC_SET;
+          valid_percent = 100;
+          wait_cycles(32);
+          traffic_mode = TRAFFIC_IDLE;
+          wait_cycles(16);
+          axi_read(REG_SAMPLE_COUNT, count_after);
+          $display("[%0d] component %0d error %0d, ERR_LIMIT %0d: %0d samples taken", cycle, c, values[i], limit,
+                   count_after - count_before);
+          if ((count_after != count_before) != (limit >= magnitude >> 4))
+            fail($sformatf("component %0d error %0d with ERR_LIMIT %0d: %0d samples taken", c, values[i], limit,
+                           count_after - count_before));
+        end
+      end
+    set_err_limit(63);
+    set_train_ctrl(0, 15, 0, 0);
+  endtask
+
   // update +v and -v once each with opposite errors
   task automatic run_leak_mirror();
     bit [63:0] plus [BANKS];
@@ -1300,12 +1468,14 @@
     bit [31:0] data;
     bit [1:0] resp;
     bit aborted;
-    bit [11:0] reserved [] = '{12'h024, 12'h0FC, 12'h12C, 12'h1FC, 12'h200, 12'h7F0, 12'hFFC};
+    bit [11:0] reserved [] = '{12'h024, 12'h0FC, 12'h130, 12'h1FC, 12'h200, 12'h7F0, 12'hFFC};
     bit [11:0] registers [] = '{REG_ID, REG_STATUS, REG_STAT_WINDOW, REG_STAT_SEQ, REG_STAT_COUNT, REG_STAT_X_LO,
                                 REG_STAT_X_HI, REG_STAT_Y_LO, REG_STAT_Y_HI, REG_TRAIN_CTRL, REG_TRAIN_CMD,
                                 REG_TRAIN_STATUS, REG_TBL_ADDR, REG_TBL_WDATA_LO, REG_TBL_WDATA_HI,
-                                REG_TBL_RDATA_LO, REG_TBL_RDATA_HI, REG_SAMPLE_COUNT, REG_WAIT_COUNT};
-    bit [11:0] writable [] = '{REG_STAT_WINDOW, REG_TRAIN_CTRL, REG_TBL_ADDR, REG_TBL_WDATA_LO, REG_TBL_WDATA_HI};
+                                REG_TBL_RDATA_LO, REG_TBL_RDATA_HI, REG_SAMPLE_COUNT, REG_WAIT_COUNT,
+                                REG_ERR_LIMIT};
+    bit [11:0] writable [] = '{REG_STAT_WINDOW, REG_TRAIN_CTRL, REG_TBL_ADDR, REG_TBL_WDATA_LO, REG_TBL_WDATA_HI,
+                               REG_ERR_LIMIT};
 
     traffic_mode = TRAFFIC_RANDOM;
     valid_percent = 70;
@@ -1316,6 +1486,8 @@
       axi_read(registers[i], data);
       if (is_stat_result(registers[i]) && data != 0)
         fail($sformatf("register 0x%03h reads 0x%08h after reset, expected 0", registers[i], data));
+      if (registers[i] == REG_ERR_LIMIT && data != 32'(ERR_LIMIT_RESET))
+        fail($sformatf("ERR_LIMIT reads 0x%08h after reset", data));
     end
 
     // vary write order and response delay
@@ -1429,6 +1601,7 @@
       set_train_ctrl(1, 4, 2, 0);
       wait_cycles(300);
     end
+    reset_clk_with_limit();
 
     // split a write's beats across rst_n
     foreach (split_orders[i]) begin
@@ -1463,6 +1636,34 @@
     read_back_tables();
   endtask
 
+  // reset the clk domain with a limit set, during a write of ERR_LIMIT
+  task automatic reset_clk_with_limit();
+    bit [1:0] resp;
+    bit aborted;
+    int discards;
+    set_err_limit(3);
+    expect_err_limit(3, "after a write");
+    wait_cycles(200);
+    if (sb.model().discard_count == 0)
+      fail("no sample discarded with ERR_LIMIT 3 before rst_n");
+    $display("[%0d] rst_n with ERR_LIMIT 3, %0d samples discarded so far, during a write of ERR_LIMIT", cycle,
+             sb.model().discard_count);
+    fork
+      axi_write_response(REG_ERR_LIMIT, 5, 4'hF, ORDER_TOGETHER, 0, resp, aborted);
+      begin
+        wait_cycles(2);
+        pulse_rst_n(8 + $urandom_range(4));
+      end
+    join
+    expect_err_limit(32'(ERR_LIMIT_RESET), "in the first access after rst_n");
+    wait_tables_ready();
+    set_train_ctrl(1, 4, 2, 0);
+    discards = sb.model().discard_count;
+    wait_cycles(300);
+    if (sb.model().discard_count != discards)
+      fail("samples discarded after rst_n");
+  endtask
+
   // reset the aclk domain alone during an access
   task automatic run_reset_axi();
     bit [31:0] data;
@@ -1500,9 +1701,41 @@
       axi_check_read(REG_TBL_WDATA_HI);
       axi_check_read(REG_TBL_RDATA_LO);
     end
+    reset_axi_with_limit();
     read_back_tables();
   endtask
 
+  // reset the aclk domain with a limit set, during a write of ERR_LIMIT
+  // The clk side keeps ERR_LIMIT, so the limit of the write or the one before it must read back.
+  task automatic reset_axi_with_limit();
+    bit [31:0] data;
+    bit [1:0] resp;
+    bit aborted;
+    int discards;
+    set_train_ctrl(1, 4, 3, 0);
+    set_err_limit(3);
+    wait_cycles(150);
+    for (int round = 0; round < 2; round++) begin
+      discards = sb.model().discard_count;
+      $display("[%0d] aresetn with ERR_LIMIT 3, during a write of ERR_LIMIT, round %0d", cycle, round);
+      fork
+        axi_write_response(REG_ERR_LIMIT, 4 + round, 4'hF, ORDER_TOGETHER, round == 0 ? 6 : 0, resp, aborted);
+        begin
+          wait_cycles(3 + 2 * round);
+          pulse_aresetn(8);
+        end
+      join
+      axi_read(REG_ERR_LIMIT, data);
+      if (data != 3 && data != 4 + round)
+        fail($sformatf("ERR_LIMIT reads 0x%02h after aresetn, expected 3 or %0d", data, 4 + round));
+      wait_cycles(150);
+      if (sb.model().discard_count == discards)
+        fail("no sample discarded after aresetn");
+      set_err_limit(3);
+    end
+    set_train_ctrl(0, 4, 3, 0);
+  endtask
+
   // apply minimum resets from a random state and during a transfer
   task automatic run_reset_min();
     bit [31:0] data;
--- a/tb/eq_model_pkg.sv
+++ b/tb/eq_model_pkg.sv
@@ -33,9 +33,11 @@
   localparam bit [11:0] REG_TBL_RDATA_HI = 12'h120;
   localparam bit [11:0] REG_SAMPLE_COUNT = 12'h124;
   localparam bit [11:0] REG_WAIT_COUNT = 12'h128;
+  localparam bit [11:0] REG_ERR_LIMIT = 12'h12C;
 
   localparam bit [31:0] ID_VALUE = 32'h4245_5130;
   localparam bit [31:0] TRAIN_CTRL_RESET = 32'h0000_0040;
+  localparam bit [5:0] ERR_LIMIT_RESET = 6'h3F;
 
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
@@ -87,7 +89,7 @@
 
   function automatic bit is_mapped(bit [11:0] addr);
     bit [11:0] word = word_address(addr);
-    return (word <= REG_STAT_Y_HI) || (word >= REG_TRAIN_CTRL && word <= REG_WAIT_COUNT);
+    return (word <= REG_STAT_Y_HI) || (word >= REG_TRAIN_CTRL && word <= REG_ERR_LIMIT);
   endfunction
 
   function automatic bit is_stat_result(bit [11:0] addr);
@@ -99,7 +101,7 @@
     bit [11:0] word = word_address(addr);
     return word == REG_STAT_WINDOW || word == REG_TRAIN_CTRL || word == REG_TRAIN_CMD
         || word == REG_TBL_ADDR || word == REG_TBL_WDATA_LO || word == REG_TBL_WDATA_HI
-        || word == REG_TBL_OP;
+        || word == REG_TBL_OP || word == REG_ERR_LIMIT;
   endfunction
 
   // expected responses
@@ -195,6 +197,17 @@
     return entry;
   endfunction
 
+  // find a component whose error magnitude, in units of 16, is above the limit
+  function automatic bit error_over_limit(bit [39:0] err, bit [5:0] limit);
+    for (int c = 0; c < FIELDS; c++) begin
+      int value = int'($signed(err[10 * c +: 10]));
+      int magnitude = value < 0 ? -value : value;
+      if ((magnitude >> 4) > int'(limit))
+        return 1;
+    end
+    return 0;
+  endfunction
+
   // cycle model of the slice
   class eq_slice_model;
 
@@ -262,6 +275,7 @@
     bit [31:0] rdata_hi;
     bit [31:0] sample_count;
     bit [31:0] wait_count;
+    bit [5:0] err_limit;
 
     // top registers
     bit [23:0] stat_window;
@@ -277,8 +291,15 @@
     bit [11:0] cfg_addr;
     bit [31:0] cfg_data;
 
+    // discarded samples, and those among them that met an entry in flight
+    int discard_count;
+    int discard_in_flight;
+
     // hypothesis bookkeeping
+    // landed_at is the edge at which this copy took the current write, -2 once copies that took it at
+    // different edges have merged.
     int applied_access;
+    int landed_at;
     bit [31:0] read_values [$];
 
     function new();
@@ -346,6 +367,7 @@
       train_mu = TRAIN_CTRL_RESET[7:4];
       train_leak = TRAIN_CTRL_RESET[11:8];
       train_tap = TRAIN_CTRL_RESET[13:12];
+      err_limit = ERR_LIMIT_RESET;
       table_addr = 0;
       table_bank = 0;
       wdata_lo = 0;
@@ -509,6 +531,8 @@
           wdata_lo = cfg_data;
         REG_TBL_WDATA_HI:
           wdata_hi = cfg_data;
+        REG_ERR_LIMIT:
+          err_limit = cfg_data[5:0];
         REG_TBL_OP:
           if (cfg_data == 32'd1 || cfg_data == 32'd2) begin
             host_pending = 1;
@@ -560,6 +584,7 @@
         REG_TBL_RDATA_HI: return rdata_hi;
         REG_SAMPLE_COUNT: return sample_count;
         REG_WAIT_COUNT: return wait_count;
+        REG_ERR_LIMIT: return {26'd0, err_limit};
         default: return 32'd0;
       endcase
     endfunction
@@ -679,7 +704,13 @@
           accept = host_request;
           host_pending = 0;
         end else if (train_enable && train_sample[rr].valid) begin
-          accept = sample_request(train_sample[rr]);
+          if (!error_over_limit(train_sample[rr].err, err_limit)) begin
+            accept = sample_request(train_sample[rr]);
+          end else begin
+            discard_count++;
+            if (conflicts(sample_request(train_sample[rr])))
+              discard_in_flight++;
+          end
         end
       end
 
@@ -741,10 +772,10 @@
               other.host_done, other.host_request})
         return 0;
       if ({train_enable, train_mu, train_leak, train_tap, table_addr, table_bank, wdata_lo, wdata_hi, rdata_lo, rdata_hi,
-           sample_count, wait_count, stat_window}
+           sample_count, wait_count, stat_window, err_limit}
           != {other.train_enable, other.train_mu, other.train_leak, other.train_tap, other.table_addr, other.table_bank,
               other.wdata_lo, other.wdata_hi, other.rdata_lo, other.rdata_hi, other.sample_count, other.wait_count,
-              other.stat_window})
+              other.stat_window, other.err_limit})
         return 0;
       if ({cfg_pending, cfg_addr, cfg_data} != {other.cfg_pending, other.cfg_addr, other.cfg_data})
         return 0;
@@ -890,6 +921,7 @@
         access_forks = 0;
       foreach (hyps[i]) begin
         hyps[i].read_values.delete();
+        hyps[i].landed_at = -1;
         if (!event_record.write)
           hyps[i].note_read(access_addr);
       end
@@ -908,6 +940,12 @@
               return 0;
           return 1;
         end
+        REG_ERR_LIMIT: begin
+          foreach (hyps[i])
+            if (hyps[i].train_enable && hyps[i].err_limit != access_data[5:0])
+              return 0;
+          return 1;
+        end
         REG_TBL_OP: begin
           if (access_data != 32'd1)
             return 0;
@@ -974,14 +1012,25 @@
       merge();
     endfunction
 
+    // find the one edge at which every copy took the last write, or -1
+    function int landing_edge();
+      foreach (hyps[i])
+        if (hyps[i].landed_at < 0 || hyps[i].landed_at != hyps[0].landed_at)
+          return -1;
+      return hyps[0].landed_at;
+    endfunction
+
     // drop copies that equal an earlier one
     function void merge();
       eq_slice_model kept [$];
       foreach (hyps[i]) begin
         bit duplicate = 0;
         foreach (kept[k])
-          if (!duplicate && kept[k].same(hyps[i]))
+          if (!duplicate && kept[k].same(hyps[i])) begin
             duplicate = 1;
+            if (kept[k].landed_at != hyps[i].landed_at)
+              kept[k].landed_at = -2;
+          end
         if (!duplicate)
           kept.push_back(hyps[i]);
       end
@@ -1004,6 +1053,7 @@
             eq_slice_model copy = hyps[i].clone();
             copy.cfg_write(access_addr, access_data);
             copy.applied_access = access_id;
+            copy.landed_at = n;
             hyps.push_back(copy);
           end
       end
