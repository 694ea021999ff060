diff -ru a/rtl/lsu_config.sv b/rtl/lsu_config.sv
--- a/rtl/lsu_config.sv
+++ b/rtl/lsu_config.sv
@@ -30,6 +30,7 @@
   output logic [31:0] cfg_stall_data,
   output logic [3:0]  cfg_stall_strobe,
   output logic [6:0]  cfg_read_limit,
+  output logic        cfg_serial,
   input  logic [31:0] count_issue,
   input  logic [31:0] count_done,
   input  logic [31:0] count_l2_req,
@@ -152,6 +153,7 @@
 
   // CONFIGURATION REGISTERS
   logic       count_enable_q;
+  logic       serial_q;
   logic       clear_q;
   logic [6:0] read_limit_q;
   logic       write_ctrl;
@@ -163,12 +165,14 @@
   always_ff @(posedge axi_aclk) begin
     if (!rst_q_n) begin
       count_enable_q <= 1'b1;
+      serial_q <= 1'b0;
       clear_q <= 1'b0;
       read_limit_q <= 7'd64;
     end else begin
       clear_q <= write_ctrl & w_data_q[1];
       if (write_ctrl) begin
         count_enable_q <= w_data_q[0];
+        serial_q <= w_data_q[2];
       end
       if (write_limit) begin
         read_limit_q <= w_data_q[6:0];
@@ -178,6 +182,7 @@
 
   assign cfg_count_enable = count_enable_q;
   assign cfg_clear = clear_q;
+  assign cfg_serial = serial_q;
   assign cfg_read_limit = read_limit_q;
 
   // STALL COUNTER WRITES
@@ -231,7 +236,7 @@
   always_comb begin
     read_mapped = 1'b1;
     case (ar_index_q)
-      REG_CTRL: read_value = {31'd0, count_enable_q};
+      REG_CTRL: read_value = {29'd0, serial_q, 1'b0, count_enable_q};
       REG_L2_READ_LIMIT: read_value = {25'd0, read_limit_q};
       REG_STATUS: read_value = {29'd0, status_idle, status_contexts};
       REG_STALL_ISSUE: read_value = count_issue;
diff -ru a/rtl/segment_lsu.sv b/rtl/segment_lsu.sv
--- a/rtl/segment_lsu.sv
+++ b/rtl/segment_lsu.sv
@@ -136,6 +136,7 @@
   logic [31:0]      cfg_stall_data;
   logic [3:0]       cfg_stall_strobe;
   logic [6:0]       cfg_read_limit;
+  logic             cfg_serial;
   logic [31:0]      count_issue;
   logic [31:0]      count_done;
   logic [31:0]      count_l2_req;
@@ -190,6 +191,7 @@
     .hold_eew(hold_eew),
     .store_capture(store_capture),
     .cfg_count_enable(cfg_count_enable),
+    .cfg_serial(cfg_serial),
     .cfg_clear(cfg_clear),
     .cfg_stall_write(cfg_stall_write),
     .cfg_stall_data(cfg_stall_data),
@@ -300,6 +302,7 @@
     .cfg_stall_data(cfg_stall_data),
     .cfg_stall_strobe(cfg_stall_strobe),
     .cfg_read_limit(cfg_read_limit),
+    .cfg_serial(cfg_serial),
     .count_issue(count_issue),
     .count_done(count_done),
     .count_l2_req(count_l2_req),
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -44,6 +44,7 @@
   output logic [1:0]       hold_eew,
   output logic             store_capture,
   input  logic             cfg_count_enable,
+  input  logic             cfg_serial,
   input  logic             cfg_clear,
   input  logic [5:0]       cfg_stall_write,
   input  logic [31:0]      cfg_stall_data,
@@ -90,6 +91,7 @@
   logic [63:0]   head_word;
   logic [60:0]   candidate_word;
   logic          intake_pop;
+  logic          unit_idle;              // nothing taken is still to complete
 
   uop_intake u_intake (
     .clk(clk),
@@ -99,6 +101,8 @@
     .uop_issue_valid(uop_issue_valid),
     .uop_issue_ready(uop_issue_ready),
     .uop_issue_data(uop_issue_data),
+    .serial(cfg_serial),
+    .unit_idle(unit_idle),
     .pop(intake_pop),
     .look_offset(described_q),
     .count(intake_count),
@@ -840,13 +844,15 @@
   );
 
   // STATUS
+  assign unit_idle = intake_count == '0 && context_count_q == 2'd0 && completion_empty;
+
   always_ff @(posedge clk) begin
     if (!rst_q_n) begin
       status_contexts <= 2'd0;
       status_idle <= 1'b1;
     end else begin
       status_contexts <= context_count_q;
-      status_idle <= intake_count == '0 && context_count_q == 2'd0 && completion_empty;
+      status_idle <= unit_idle;
     end
   end
 
diff -ru a/rtl/uop_intake.sv b/rtl/uop_intake.sv
--- a/rtl/uop_intake.sv
+++ b/rtl/uop_intake.sv
@@ -9,6 +9,8 @@
   input  logic                         uop_issue_valid,
   output logic                         uop_issue_ready,
   input  logic [63:0]                  uop_issue_data,
+  input  logic                         serial,        // one micro-op at a time
+  input  logic                         unit_idle,
   input  logic                         pop,
   input  logic [INTAKE_COUNT_BITS-1:0] look_offset,   // entry to look at, counted from the head
   output logic [INTAKE_COUNT_BITS-1:0] count,
@@ -99,7 +101,7 @@
     if (!rst_early_n || !rst_q_n) begin
       uop_issue_ready <= 1'b0;
     end else begin
-      uop_issue_ready <= count_next != count_t'(INTAKE_DEPTH);
+      uop_issue_ready <= count_next != count_t'(INTAKE_DEPTH) && !(serial && (!unit_idle || accept));
     end
   end
 
