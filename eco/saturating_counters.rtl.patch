diff -ruN a/rtl/lsu_config.sv b/rtl/lsu_config.sv
--- a/rtl/lsu_config.sv
+++ b/rtl/lsu_config.sv
@@ -10,10 +10,8 @@
   // verilator lint_on UNUSEDSIGNAL
   input  logic        axi_wvalid,
   output logic        axi_wready,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [31:0] axi_wdata,
   input  logic [3:0]  axi_wstrb,
-  // verilator lint_on UNUSEDSIGNAL
   output logic        axi_bvalid,
   input  logic        axi_bready,
   output logic [1:0]  axi_bresp,
@@ -28,6 +26,9 @@
   output logic [1:0]  axi_rresp,
   output logic        cfg_count_enable,
   output logic        cfg_clear,
+  output logic [5:0]  cfg_stall_write,
+  output logic [31:0] cfg_stall_data,
+  output logic [3:0]  cfg_stall_strobe,
   output logic [6:0]  cfg_read_limit,
   input  logic [31:0] count_issue,
   input  logic [31:0] count_done,
@@ -74,8 +75,8 @@
   logic        aw_held_q;
   logic        w_held_q;
   logic [5:0]  aw_index_q;
-  logic [6:0]  w_data_q;                // only CTRL[1:0] and L2_READ_LIMIT[6:0] are stored
-  logic        w_strb_q;
+  logic [31:0] w_data_q;
+  logic [3:0]  w_strb_q;
   logic        bvalid_q;
   logic [1:0]  bresp_q;
   logic        aw_accept;
@@ -139,8 +140,8 @@
       aw_index_q <= axi_awaddr[7:2];
     end
     if (w_accept) begin
-      w_data_q <= axi_wdata[6:0];
-      w_strb_q <= axi_wstrb[0];
+      w_data_q <= axi_wdata;
+      w_strb_q <= axi_wstrb;
     end
   end
 
@@ -156,8 +157,8 @@
   logic       write_ctrl;
   logic       write_limit;
 
-  assign write_ctrl = write_fire & (aw_index_q == REG_CTRL) & w_strb_q;
-  assign write_limit = write_fire & (aw_index_q == REG_L2_READ_LIMIT) & w_strb_q;
+  assign write_ctrl = write_fire & (aw_index_q == REG_CTRL) & w_strb_q[0];
+  assign write_limit = write_fire & (aw_index_q == REG_L2_READ_LIMIT) & w_strb_q[0];
 
   always_ff @(posedge axi_aclk) begin
     if (!rst_q_n) begin
@@ -179,6 +180,34 @@
   assign cfg_clear = clear_q;
   assign cfg_read_limit = read_limit_q;
 
