diff -ruN a/tb/nts_model.sv b/tb/nts_model.sv
--- a/tb/nts_model.sv
+++ b/tb/nts_model.sv
@@ -22,10 +22,14 @@
   localparam logic [11:0] ADDR_CREDIT_ERR = 12'h00C;
   localparam logic [11:0] ADDR_DROP_ERR = 12'h010;
   localparam logic [11:0] ADDR_STEP_COUNT = 12'h014;
+  localparam logic [11:0] ADDR_ID = 12'h018;
   localparam logic [11:0] ADDR_TABLE_DATA0 = 12'h020;
   localparam logic [11:0] ADDR_TABLE_DATA1 = 12'h024;
   localparam logic [11:0] ADDR_TABLE_CMD = 12'h028;
 
+  localparam logic [7:0] REVISION = 8'h11;
+  localparam logic [31:0] ID_VALUE = {19'd0, 5'(TSI_DEPTH), REVISION};
+
   typedef logic [33:0] word_t;
 
   function automatic word_t route_shift(word_t flit, int source);
@@ -553,6 +557,13 @@
             error = 1;
           rdata = step_count;
         end
+`ifdef NTS_ID_REGISTER
+        ADDR_ID: begin
+          if (write)
+            error = 1;
+          rdata = ID_VALUE;
+        end
+`endif
         ADDR_TABLE_DATA0: begin
           if (write) begin
             table_data0 = wdata;
diff -ruN a/tb/nts_tb.sv b/tb/nts_tb.sv
--- a/tb/nts_tb.sv
+++ b/tb/nts_tb.sv
@@ -1418,7 +1418,7 @@
       apb_read(12'(a * 4));
     apb_read(12'hffc);
     apb_read(12'h02c);
-    apb_write(12'h018, 32'hffff_ffff);
+    apb_write(12'h01c, 32'hffff_ffff);
     apb_write(12'h7f0, 32'h1);
     apb_write(ADDR_STEP_COUNT, 32'h5);
     apb_write(ADDR_CTRL, 32'hffff_fffe);
@@ -1435,6 +1435,21 @@
     apb_read(ADDR_STEP_LEN + 12'h2);
     apb_read(ADDR_TABLE_CMD);
 
+`ifdef NTS_ID_REGISTER
+    // id at every byte offset, then writes that must change nothing
+    apb_write(ADDR_TABLE_DATA0, 32'h0123_4567);
+    apb_write(ADDR_TABLE_DATA1, 32'h89ab_cdef);
+    for (int b = 0; b < 4; b++)
+      apb_read(ADDR_ID + 12'(b));
+    $display("ID reads %h", apb_rdata);
+    apb_write(ADDR_ID, 32'hffff_ffff);
+    apb_write(ADDR_ID + 12'h1, 32'h0);
+    apb_write(ADDR_ID + 12'h3, ~ID_VALUE);
+    apb_write(ADDR_ID, ID_VALUE);
+    for (int a = 0; a < 12; a++)
+      apb_read(12'(a * 4));
+`endif
+
     // table write and read back on every output
     for (int o = 0; o < PORTS; o++) begin
       int words [3];
@@ -1491,6 +1506,9 @@
     apb_read(ADDR_STATUS);
     apb_write(ADDR_CTRL, 1);
     apb_read(ADDR_CTRL);
+`ifdef NTS_ID_REGISTER
+    apb_read(ADDR_ID);
+`endif
     apb_write(ADDR_CTRL, 0);
     apb_read(ADDR_CTRL);
   endtask
@@ -1738,6 +1756,86 @@
     apb_read(ADDR_STATUS);
   endtask
 
+  // one read per offset against a rst_n fall that many clk edges after its setup, until the fall is 3 pclk periods past the end
+  task automatic reset_read_sweep(logic [11:0] address, inout int offsets, inout int wrong);
+    int offset;
+    int served;
+    bit past_end;
+    string missed;
+    offset = 0;
+    served = 0;
+    past_end = 0;
+    missed = "";
+    while (!past_end && offset < 400) begin
+      realtime start_time;
+      realtime end_time;
+      realtime fall_time;
+      logic [31:0] value;
+      bit held;
+      if (address == ADDR_STEP_LEN)
+        apb_write(ADDR_STEP_LEN, 700);
+      fork
+        begin
+          @(negedge pclk);
+          start_time = $realtime;
+          apb_call(APB_RAW, 0, address, 0);
+          end_time = $realtime;
+        end
+        begin
+          @(negedge pclk);
+          repeat (offset) @(negedge clk);
+          pulse_rst_n(16, 8, 0);
+        end
+        begin
+          @(negedge rst_n);
+          fall_time = $realtime;
+        end
+      join
+      value = apb_rdata;
+      if (address == ADDR_STEP_LEN)
+        held = (value == 700 || value == 1024);
+      else
+        held = (value == ID_VALUE);
+      if (apb_error === 1'b0) begin
+        served++;
+        if (!held) begin
+          wrong++;
+          missed = {missed, $sformatf(" %0d:%h", offset, value)};
+          fail($sformatf("read of %h returns %h with rst_n falling %0d clk edges into it (access ends at %0d)",
+                         address, value, offset, int'((end_time - start_time) / period_ns)));
+        end
+      end else if (fall_time > end_time) begin
+        fail($sformatf("read of %h is refused though rst_n fell after it ended", address));
+      end
+      past_end = (fall_time > end_time + 3.0 * pclk_period_ns);
+      offset++;
+      next_cycle(8);
+      settle_apb();
+    end
+    if (!past_end)
+      fail($sformatf("reset sweep on %h never passed the end of the access", address));
+    offsets += offset;
+    $display("reset_read %h: %0d offsets, %0d served, wrong at offsets%s", address, offset, served,
+             missed == "" ? " none" : missed);
+  endtask
+
+  // test=reset_read
+  task automatic test_reset_read();
+    int offsets;
+    int wrong;
+    first_reset();
+    credits_at_once();
+    offsets = 0;
+    wrong = 0;
+    reset_read_sweep(ADDR_STEP_LEN, offsets, wrong);
+`ifdef NTS_ID_REGISTER
+    reset_read_sweep(ADDR_ID, offsets, wrong);
+`endif
+    apb_read(ADDR_STEP_LEN);
+    figure("reset_read_offsets", offsets);
+    figure("reset_read_wrong_values", wrong);
+  endtask
+
   function automatic void clear_bench();
     errors = 0;
     mismatches = 0;
@@ -1819,7 +1917,8 @@
     // 1.2 ns to keep the runs short, unless +pclk_period_ns gives the period (the power
     // workload runs at 10 ns, as sign-off times pclk).
     if (!$value$plusargs("pclk_period_ns=%f", pclk_period_ns)) begin
-      if (test_name == "regs" || test_name == "reset_switch" || test_name == "reset_apb")
+      if (test_name == "regs" || test_name == "reset_switch" || test_name == "reset_apb"
+          || test_name == "reset_read")
         pclk_period_ns = 10.0;
       else
         pclk_period_ns = 1.2;
@@ -1851,6 +1950,7 @@
       "regs": test_regs();
       "reset_switch": test_reset_switch();
       "reset_apb": test_reset_apb();
+      "reset_read": test_reset_read();
       "full_step": test_full_step();
       default: fail({"unknown test ", test_name});
     endcase
