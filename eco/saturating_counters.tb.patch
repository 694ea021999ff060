diff -ruN a/tb/axi_lite_master.sv b/tb/axi_lite_master.sv
--- a/tb/axi_lite_master.sv
+++ b/tb/axi_lite_master.sv
@@ -158,9 +158,10 @@
 
   // WRITE
   // Starts at the next falling edge; gives up, with completed = 0, when axi_aresetn is seen low or the
-  // response takes too long.
+  // response takes too long. A delay holds back AWVALID or WVALID by that many axi_aclk cycles.
   task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                       output logic [1:0] response, output bit completed);
+                       output logic [1:0] response, output bit completed, input int address_delay = 0,
+                       input int data_delay = 0);
     bit address_done;
     bit data_done;
     bit response_done;
@@ -172,9 +173,9 @@
     completed = 1'b0;
     response = 2'b00;
     @(negedge axi_aclk);
-    aw_valid_q = 1'b1;
+    aw_valid_q = (address_delay == 0);
     aw_addr_q = address;
-    w_valid_q = 1'b1;
+    w_valid_q = (data_delay == 0);
     w_data_q = data;
     w_strb_q = strobe;
     b_ready_q = !random.percent(ready_stall_percent);
@@ -201,9 +202,13 @@
       @(negedge axi_aclk);
       if (address_done) begin
         aw_valid_q = 1'b0;
+      end else if (waited == address_delay) begin
+        aw_valid_q = 1'b1;
       end
       if (data_done) begin
         w_valid_q = 1'b0;
+      end else if (waited == data_delay) begin
+        w_valid_q = 1'b1;
       end
       b_ready_q = !response_done && !random.percent(ready_stall_percent);
     end
diff -ruN a/tb/segment_lsu_tb.sv b/tb/segment_lsu_tb.sv
--- a/tb/segment_lsu_tb.sv
+++ b/tb/segment_lsu_tb.sv
@@ -126,6 +126,7 @@
   bit before_stall_done;
   bit before_stall_l2;
   bit before_stall_rf;
+  longint done_stall_cycle;                    // edge that ends the latest cycle with a STALL_DONE stall
 
   // RESET OBSERVATION
   int core_reset_edges;
@@ -134,6 +135,15 @@
   int axi_entry_seen;
   bit known_check;
   int config_limit;                            // L2_READ_LIMIT as last written, after 0 -> 1 and > 64 -> 64
+  longint core_low_cycle;                      // first edge of the latest reset that sampled rst_n low
+  longint core_high_cycle;
+  longint axi_low_cycle;
+  longint axi_high_cycle;
+
+  // AXI HANDSHAKES, IN CLK CYCLES
+  longint taken_address_cycle;
+  longint taken_data_cycle;
+  longint taken_read_cycle;
 
   lsu_random stimulus;
   string test_name;
@@ -141,6 +151,7 @@
   int limit_latencies [4] = '{40, 16, 100, 60};
   int limit_loads [4] = '{2, 1, 5, 3};
   logic [7:0] counter_offsets [6] = '{STALL_ISSUE, STALL_DONE, STALL_L2_REQ, STALL_FILL, STALL_RF_WR, STALL_RF_RD};
+  string counter_names [6] = '{"STALL_ISSUE", "STALL_DONE", "STALL_L2_REQ", "STALL_FILL", "STALL_RF_WR", "STALL_RF_RD"};
 
   // UNIT
   segment_lsu dut (
@@ -380,6 +391,9 @@
     any = core_outputs_or();
     if (!rst_n) begin
       core_reset_edges++;
+      if (core_reset_edges == 1) begin
+        core_low_cycle = board.cycle;
+      end
       board.reset_ports();
       if (any === 1'b1 && core_reset_edges > core_entry_seen) begin
         core_entry_seen = core_reset_edges;
@@ -389,6 +403,9 @@
                               core_outputs_text()));
       end
     end else begin
