--- a/tb/ccl_tb.sv
+++ b/tb/ccl_tb.sv
@@ -632,6 +632,11 @@
     if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
   endtask
 
+  // ERROR as read: the flags given, and bit 3 set while OVERFLOW is not 0
+  function automatic bit [31:0] error_value(bit [31:0] flags);
+    return flags | {28'd0, model.overflow_error(), 3'd0};
+  endfunction
+
   // config registers, mirrored in the model when they are written in IDLE
   bit [31:0] shadow [0:63];
 
@@ -954,7 +959,8 @@
     stream_scene = new(2);
   endtask
 
-  `include "tb/ccl_tests.svh"
+  // found through the include folder, so that a patched copy of the bench reads its own tests
+  `include "ccl_tests.svh"
 
   initial begin
     bench_defaults();
@@ -975,7 +981,10 @@
         test_flush();
         test_single_slice();
       end
-      "registers":    test_registers();
+      "registers": begin
+        test_registers();
+        test_overflow_error();
+      end
       default:        fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
--- a/tb/ccl_tests.svh
+++ b/tb/ccl_tests.svh
@@ -754,11 +754,12 @@
     swath(9, 8'h5A, 8'hFF);
     expect_register(SWATHS, 2, "after two swaths");
     host_read(ERROR, data);