+  // STALL COUNTER WRITES
+  // The select is held for one axi_aclk cycle, two clk cycles, in which the counter takes the
+  // written bytes. The data and strobe registers stay unchanged through that cycle, since W is not
+  // taken again before the response has been accepted.
+  logic [5:0] stall_write_q;
+  logic [5:0] stall_write_next;
+
+  always_comb begin
+    stall_write_next = 6'd0;
+    for (int c = 0; c < 6; c++) begin
+      if (aw_index_q == REG_STALL_ISSUE + 6'(c)) begin
+        stall_write_next[c] = write_fire & (w_strb_q != 4'd0);
+      end
+    end
+  end
+
+  always_ff @(posedge axi_aclk) begin
+    if (!rst_q_n) begin
+      stall_write_q <= 6'd0;
+    end else begin
+      stall_write_q <= stall_write_next;
+    end
+  end
+
+  assign cfg_stall_write = stall_write_q;
+  assign cfg_stall_data = w_data_q;
+  assign cfg_stall_strobe = w_strb_q;
+
   // READ CHANNEL
   // The counters are read over the synchronous clk to axi_aclk path, one cycle after the
   // address is taken.
diff -ruN a/rtl/segment_lsu.sv b/rtl/segment_lsu.sv
--- a/rtl/segment_lsu.sv
+++ b/rtl/segment_lsu.sv
@@ -132,6 +132,9 @@
   logic             store_capture;
   logic             cfg_count_enable;
   logic             cfg_clear;
+  logic [5:0]       cfg_stall_write;
+  logic [31:0]      cfg_stall_data;
+  logic [3:0]       cfg_stall_strobe;
   logic [6:0]       cfg_read_limit;
   logic [31:0]      count_issue;
   logic [31:0]      count_done;
@@ -188,6 +191,9 @@
     .store_capture(store_capture),
     .cfg_count_enable(cfg_count_enable),
     .cfg_clear(cfg_clear),
+    .cfg_stall_write(cfg_stall_write),
+    .cfg_stall_data(cfg_stall_data),
+    .cfg_stall_strobe(cfg_stall_strobe),
     .count_issue(count_issue),
     .count_done(count_done),
     .count_l2_req(count_l2_req),
@@ -290,6 +296,9 @@
     .axi_rresp(axi_rresp),
     .cfg_count_enable(cfg_count_enable),
     .cfg_clear(cfg_clear),
+    .cfg_stall_write(cfg_stall_write),
+    .cfg_stall_data(cfg_stall_data),
+    .cfg_stall_strobe(cfg_stall_strobe),
     .cfg_read_limit(cfg_read_limit),
     .count_issue(count_issue),
     .count_done(count_done),
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -45,6 +45,9 @@
   output logic             store_capture,
   input  logic             cfg_count_enable,
   input  logic             cfg_clear,
+  input  logic [5:0]       cfg_stall_write,
+  input  logic [31:0]      cfg_stall_data,
+  input  logic [3:0]       cfg_stall_strobe,
   output logic [31:0]      count_issue,
   output logic [31:0]      count_done,
   output logic [31:0]      count_l2_req,
@@ -819,6 +822,9 @@
     .rst_n(rst_early_n),
     .count_enable(cfg_count_enable),
     .clear(cfg_clear),
+    .write_select(cfg_stall_write),
+    .write_data(cfg_stall_data),
+    .write_strobe(cfg_stall_strobe),
     .event_issue(event_issue_q),
     .event_done(event_done_q),
     .event_l2_req(event_l2_req_q),
diff -ruN a/rtl/stall_counters.sv b/rtl/stall_counters.sv
--- a/rtl/stall_counters.sv
+++ b/rtl/stall_counters.sv
@@ -1,9 +1,12 @@
-// Wrapping 32-bit stall counters on clk.
+// Saturating, writable 32-bit stall counters on clk.
 module stall_counters (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        count_enable,
   input  logic        clear,
+  input  logic [5:0]  write_select,     // one bit a counter, for a whole axi_aclk cycle
+  input  logic [31:0] write_data,
+  input  logic [3:0]  write_strobe,
   input  logic        event_issue,
   input  logic        event_done,
   input  logic        event_l2_req,
@@ -26,20 +29,35 @@
   // SPLIT COUNTERS
   // Each counter is two 16-bit halves. A flag registered with the low half says that it
   // is all ones, so the high half steps in the same cycle as the low half wraps and the
-  // carry never runs through all 32 bits in one cycle.
+  // carry never runs through all 32 bits in one cycle. The flag with an all-ones high half
+  // also marks a saturated counter, which then stops.
   for (genvar c = 0; c < 6; c++) begin : g_counter
     logic [15:0] low_q;
     logic [15:0] high_q;
     logic        low_full_q;
+    logic        saturated;
     logic        step;
+    logic [15:0] low_written;
+    logic [15:0] high_written;
 
-    assign step = count_enable & events[c];
+    assign saturated = low_full_q & (&high_q);
+    assign step = count_enable & events[c] & ~saturated;
+
+    // BYTE-LANE WRITE
+    assign low_written[7:0] = write_strobe[0] ? write_data[7:0] : low_q[7:0];
+    assign low_written[15:8] = write_strobe[1] ? write_data[15:8] : low_q[15:8];
+    assign high_written[7:0] = write_strobe[2] ? write_data[23:16] : high_q[7:0];
+    assign high_written[15:8] = write_strobe[3] ? write_data[31:24] : high_q[15:8];
 
     always_ff @(posedge clk) begin
       if (!rst_n || clear) begin
         low_q <= 16'd0;
         high_q <= 16'd0;
         low_full_q <= 1'b0;
+      end else if (write_select[c]) begin
+        low_q <= low_written;
+        high_q <= high_written;
+        low_full_q <= &low_written;
       end else if (step) begin
         low_q <= low_q + 16'd1;
         low_full_q <= (low_q == 16'hfffe);