+      if (core_reset_edges > 0) begin
+        core_high_cycle = board.cycle;
+      end
       core_reset_edges = 0;
       for (int l = 0; l < LANES; l++) begin
         if (rf_rd_valid[l] && rf_rd_ready[l] === 1'b1) begin
@@ -405,6 +422,9 @@
         board.error($sformatf("control output unknown: %s", core_outputs_text()));
       end
       stall_done = uop_done_valid === 1'b1 && !uop_done_ready;
+      if (stall_done) begin
+        done_stall_cycle = board.cycle;
+      end
       stall_l2 = l2_req_valid === 1'b1 && !l2_req_ready;
       stall_rf = 1'b0;
       for (int l = 0; l < LANES; l++) begin
@@ -449,6 +469,9 @@
     any = axi_outputs_or();
     if (!axi_aresetn) begin
       axi_reset_edges++;
+      if (axi_reset_edges == 1) begin
+        axi_low_cycle = board.cycle;
+      end
       if (any === 1'b1 && axi_reset_edges > axi_entry_seen) begin
         axi_entry_seen = axi_reset_edges;
       end
@@ -457,6 +480,9 @@
                               axi_outputs_text()));
       end
     end else begin
+      if (axi_reset_edges > 0) begin
+        axi_high_cycle = board.cycle;
+      end
       axi_reset_edges = 0;
       if (known_check && $isunknown({any, axi_bresp, axi_rresp})) begin
         board.error($sformatf("AXI control output unknown: %s", axi_outputs_text()));
@@ -464,6 +490,20 @@
     end
   end
 