-    if (data !== {16'd0, model.sol_errors(), 8'd0})
-      fail($sformatf("ERROR reads %h after a framing error on slice 1, the model expects %h", data, {16'd0, model.sol_errors(), 8'd0}));
+    if (data !== error_value({16'd0, model.sol_errors(), 8'd0}))
+      fail($sformatf("ERROR reads %h after a framing error on slice 1, the model expects %h", data,
+                     error_value({16'd0, model.sol_errors(), 8'd0})));
     host_write_register(ERROR, 32'hFF00);
     for (int s = 0; s < 8; s++) model.slices[s].sol_error = 0;
-    expect_register(ERROR, 0, "after clearing the framing errors");
+    expect_register(ERROR, error_value(0), "after clearing the framing errors");
     for (int s = 0; s < 8; s++) expect_register(DROPS0 + 12'(s), 32'(model.drops[s]), "drops after two swaths");
     expect_register(OVERFLOW, 32'(model.overflow), "overflow after two swaths");
 
@@ -861,7 +862,7 @@
       fail($sformatf("model: slice %0d classified %0d pixels in %0d rows", slice, model.slices[slice].classified, rows));
     expect_register(STATUS, STATE_IDLE, "after the long swath");
     expect_register(SWATHS, 1, "after the long swath");
-    expect_register(ERROR, 0, "after the long swath");
+    expect_register(ERROR, error_value(0), "after the long swath");
     check_statistics(slice, 1, counted);
     note($sformatf("%0d records delivered, %0d from rows above 2047", records_seen, late_records));
   endtask
@@ -1037,12 +1038,12 @@
     // config, CTRL and table writes are refused
     host_write_register(EDGE_LEVEL, 32'h0055);
     expect_register(EDGE_LEVEL, shadow[EDGE_LEVEL], {state_name, ": config write"});
-    expect_register(ERROR, 32'h1, {state_name, ": config write"});
+    expect_register(ERROR, error_value(32'h1), {state_name, ": config write"});
     host_write_register(ERROR, 32'h1);
-    expect_register(ERROR, 32'h0, {state_name, ": ERROR.BUSY cleared"});
+    expect_register(ERROR, error_value(32'h0), {state_name, ": ERROR.BUSY cleared"});
 
     host_write_register(CTRL, 32'h3);
-    expect_register(ERROR, 32'h1, {state_name, ": CTRL write"});
+    expect_register(ERROR, error_value(32'h1), {state_name, ": CTRL write"});
     expect_register(STATUS, 32'(state), {state_name, ": CTRL write"});
     expect_register(SWATHS, 32'(model.swaths), {state_name, ": CTRL write"});
     host_write_register(ERROR, 32'h1);
@@ -1054,20 +1055,20 @@
     expect_register(TAB_WDATA_LO, 32'hDEAD_BEEF, {state_name, ": TAB_WDATA_LO"});
     wdata_known = 0;
     host_write_register(TAB_CMD, 32'(COMMAND_WRITE | COMMAND_BROADCAST | 14'd5));
-    expect_register(ERROR, 32'h2, {state_name, ": table write"});
+    expect_register(ERROR, error_value(32'h2), {state_name, ": table write"});
     expect_register(TAB_CMD, 32'(COMMAND_WRITE | COMMAND_BROADCAST | 14'd5), {state_name, ": TAB_CMD reads back"});
     host_write_register(TAB_CMD, 32'(14'd5 | (14'd2 << 10)));
     expect_register(TAB_RDATA_LO, saved_low, {state_name, ": table read"});
     expect_register(TAB_RDATA_HI, saved_high, {state_name, ": table read"});
-    expect_register(ERROR, 32'h2, {state_name, ": table read"});
+    expect_register(ERROR, error_value(32'h2), {state_name, ": table read"});
     host_write_register(ERROR, 32'h2);
-    expect_register(ERROR, 32'h0, {state_name, ": ERROR.TABLE cleared"});
+    expect_register(ERROR, error_value(32'h0), {state_name, ": ERROR.TABLE cleared"});
 
     // counters and flags stay writable
     host_write_register(DROPS0 + 4, 32'h1);
     model.drops[4] = 0;
     expect_register(DROPS0 + 4, 32'(model.drops[4]), {state_name, ": DROPS4"});
-    expect_register(ERROR, 32'h0, {state_name, ": after DROPS4"});
+    expect_register(ERROR, error_value(32'h0), {state_name, ": after DROPS4"});
   endtask
 
   task automatic test_registers();
@@ -1094,7 +1095,7 @@
     host_write_register(CTRL, 32'hFFFF_FFFC);
     expect_register(CTRL, 0, "CTRL reads 0");
     expect_register(STATUS, STATE_IDLE, "CTRL without START or REFRESH");
-    expect_register(ERROR, 0, "after the unlisted writes");
+    expect_register(ERROR, error_value(0), "after the unlisted writes");
 
     // field widths of the config registers
     for (bit [11:0] address = SLICE_EN; address <= THR_LIMITS; address++) begin
@@ -1131,13 +1132,13 @@
     host_write_register(TAB_CMD, 32'hFFFF_DDFF);
     expect_register(TAB_CMD, 32'h0000_1D7F, "TAB_CMD field widths");
     expect_register(TAB_RDATA_LO, 32'(model.slices[7].thresholds[127]) << 14 | 32'(model.slices[7].thresholds[126]), "threshold read 127");
-    expect_register(ERROR, 0, "table access in IDLE");
+    expect_register(ERROR, error_value(0), "table access in IDLE");
     fill_thresholds(14'd100);
 
     // START with fewer than five rows
     config_write(ROWS, 4);
     host_write_register(CTRL, 32'h1);
-    expect_register(ERROR, 32'h4, "START with ROWS 4");
+    expect_register(ERROR, error_value(32'h4), "START with ROWS 4");
     expect_register(STATUS, STATE_IDLE, "START with ROWS 4");
     expect_register(SWATHS, 0, "START with ROWS 4");
     host_write_register(ERROR, 32'h4);
@@ -1180,8 +1181,8 @@
           host_write_register(EDGE_LEVEL, 32'(100 + attempt));
           host_read(ERROR, error_bits);
           host_read(EDGE_LEVEL, value);
-          if (error_bits == 32'h1 && value == shadow[EDGE_LEVEL]) refresh_hits++;
-          else if (error_bits == 0 && value == 32'(100 + attempt)) begin
+          if (error_bits == error_value(32'h1) && value == shadow[EDGE_LEVEL]) refresh_hits++;
+          else if (error_bits == error_value(0) && value == 32'(100 + attempt)) begin
             idle_hits++;
             config_write(EDGE_LEVEL, 100 + attempt);
           end else fail($sformatf("config write behind REFRESH: ERROR %h, EDGE_LEVEL %h", error_bits, value));
@@ -1198,8 +1199,8 @@
           host_read(ERROR, error_bits);
           host_read(TAB_RDATA_LO, value);
           expected = model.slices[1].table_read(0, 9, known);
-          if (error_bits == 32'h2) refresh_hits++;
-          else if (error_bits == 0 && value == expected[31:0]) idle_hits++;
+          if (error_bits == error_value(32'h2)) refresh_hits++;
+          else if (error_bits == error_value(0) && value == expected[31:0]) idle_hits++;
           else fail($sformatf("table read behind REFRESH: ERROR %h, TAB_RDATA_LO %h", error_bits, value));
         end
       endcase
@@ -1239,6 +1240,103 @@
     note($sformatf("%0d records delivered, %0d after START with REFRESH", records_seen, records_seen - records_before));
   endtask
 
+  // ERROR.OVERFLOW set by a drop in each slice, cleared only through OVERFLOW, and kept through rst_reg_n
+
+  // five rows on the slices given with defect_ready low through the stream, so that their FIFOs overflow;
+  // with every threshold at 0 nearly each classified pixel gives a record
+  task automatic drop_swath(bit [7:0] enable);
+    ccl_scene::scene pattern;
+    pattern = random_scene(5, 4, 2);
+    pattern.add_defect(0, 2, 2015, 2, 60);
+    stream_scene = pattern;
+    stream_defaults();
+    fill_thresholds(14'd0);
+    ready_hold_low = 1;
+    begin_swath(5, enable, enable);
+    wait_stream();
+    ready_hold_low = 0;
+    finish_swath(enable);
+  endtask
+
+  task automatic test_overflow_error();
+    bit [31:0] data;
+    bit [7:0] slice_bit, remaining;
+    int order [8] = '{5, 0, 7, 2, 6, 1, 3, 4};
+    longint acks;
+
+    // what the register test left in OVERFLOW, cleared through OVERFLOW
+    expect_register(OVERFLOW, 32'(model.overflow), "OVERFLOW after the register test");
+    expect_register(ERROR, error_value(0), "ERROR after the register test");
+    host_write_register(OVERFLOW, 32'hFF);
+    model.overflow = 0;
+    expect_register(ERROR, 0, "ERROR after OVERFLOW is cleared");
+
+    // a drop in one slice at a time
+    for (int s = 0; s < 8; s++) begin
+      slice_bit = 8'(1 << s);
+      drop_swath(slice_bit);
+      if (model.overflow != slice_bit)
+        fail($sformatf("stimulus: OVERFLOW is %h in the model after a swath on slice %0d", model.overflow, s));
+      expect_register(OVERFLOW, 32'(slice_bit), $sformatf("slice %0d dropped", s));
+      expect_register(ERROR, 32'h8, $sformatf("slice %0d dropped", s));
+
+      // a 1 written to ERROR bit 3, and 1s to the other slices' OVERFLOW bits, change nothing
+      host_write_register(ERROR, s % 2 == 0 ? 32'h8 : 32'hFFFF_FFFF);
+      expect_register(ERROR, 32'h8, $sformatf("slice %0d dropped, after a write of 1 to ERROR bit 3", s));
+      expect_register(OVERFLOW, 32'(slice_bit), $sformatf("slice %0d dropped, after a write of 1 to ERROR bit 3", s));
+      host_write_register(OVERFLOW, 32'(~slice_bit));
+      expect_register(ERROR, 32'h8, $sformatf("slice %0d dropped, after 1s written to the other OVERFLOW bits", s));
+
+      host_write_register(OVERFLOW, s % 2 == 0 ? 32'(slice_bit) : 32'hFFFF_FFFF);
+      model.overflow = 0;
+      expect_register(OVERFLOW, 0, $sformatf("OVERFLOW of slice %0d cleared", s));
+      expect_register(ERROR, 0, $sformatf("OVERFLOW of slice %0d cleared", s));
+    end
+
+    // drops in every slice, cleared one bit at a time, with bit 3 held until the last
+    drop_swath(8'hFF);
+    if (model.overflow != 8'hFF) fail($sformatf("stimulus: OVERFLOW is %h in the model after a swath on every slice", model.overflow));
+    expect_register(OVERFLOW, 32'(model.overflow), "every slice dropped");
+    expect_register(ERROR, 32'h8, "every slice dropped");
+    for (int i = 0; i < 7; i++) begin
+      host_write_register(OVERFLOW, 32'(1 << order[i]));
+      model.overflow[order[i]] = 0;
+      expect_register(OVERFLOW, 32'(model.overflow), $sformatf("OVERFLOW %0d cleared", order[i]));
+      expect_register(ERROR, 32'h8, $sformatf("OVERFLOW %0d cleared, %0d bits left", order[i], 7 - i));
+    end
+    remaining = model.overflow;
+
+    // the other flags are set and cleared as before while bit 3 is set
+    config_write(ROWS, 4);
+    host_write_register(CTRL, 32'h1);
+    expect_register(ERROR, 32'hC, "START with ROWS 4 while OVERFLOW is set");
+    host_write_register(ERROR, 32'h8);
+    expect_register(ERROR, 32'hC, "after a write of 1 to ERROR bit 3 alone");
+    host_write_register(ERROR, 32'h4);
+    expect_register(ERROR, 32'h8, "after ERROR.ROWS is cleared");
+    expect_register(OVERFLOW, 32'(remaining), "after ERROR.ROWS is cleared");
+
+    // rst_reg_n alone leaves OVERFLOW, seen by a read in the first cycle after it
+    acks = host_acks;
+    reg_reset(30.0);
+    raise_transfer(0, ERROR, 0);
+    collect_transfer(acks, data);
+    if (data !== 32'h8) fail($sformatf("ERROR reads %h in the first cycle after rst_reg_n with OVERFLOW %h", data, remaining));
+    expect_register(OVERFLOW, 32'(remaining), "after rst_reg_n");
+
+    // rst_pix_n alone clears OVERFLOW and with it bit 3
+    @(posedge clk_pix);
+    #(0.3);
+    acks = host_acks;
+    pix_reset(40.0);
+    after_pix_reset();
+    raise_transfer(0, ERROR, 0);
+    collect_transfer(acks, data);
+    if (data !== 32'h0) fail($sformatf("ERROR reads %h in the first cycle after rst_pix_n", data));
+    expect_register(OVERFLOW, 0, "after rst_pix_n");
+    expect_register(ERROR, error_value(0), "after rst_pix_n");
+  endtask
+
   // a statistics word whose variance times gain reaches a step of the threshold exactly, or falls one short of it;
   // msq is odd at the step and even below it, so that its lowest bit decides the threshold
   function automatic bit [63:0] threshold_step_word(bit [7:0] gain, longint count);