+  // AXI HANDSHAKE MONITOR
+  // Noted in reset too, since a write whose handshake falls on the first edge of axi_aresetn is dropped.
+  always @(posedge axi_aclk) begin
+    if (axi_awvalid && axi_awready === 1'b1) begin
+      taken_address_cycle = board.cycle;
+    end
+    if (axi_wvalid && axi_wready === 1'b1) begin
+      taken_data_cycle = board.cycle;
+    end
+    if (axi_arvalid && axi_arready === 1'b1) begin
+      taken_read_cycle = board.cycle;
+    end
+  end
+
   // RUN CONTROL
   task automatic stop_run();
     $display("SUMMARY test %s seed %0d: %0d micro-ops completed, %0d write-back beats, %0d store beats, %0d lines read, %0d lines written, %0d cycles",
@@ -645,12 +685,16 @@
     clear_seen();
   endtask
 
+  function automatic logic [31:0] saturated(longint count);
+    return (count > longint'(32'hFFFF_FFFF)) ? 32'hFFFF_FFFF : 32'(count);
+  endfunction
+
   // Counters whose events the bench sees at the ports must match exactly.
   task automatic check_port_counters(string what);
-    axi_expect(STALL_ISSUE, 32'(seen_issue));
-    axi_expect(STALL_DONE, 32'(seen_done));
-    axi_expect(STALL_L2_REQ, 32'(seen_l2_req));
-    axi_expect(STALL_RF_WR, 32'(seen_rf_wr));
+    axi_expect(STALL_ISSUE, saturated(seen_issue));
+    axi_expect(STALL_DONE, saturated(seen_done));
+    axi_expect(STALL_L2_REQ, saturated(seen_l2_req));
+    axi_expect(STALL_RF_WR, saturated(seen_rf_wr));
     $display("%s: counted at the ports issue %0d done %0d l2_req %0d rf_wr %0d; one-cycle stalls %0d, %0d of them on odd edges",
              what, seen_issue, seen_done, seen_l2_req, seen_rf_wr, one_cycle_stalls, odd_edge_stalls);
   endtask
@@ -1340,8 +1384,10 @@
     axi_write(8'h40, 32'h1, 4'hF, SLVERR);
     axi_write(STALL_DONE, 32'hFFFF_FFFF);
     axi_write(STATUS, 32'hFFFF_FFFF);
-    axi_expect(STALL_DONE, 32'h0);
+    axi_expect(STALL_DONE, 32'hFFFF_FFFF);
     check_idle_status();
+    axi_write(STALL_DONE, 32'h0);
+    axi_expect(STALL_DONE, 32'h0);
     axi_write(L2_READ_LIMIT, 32'd9, 4'h0);
     axi_expect(L2_READ_LIMIT, 32'd64, 32'h7F);
     axi_write(L2_READ_LIMIT, 32'hFFFF_FF0C, 4'h1);
@@ -1366,6 +1412,552 @@
     set_read_limit(64);
   endtask
 
+  // COUNTER WRITES
+  // Cycles here are clk cycles. A write whose later handshake is taken at cycle w loads the counter at
+  // edges w + 3 and w + 4, and counting goes on from w + 5. A read whose address is taken at cycle r
+  // returns the value after edge r + 1.
+  function automatic longint taken_write_cycle();
+    return (taken_address_cycle > taken_data_cycle) ? taken_address_cycle : taken_data_cycle;
+  endfunction
+
+  // Value read after a write while the counter's stall lasts in every cycle from before the write
+  function automatic logic [31:0] counted_since(logic [31:0] written, longint written_at, longint read_at);
+    longint steps;
+    steps = read_at - written_at - 3;
+    if (steps < 0) begin
+      steps = 0;
+    end
+    return saturated(longint'(written) + steps);
+  endfunction
+
+  task automatic expect_counted(int counter, logic [31:0] written, longint written_at);
+    logic [31:0] value;
+    logic [31:0] expected;
+    axi_read(counter_offsets[counter], value);
+    expected = counted_since(written, written_at, taken_read_cycle);
+    if (value !== expected) begin
+      board.error($sformatf("%s reads %h, read at cycle %0d, expected %h after %h was written at cycle %0d",
+                            counter_names[counter], value, taken_read_cycle, expected, written, written_at));
+    end
+  endtask
+
+  // Two reads of a counter whose stall lasts in every cycle between them
+  task automatic expect_steady(int counter, string what);
+    logic [31:0] first;
+    logic [31:0] second;
+    longint first_at;
+    axi_read(counter_offsets[counter], first);
+    first_at = taken_read_cycle;
+    clock(12);
+    axi_read(counter_offsets[counter], second);
+    if (second - first != 32'(taken_read_cycle - first_at)) begin
+      board.error($sformatf("%s: %s went from %h (read at cycle %0d) to %h (read at cycle %0d) under a constant stall",
+                            what, counter_names[counter], first, first_at, second, taken_read_cycle));
+    end
+  endtask
+
+  // The read's address is taken offset axi_aclk edges after the write's handshakes.
+  task automatic write_and_read(int counter, logic [31:0] data, int offset, output logic [31:0] value,
+                                input logic [3:0] strobe = 4'hF);
+    fork
+      axi_write(counter_offsets[counter], data, strobe);
+      begin
+        repeat (offset) @(negedge axi_aclk);
+        axi_read(counter_offsets[counter], value);
+      end
+    join
+    if (taken_read_cycle - taken_write_cycle() != longint'(2 * offset)) begin
+      board.error($sformatf("%s: read taken at cycle %0d and write at %0d, wanted %0d axi_aclk edges apart",
+                            counter_names[counter], taken_read_cycle, taken_write_cycle(), offset));
+    end
+  endtask
+
+  // STALL SOURCES
+  // One stall per counter, in register order, that lasts until end_stall.
+  task automatic start_stall(int counter);
+    quiet_ports();
+    case (counter)
+      0: begin
+        for (int l = 0; l < LANES; l++) begin
+          write_hold[l] = 1'b1;
+        end
+        for (int i = 0; i < 12; i++) begin
+          issue(full_uop(0, 3, i % 4, 48'hD8_0000 + 48'(i) * 48'h400, i));
+        end
+      end
+      1: begin
+        done_hold = 1'b1;
+        issue(uop_word(0, 1, 0, 0, 48'hDA_0000, 1));
+      end
+      2: begin
+        l2_request_hold = 1'b1;
+        issue(full_uop(0, 1, 0, 48'hDA_4000));
+      end
+      3: begin
+        l2_latency = 200;
+        issue(full_uop(0, 1, 0, 48'hDA_8000));
+      end
+      4: begin
+        write_hold[0] = 1'b1;
+        issue(full_uop(0, 1, 0, 48'hDA_C000));
+      end
+      default: begin
+        read_hold[2] = 1'b1;
+        issue(full_uop(1, 1, 2, 48'hDB_0000));
+      end
+    endcase
+    clock(40);
+  endtask
+
+  task automatic end_stall(string what);
+    quiet_ports();
+    drain(what, 5000);
+  endtask
+
+  // SATURATION
+  task automatic check_saturation();
+    logic [31:0] near_top;
+    longint written_at;
+    near_top = 32'hFFFF_FFF0;
+    for (int c = 0; c < 6; c++) begin
+      start_stall(c);
+      axi_write(counter_offsets[c], near_top);
+      written_at = taken_write_cycle();
+      for (int k = 0; k < 3; k++) begin
+        expect_counted(c, near_top, written_at);
+        clock(20);
+      end
+      end_stall($sformatf("%s past its top", counter_names[c]));
+      axi_expect(counter_offsets[c], 32'hFFFF_FFFF);
+    end
+  endtask
+
+  // WRITES UNDER A CONSTANT STALL
+  task automatic check_write_against_stall();
+    logic [31:0] value;
+    logic [31:0] written;
+    logic [31:0] carry_values [3] = '{32'h1234_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFD};
+    longint written_at;
+    start_stall(1);
+
+    // the write wins in both of its clk cycles
+    for (int offset = 1; offset <= 3; offset++) begin
+      written = 32'h0102_0304 * 32'(offset);
+      write_and_read(1, written, offset, value);
+      if (value !== counted_since(written, taken_write_cycle(), taken_read_cycle)) begin
+        board.error($sformatf("STALL_DONE reads %h with the read %0d axi_aclk edges after a write of %h, expected %h",
+                              value, offset, written, counted_since(written, taken_write_cycle(), taken_read_cycle)));
+      end
+    end
+
+    // no strobe, no lost stall
+    fork
+      axi_write(STALL_DONE, 32'h0, 4'h0);
+      expect_steady(1, "a write with no strobe");
+    join
+
+    // counting off keeps the written value
+    set_counting(1'b0);
+    clock(4);
+    written = 32'h00C0_FFEE;
+    write_and_read(1, written, 1, value);
+    if (value !== written) begin
+      board.error($sformatf("STALL_DONE reads %h after a write of %h with counting off", value, written));
+    end
+    clock(30);
+    axi_expect(STALL_DONE, written);
+    set_counting(1'b1);
+    clock(8);
+    axi_read(STALL_DONE, value);
+    if (value <= written) begin
+      board.error($sformatf("STALL_DONE reads %h after counting was enabled again over %h", value, written));
+    end
+    expect_steady(1, "counting enabled again");
+    end_stall("STALL_DONE written under a stall");
+
+    // the split counter's carry and top after a write
+    start_stall(2);
+    foreach (carry_values[i]) begin
+      axi_write(STALL_L2_REQ, carry_values[i]);
+      written_at = taken_write_cycle();
+      expect_counted(2, carry_values[i], written_at);
+      clock(10);
+      expect_counted(2, carry_values[i], written_at);
+    end
+    end_stall("STALL_L2_REQ carry after a write");
+  endtask
+
+  // ONE-CYCLE STALLS
+  // vl = 0 micro-ops complete back to back behind a free completion port, so uop_done_valid stays 1 for
+  // about count cycles and STALL_DONE counts only the stalls placed by stall_done_at.
+  task automatic start_completion_stream(int count, logic [47:0] base);
+    for (int i = 0; i < count; i++) begin
+      issue(uop_word(0, 1, 0, 0, base + 48'(i), i));
+    end
+    while (uop_done_valid !== 1'b1) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Stalls the completion port in the cycle that ends at edge stall_at. Call it by edge stall_at - 1.
+  task automatic stall_done_at(longint stall_at);
+    while (board.cycle < stall_at - 1) begin
+      @(posedge clk);
+    end
+    done_hold = 1'b1;
+    @(posedge clk);
+    done_hold = 1'b0;
+  endtask
+
+  task automatic expect_one_done_stall(longint seen_before, longint stall_at);
+    if (seen_done != seen_before + 1 || done_stall_cycle != stall_at) begin
+      board.error($sformatf("%0d STALL_DONE stalls, the last in the cycle ending at %0d, wanted one at %0d",
+                            seen_done - seen_before, done_stall_cycle, stall_at));
+    end
+  endtask
+
+  // STALL_DONE as read with the address taken at read_at, at written_at + 2 or later. The stall is
+  // counted at stall_at + 1, which before the write's edges c = written_at + 3 and c + 1 shows only
+  // in the bytes the write keeps, and at them is lost.
+  function automatic logic [31:0] done_after_write(logic [31:0] previous, logic [31:0] data, logic [3:0] strobe,
+                                                   longint written_at, longint stall_at, longint read_at);
+    logic [31:0] value;
+    longint counted_at;
+    longint load_at;
+    counted_at = stall_at + 1;
+    load_at = written_at + 3;
+    value = previous;
+    if (counted_at < load_at) begin
+      value++;
+    end
+    for (int b = 0; b < 4; b++) begin
+      if (strobe[b]) begin
+        value[8 * b +: 8] = data[8 * b +: 8];
+      end
+    end
+    if (counted_at > load_at + 1 && counted_at <= read_at + 1) begin
+      value++;
+    end
+    return value;
+  endfunction
+
+  task automatic expect_done_after_write(logic [31:0] value, logic [31:0] previous, logic [31:0] data,
+                                         logic [3:0] strobe, longint written_at, longint stall_at);
+    logic [31:0] expected;
+    expected = done_after_write(previous, data, strobe, written_at, stall_at, taken_read_cycle);
+    if (value !== expected) begin
+      board.error($sformatf("STALL_DONE reads %h, read at cycle %0d, expected %h: %h written over %h with strobe %b at cycle %0d, one stall in the cycle ending at %0d",
+                            value, taken_read_cycle, expected, data, previous, strobe, written_at, stall_at));
+    end
+  endtask
+
+  // WRITE AGAINST ONE STALL
+  // The write is taken at cycle w = started + 2 and loads STALL_DONE at edges c = w + 3 and c + 1. One
+  // stall falls in the cycle that ends at c - 2, c - 1, c or c + 1, and the read is taken at w + 2 or
+  // w + 4, returning the count after edge c or c + 2. Byte 0 is kept in the second round.
+  task automatic check_write_boundary();
+    logic [31:0] previous;
+    logic [31:0] written;
+    logic [31:0] value;
+    logic [3:0] strobe;
+    longint started;
+    longint written_at;
+    longint load_at;
+    longint stall_at;
+    longint seen_before;
+    for (int keep = 0; keep < 2; keep++) begin
+      strobe = keep ? 4'b1110 : 4'b1111;
+      for (int shift = -2; shift <= 1; shift++) begin
+        for (int offset = 1; offset <= 2; offset++) begin
+          previous = 32'h1357_0040 + 32'(keep << 8);
+          written = 32'hC3A5_9680 + 32'(8 * (shift + 2) + offset);
+          axi_write(STALL_DONE, previous);
+          start_completion_stream(24, 48'hDC_0000);
+          seen_before = seen_done;
+          @(posedge axi_aclk);
+          started = board.cycle;
+          load_at = started + 5;
+          stall_at = load_at + shift;
+          fork
+            write_and_read(1, written, offset, value, strobe);
+            stall_done_at(stall_at);
+          join
+          written_at = taken_write_cycle();
+          if (written_at != started + 2) begin
+            board.error($sformatf("write to STALL_DONE taken at cycle %0d, expected %0d", written_at, started + 2));
+          end
+          expect_one_done_stall(seen_before, stall_at);
+          expect_done_after_write(value, previous, written, strobe, written_at, stall_at);
+
+          // once drained
+          drain("completions around a write", 2000);
+          axi_read(STALL_DONE, value);
+          expect_done_after_write(value, previous, written, strobe, written_at, stall_at);
+        end
+      end
+    end
+  endtask
+
+  // READ AGAINST ONE STALL
+  // A read whose address is taken at cycle r returns the count after edge r + 1, which holds the stalls
+  // of the cycles up to the one that ends at edge r.
+  task automatic check_read_boundary();
+    logic [31:0] base;
+    logic [31:0] value;
+    longint started;
+    longint stall_at;
+    longint seen_before;
+    base = 32'h2468_00F0;
+    for (int shift = -1; shift <= 2; shift++) begin
+      axi_write(STALL_DONE, base);
+      start_completion_stream(24, 48'hDE_0000);
+      seen_before = seen_done;
+      @(posedge axi_aclk);
+      started = board.cycle;
+      stall_at = started + 2 + shift;
+      fork
+        axi_read(STALL_DONE, value);
+        stall_done_at(stall_at);
+      join
+      expect_one_done_stall(seen_before, stall_at);
+      if (taken_read_cycle != started + 2 || value !== base + 32'(stall_at <= taken_read_cycle)) begin
+        board.error($sformatf("STALL_DONE reads %h, read at cycle %0d, one stall in the cycle ending at %0d, expected %h",
+                              value, taken_read_cycle, stall_at, base + 32'(stall_at <= started + 2)));
+      end
+
+      // once drained
+      drain("completions around a read", 2000);
+      axi_expect(STALL_DONE, base + 32'h1);
+    end
+  endtask
+
+  // BYTE LANES
+  task automatic check_byte_lanes();
+    logic [31:0] base;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [31:0] value;
+    base = 32'h1122_3344;
+    data = 32'hAABB_CCDD;
+
+    // each strobe bit alone, on its own counter
+    for (int b = 0; b < 4; b++) begin
+      axi_write(counter_offsets[b], base);
+      axi_write(counter_offsets[b], data, 4'(1 << b));
+      expected = base;
+      expected[8 * b +: 8] = data[8 * b +: 8];
+      axi_expect(counter_offsets[b], expected);
+    end
+
+    // two lanes, then none
+    axi_write(STALL_RF_WR, base);
+    axi_write(STALL_RF_WR, data, 4'b0110);
+    axi_expect(STALL_RF_WR, 32'h11BB_CC44);
+    axi_write(STALL_RF_WR, 32'h0, 4'b0000);
+    axi_expect(STALL_RF_WR, 32'h11BB_CC44);
+
+    // the top reached by a byte-lane write, with counting off, holds once counting is on
+    start_stall(5);
+    set_counting(1'b0);
+    axi_write(STALL_RF_RD, 32'h00FF_FFFF);
+    axi_write(STALL_RF_RD, 32'hFF00_0000, 4'b1000);
+    axi_expect(STALL_RF_RD, 32'hFFFF_FFFF);
+    set_counting(1'b1);
+    clock(20);
+    axi_expect(STALL_RF_RD, 32'hFFFF_FFFF);
+    end_stall("STALL_RF_RD topped by a byte-lane write");
+
+    // each counter written alone
+    foreach (counter_offsets[c]) begin
+      axi_write(counter_offsets[c], 32'h0F1E_2D3C ^ (32'h1010_1010 * 32'(c + 1)));
+    end
+    foreach (counter_offsets[c]) begin
+      axi_expect(counter_offsets[c], 32'h0F1E_2D3C ^ (32'h1010_1010 * 32'(c + 1)));
+    end
+
+    // a read taken with the write returns the old value, one taken an edge later the new one
+    write_and_read(3, data, 0, value);
+    if (value !== (32'h0F1E_2D3C ^ 32'h4040_4040)) begin
+      board.error($sformatf("STALL_FILL reads %h with the read taken with a write of %h, expected the old value",
+                            value, data));
+    end
+    write_and_read(3, base, 1, value);
+    if (value !== base) begin
+      board.error($sformatf("STALL_FILL reads %h with the read taken an edge after a write of %h", value, base));
+    end
+  endtask
+
+  // WRITES AND CTRL'S CLEAR
+  task automatic check_write_and_clear();
+    foreach (counter_offsets[c]) begin
+      axi_write(counter_offsets[c], 32'h0BAD_F00D);
+    end
+    axi_write(CTRL, 32'h3);
+    foreach (counter_offsets[c]) begin
+      axi_expect(counter_offsets[c], 32'h0);
+    end
+    axi_write(STALL_RF_WR, 32'h0BAD_F00D);
+    axi_write(CTRL, 32'h3);
+    axi_write(STALL_RF_RD, 32'h600D_F00D);
+    axi_expect(STALL_RF_WR, 32'h0);
+    axi_expect(STALL_RF_RD, 32'h600D_F00D);
+  endtask
+
+  // WRITES AROUND A RESET OF THE CLK DOMAIN
+  // rst_n is first sampled low at edge e and high at edge f, and the counters are reset at edges e + 2
+  // to f + 1. The port is idle, so the write is taken at cycle started + 2.
+  task automatic check_write_in_core_reset();
+    logic [31:0] written;
+    logic [31:0] expected;
+    logic [31:0] value;
+    longint started;
+    longint written_at;
+
+    // rst_n falls under a write
+    for (int lead = 1; lead <= 3; lead++) begin
+      axi_write(STALL_ISSUE, 32'h7700_0000 + 32'(lead));
+      written = 32'h5E70_0000 + 32'(lead);
+      @(posedge axi_aclk);
+      started = board.cycle;
+      fork
+        axi_write(STALL_ISSUE, written);
+        begin
+          clock(lead);
+          @(negedge clk);
+          core_reset_request = 1'b1;
+          board.to_issue.delete();
+        end
+      join
+      written_at = taken_write_cycle();
+      if (written_at != started + 2 || core_low_cycle != started + longint'(lead) + 2) begin
+        board.error($sformatf("rst_n entry %0d: write taken at cycle %0d, rst_n first low at %0d", lead, written_at,
+                              core_low_cycle));
+      end
+      clock(4);
+      axi_read(STALL_ISSUE, value);
+      if (rst_n !== 1'b0 || value !== 32'h0) begin
+        board.error($sformatf("STALL_ISSUE reads %h in reset (rst_n %b) after a write of %h at cycle %0d, rst_n low from %0d",
+                              value, rst_n, written, written_at, core_low_cycle));
+      end
+      @(negedge clk);
+      core_reset_request = 1'b0;
+      clock(10);
+      axi_expect(STALL_ISSUE, 32'h0);
+    end
+
+    // rst_n rises under a write
+    for (int lag = 1; lag <= 5; lag++) begin
+      written = 32'hA110_0000 + 32'(lag);
+      @(negedge clk);
+      core_reset_request = 1'b1;
+      board.to_issue.delete();
+      clock(8);
+      @(posedge axi_aclk);
+      started = board.cycle;
+      fork
+        axi_write(STALL_ISSUE, written);
+        begin
+          clock(lag);
+          @(negedge clk);
+          core_reset_request = 1'b0;
+        end
+      join
+      clock(4);
+      written_at = taken_write_cycle();
+      if (written_at != started + 2 || core_high_cycle != written_at + longint'(lag)) begin
+        board.error($sformatf("rst_n exit %0d: write taken at cycle %0d, rst_n first high at %0d", lag, written_at,
+                              core_high_cycle));
+      end
+      expected = (written_at + 4 > core_high_cycle + 1) ? written : 32'h0;
+      clock(6);
+      axi_read(STALL_ISSUE, value);
+      $display("counter_writes: write taken at cycle %0d, rst_n first high at %0d, STALL_ISSUE %h", written_at,
+               core_high_cycle, value);
+      if (value !== expected) begin
+        board.error($sformatf("STALL_ISSUE reads %h after a write of %h taken at cycle %0d, rst_n first high at %0d, expected %h",
+                              value, written, written_at, core_high_cycle, expected));
+      end
+    end
+  endtask
+
+  // WRITES IN FLIGHT AS AXI_ARESETN FALLS
+  // A write is kept when its later handshake is one axi_aclk edge or more before the first edge that
+  // samples axi_aresetn low. After each reset, the first write the port can take (two axi_aclk edges
+  // after the first high sample) goes to STALL_FILL. A handshake not made is shown as cycle -1.
+  task automatic check_write_in_axi_reset();
+    int leads [7] = '{1, 2, 0, 1, 2, 1, 1};
+    int address_delays [7] = '{0, 0, 0, 0, 0, 3, 0};
+    int data_delays [7] = '{0, 0, 0, 1, 1, 0, 3};
+    bit kept [7] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
+    logic [31:0] previous;
+    logic [31:0] written;
+    logic [31:0] value;
+    logic [1:0] response;
+    bit completed;
+    bit both_taken;
+    bit rule_kept;
+    longint started;
+    longint address_at;
+    longint data_at;
+    foreach (leads[i]) begin
+      previous = 32'h0BEF_0000 + 32'(i);
+      written = 32'h0AF7_0000 + 32'(i);
+      axi_write(STALL_RF_WR, previous);
+      @(negedge axi_aclk);
+      started = board.cycle;
+      fork
+        u_axi.write(STALL_RF_WR, written, 4'hF, response, completed, address_delays[i], data_delays[i]);
+        begin
+          repeat (leads[i]) @(negedge axi_aclk);
+          axi_reset_request = 1'b1;
+          read_limit_view = 64;
+        end
+      join
+      address_at = (taken_address_cycle > started) ? taken_address_cycle : -1;
+      data_at = (taken_data_cycle > started) ? taken_data_cycle : -1;
+      both_taken = address_at > 0 && data_at > 0;
+      rule_kept = both_taken && taken_write_cycle() + 2 <= axi_low_cycle;
+      if (rule_kept != kept[i]) begin
+        board.error($sformatf("axi_aresetn case %0d: AW taken at cycle %0d, W at %0d, axi_aresetn first low at %0d",
+                              i, address_at, data_at, axi_low_cycle));
+      end
+      axi_clock(3);
+      @(negedge axi_aclk);
+      axi_reset_request = 1'b0;
+      axi_write(STALL_FILL, 32'hF1F5_0000 + 32'(i));
+      if (taken_write_cycle() != axi_high_cycle + 4) begin
+        board.error($sformatf("first write after axi_aresetn taken at cycle %0d, axi_aresetn first high at %0d",
+                              taken_write_cycle(), axi_high_cycle));
+      end
+      counting = 1'b1;
+      config_limit = 64;
+      axi_read(STALL_RF_WR, value);
+      $display("counter_writes: AW taken at cycle %0d, W at %0d, axi_aresetn first low at %0d, STALL_RF_WR %h",
+               address_at, data_at, axi_low_cycle, value);
+      if (value !== (rule_kept ? written : previous)) begin
+        board.error($sformatf("STALL_RF_WR reads %h after a write of %h over %h, handshakes at cycles %0d and %0d, axi_aresetn first low at %0d",
+                              value, written, previous, address_at, data_at, axi_low_cycle));
+      end
+      axi_expect(STALL_FILL, 32'hF1F5_0000 + 32'(i));
+    end
+  endtask
+
+  task automatic test_counter_writes();
+    quiet_ports();
+    clock(20);
+    clear_counters();
+    check_saturation();
+    check_write_against_stall();
+    check_write_boundary();
+    check_read_boundary();
+    check_byte_lanes();
+    check_write_and_clear();
+    check_write_in_core_reset();
+    check_write_in_axi_reset();
+    quiet_ports();
+    clear_counters();
+  endtask
+
   // RESET OF THE CLK DOMAIN IN MID-TRAFFIC
   task automatic test_reset_core();
     logic [47:0] region;
@@ -1587,8 +2179,16 @@
     before_stall_done = 1'b0;
     before_stall_l2 = 1'b0;
     before_stall_rf = 1'b0;
+    done_stall_cycle = 0;
     config_limit = 64;
     read_limit_view = 64;
+    core_low_cycle = 0;
+    core_high_cycle = 0;
+    axi_low_cycle = 0;
+    axi_high_cycle = 0;
+    taken_address_cycle = 0;
+    taken_data_cycle = 0;
+    taken_read_cycle = 0;
     most_outstanding = 0;
     least_credits = LINE_BUFFER_ROWS;
     cycle_limit = DEFAULT_CYCLE_LIMIT;
@@ -1631,6 +2231,7 @@
           test_register_map();
           test_counters();
         end
+        "counter_writes": test_counter_writes();
         "reset_core": test_reset_core();
         "reset_axi": test_reset_axi();
         "reset_beats": test_reset_beats();
