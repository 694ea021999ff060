diff -ruN a/tb/axi_lite_master.sv b/tb/axi_lite_master.sv
--- a/tb/axi_lite_master.sv
+++ b/tb/axi_lite_master.sv
@@ -6,6 +6,7 @@
   input  logic [63:0] seed,
   input  int          ready_stall_percent,     // bready and rready
   input  logic        offer,                   // every input active while axi_aresetn is low
+  input  logic        read_hold,               // rready held at 0
   output logic        axi_awvalid,
   input  logic        axi_awready,
   output logic [7:0]  axi_awaddr,
@@ -97,7 +98,7 @@
   assign axi_arvalid = (offer && !axi_aresetn) ? 1'b1 : ar_valid_q;
   assign axi_araddr = (offer && !axi_aresetn) ? 8'h00 : ar_addr_q;
   assign axi_bready = offer ? 1'b1 : b_ready_q;
-  assign axi_rready = offer ? 1'b1 : r_ready_q;
+  assign axi_rready = offer ? 1'b1 : (r_ready_q && !read_hold);
 
   // PROTOCOL MONITOR
   always @(posedge axi_aclk) begin
diff -ruN a/tb/segment_lsu_tb.sv b/tb/segment_lsu_tb.sv
--- a/tb/segment_lsu_tb.sv
+++ b/tb/segment_lsu_tb.sv
@@ -97,6 +97,7 @@
   logic l2_request_hold;
   int read_limit_view;
   int axi_ready_stall_percent;
+  logic axi_read_hold;
   logic offer_core;
   logic offer_axi;
   logic [63:0] offer_word;
@@ -148,6 +149,51 @@
   longint taken_data_cycle;
   longint taken_read_cycle;
 
+  // SERIAL ISSUE
+  // Release 2.0 was seen to hold uop_issue_ready at 1 with up to 7 micro-ops in flight. The checks rely on
+  // it up to 3, as the value that SERIAL at 1 may let through.
+  localparam int BASE_READY_LIMIT = 3;
+  localparam int CAUSE_RESET_ENTRY = 1;
+  localparam int CAUSE_RESET_EXIT = 2;
+  localparam int CAUSE_OUTSTANDING = 3;
+  localparam int CAUSE_TAKEN = 4;
+  localparam int CAUSE_FREE = 5;
+  localparam int CAUSE_BASE = 6;
+  bit serial_on;                               // SERIAL as the bench last wrote it
+  bit serial_issue;                            // SERIAL as the issue port follows it at the current edge
+  bit serial_before;                           // the same at the edge before
+  bit base_check;                              // with SERIAL at 0 and few micro-ops in flight, ready must be 1
+  bit serial_record;                           // take_edges and done_edges are kept
+  longint change_edges [$];                    // edge s of each change of SERIAL that the port has yet to follow
+  bit change_values [$];
+  longint serial_edge;                         // s of the latest change that the port follows
+  longint response_edge;                       // s of the CTRL write in flight, 0 when none
+  bit core_reset_seen;
+  bit axi_reset_seen;
+  longint reset_low_edge;                      // e and f of the latest rst_n pulse, as the issue monitor saw it
+  longint reset_high_edge;
+  int outstanding;                             // taken and not completed, before the current edge
+  longint last_take_edge;
+  longint last_done_edge;
+  int ready_rule;                              // uop_issue_ready after the edge before, -1 when either value is allowed
+  int rule_cause;
+  bit ready_failing;
+  bit take_failing;
+  int rule_outstanding;
+  longint rule_edge;
+  longint rule_take_edge;
+  longint rule_done_edge;
+  longint take_edges [$];
+  longint done_edges [$];
+  longint serial_holds;                        // cycles with a micro-op held off by SERIAL
+  longint quick_takes;                         // micro-ops taken at c + 2
+  bit address_seen;
+  logic [7:0] address_seen_value;
+  bit data_seen;
+  logic [31:0] data_seen_value;
+  logic [3:0] strobe_seen_value;
+  bit response_before;
+
   lsu_random stimulus;
   string test_name;
   int limit_steps [4] = '{3, 0, 100, 17};
@@ -303,6 +349,7 @@
     .seed(seed),
     .ready_stall_percent(axi_ready_stall_percent),
     .offer(offer_axi),
+    .read_hold(axi_read_hold),
     .axi_awvalid(axi_awvalid),
     .axi_awready(axi_awready),
     .axi_awaddr(axi_awaddr),
@@ -523,6 +570,160 @@
     end
   end
 
+  // SERIAL ISSUE MONITOR
+  // At edge k the port shows the value set at edge k - 1, which is checked against the rule worked out
+  // there. The rule for the value set at k takes the micro-ops outstanding in the cycle that ends at k,
+  // the take at k and the mode that the port follows at k.
+  function automatic string ready_text();
+    string rule;
+    case (rule_cause)
+      CAUSE_RESET_ENTRY: rule = $sformatf("rst_n first sampled low at edge %0d", reset_low_edge);
+      CAUSE_RESET_EXIT: rule = $sformatf("rst_n first sampled high at edge %0d, the port may rise at %0d",
+                                         reset_high_edge, reset_high_edge + 3);
+      CAUSE_OUTSTANDING: rule = $sformatf("SERIAL is 1 with %0d outstanding, the last taken at edge %0d",
+                                          rule_outstanding, rule_take_edge);
+      CAUSE_TAKEN: rule = "SERIAL is 1 and a micro-op is taken at that edge";
+      CAUSE_FREE: rule = $sformatf("SERIAL is 1, no micro-op is outstanding, the last completion was taken at edge %0d",
+                                   rule_done_edge);
+      default: rule = $sformatf("SERIAL is 0 with %0d in flight", rule_outstanding);
+    endcase
+    return $sformatf("uop_issue_ready is %b after edge %0d, expected %0d: %s (SERIAL last changed at s = %0d)",
+                     uop_issue_ready, rule_edge, ready_rule, rule, serial_edge);
+  endfunction
+
+  always @(posedge clk) begin
+    bit taken;
+    bit done;
+    bit serial_held;
+    // a wrong value is reported at the first edge of each run of them
+    if (known_check && ready_rule >= 0 && uop_issue_ready !== 1'(ready_rule)) begin
+      if (!ready_failing) begin
+        board.error(ready_text());
+      end
+      ready_failing = 1'b1;
+    end else begin
+      ready_failing = 1'b0;
+    end
+    serial_held = ready_rule == 0 && (rule_cause == CAUSE_OUTSTANDING || rule_cause == CAUSE_TAKEN);
+    serial_before = serial_issue;
+    while (change_edges.size() != 0 && board.cycle > change_edges[0]) begin
+      serial_edge = change_edges.pop_front();
+      serial_issue = change_values.pop_front();
+    end
+    taken = rst_n && uop_issue_valid && uop_issue_ready === 1'b1;
+    done = rst_n && uop_done_valid === 1'b1 && uop_done_ready;
+    ready_rule = -1;
+    rule_cause = 0;
+    rule_edge = board.cycle;
+    rule_outstanding = outstanding;
+    rule_take_edge = last_take_edge;
+    rule_done_edge = last_done_edge;
+    if (!rst_n) begin
+      if (!core_reset_seen) begin
+        core_reset_seen = 1'b1;
+        reset_low_edge = board.cycle;
+      end
+      outstanding = 0;
+      if ((serial_issue || base_check) && board.cycle >= reset_low_edge + 2) begin
+        ready_rule = 0;
+        rule_cause = CAUSE_RESET_ENTRY;
+      end
+    end else begin
+      if (core_reset_seen) begin
+        core_reset_seen = 1'b0;
+        reset_high_edge = board.cycle;
+      end
+      if (known_check && taken && serial_before && (outstanding != 0 || last_done_edge == board.cycle - 1)) begin
+        if (!take_failing) begin
+          board.error($sformatf("micro-op taken at edge %0d under SERIAL with %0d outstanding, the last taken at edge %0d and the last completion taken at edge %0d",
+                                board.cycle, outstanding, last_take_edge, last_done_edge));
+        end
+        take_failing = 1'b1;
+      end else if (taken) begin
+        take_failing = 1'b0;
+      end
+      if (serial_held && uop_issue_valid && uop_issue_ready !== 1'b1) begin
+        serial_holds++;
+      end
+      if (taken && serial_before && last_done_edge == board.cycle - 2) begin
+        quick_takes++;
+      end
+      if (board.cycle <= reset_high_edge + 2) begin
+        if (serial_issue || base_check) begin
+          ready_rule = 0;
+          rule_cause = CAUSE_RESET_EXIT;
+        end
+      end else if (serial_issue) begin
+        ready_rule = (outstanding != 0 || taken) ? 0 : 1;
+        rule_cause = (outstanding != 0) ? CAUSE_OUTSTANDING : (taken ? CAUSE_TAKEN : CAUSE_FREE);
+      end else if (base_check && outstanding + int'(taken) - int'(done) <= BASE_READY_LIMIT) begin
+        ready_rule = 1;
+        rule_cause = CAUSE_BASE;
+        rule_outstanding = outstanding + int'(taken) - int'(done);
+      end
+      if (taken) begin
+        outstanding++;
+        last_take_edge = board.cycle;
+        if (serial_record) begin
+          take_edges.push_back(board.cycle);
+        end
+      end
+      if (done) begin
+        outstanding = (outstanding > 0) ? outstanding - 1 : 0;
+        last_done_edge = board.cycle;
+        if (serial_record) begin
+          done_edges.push_back(board.cycle);
+        end
+      end
+    end
+  end
+
+  // SERIAL CHANGES
+  // A CTRL write whose later handshake is at axi_aclk edge h changes SERIAL at h + 1, where BVALID rises,
+  // which falls together with clk edge s = h + 2 in clk edges. axi_aresetn first sampled low at e clears
+  // SERIAL at e + 1 in the same way, and drops a write whose later handshake is at e or after.
+  always @(posedge axi_aclk) begin
+    if (!axi_aresetn) begin
+      if (!axi_reset_seen) begin
+        axi_reset_seen = 1'b1;
+        change_edges.push_back(board.cycle + 2);
+        change_values.push_back(1'b0);
+      end
+      address_seen = 1'b0;
+      data_seen = 1'b0;
+      response_edge = 0;
+      response_before = 1'b0;
+    end else begin
+      axi_reset_seen = 1'b0;
+      if (response_edge != 0 && board.cycle >= response_edge + 2) begin
+        if (axi_bvalid !== 1'b1 || response_before) begin
+          board.error($sformatf("CTRL write taken at cycle %0d: BVALID did not rise at the axi_aclk edge of clk edge %0d",
+                                response_edge - 2, response_edge));
+        end
+        response_edge = 0;
+      end
+      if (axi_awvalid && axi_awready === 1'b1) begin
+        address_seen = 1'b1;
+        address_seen_value = axi_awaddr;
+      end
+      if (axi_wvalid && axi_wready === 1'b1) begin
+        data_seen = 1'b1;
+        data_seen_value = axi_wdata;
+        strobe_seen_value = axi_wstrb;
+      end
+      if (address_seen && data_seen) begin
+        if (address_seen_value[7:2] == CTRL[7:2] && strobe_seen_value[0]) begin
+          change_edges.push_back(board.cycle + 2);
+          change_values.push_back(data_seen_value[2]);
+          response_edge = board.cycle + 2;
+        end
+        address_seen = 1'b0;
+        data_seen = 1'b0;
+      end
+      response_before = (axi_bvalid === 1'b1);
+    end
+  end
+
   // RUN CONTROL
   task automatic stop_run();
     $display("SUMMARY test %s seed %0d: %0d micro-ops completed, %0d write-back beats, %0d store beats, %0d lines read, %0d lines written, %0d cycles",
@@ -695,12 +896,12 @@
   endtask
 
   task automatic set_counting(bit enable);
-    axi_write(CTRL, {30'h0, 1'b0, enable});
+    axi_write(CTRL, {29'h0, serial_on, 1'b0, enable});
     counting = enable;
   endtask
 
   task automatic clear_counters();
-    axi_write(CTRL, {30'h0, 1'b1, counting});
+    axi_write(CTRL, {29'h0, serial_on, 1'b1, counting});
     clock(4);
     clear_seen();
   endtask
@@ -2864,6 +3065,578 @@
     drain("reset_beats axi traffic", 20000);
   endtask
 
+  // SERIAL ISSUE
+  function automatic logic [31:0] ctrl_value();
+    return {29'h0, serial_on, 1'b0, counting};
+  endfunction
+
+  task automatic set_serial(bit enable);
+    serial_on = enable;
+    axi_write(CTRL, ctrl_value());
+  endtask
+
+  function automatic string edge_text(longint edges [$]);
+    string text;
+    if (edges.size() == 0) begin
+      return "none";
+    end
+    text = $sformatf("%0d", edges[0]);
+    for (int i = 1; i < edges.size(); i++) begin
+      text = {text, $sformatf(" %0d", edges[i])};
+    end
+    return text;
+  endfunction
+
+  task automatic expect_takes(string what, longint expected [$]);
+    bit same;
+    same = take_edges.size() == expected.size();
+    for (int i = 0; same && i < expected.size(); i++) begin
+      same = take_edges[i] == expected[i];
+    end
+    if (!same) begin
+      board.error($sformatf("%s: micro-ops taken at edges %s, expected %s", what, edge_text(take_edges),
+                            edge_text(expected)));
+    end
+  endtask
+
+  task automatic expect_change_at(longint s, string what);
+    if (serial_edge != s) begin
+      board.error($sformatf("%s: the CTRL write reached the issue port at s = %0d, expected %0d", what, serial_edge, s));
+    end
+  endtask
+
+  // The micro-ops queued with issue_hold set are offered from the cycle that ends at edge first.
+  task automatic offer_from(longint first);
+    until_edge(first - 1, "offer");
+    issue_hold = 1'b0;
+  endtask
+
+  // Exactly one completion, taken at edge done_at, with the port held before and after.
+  task automatic pass_done_at(longint done_at);
+    until_edge(done_at - 1, "completion");
+    done_hold = 1'b0;
+    @(posedge clk);
+    done_hold = 1'b1;
+    @(negedge clk);
+    if (last_done_edge != done_at) begin
+      board.error($sformatf("no completion taken at edge %0d", done_at));
+    end
+  endtask
+
+  task automatic wait_done_valid();
+    for (int waited = 0; waited < 2000 && uop_done_valid !== 1'b1; waited++) begin
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic hold_done_spans();
+    while (!all_done()) begin
+      done_hold = 1'b1;
+      clock(1 + stimulus.below(40));
+      done_hold = 1'b0;
+      clock(1 + stimulus.below(30));
+    end
+  endtask
+
+  // Three micro-ops offered back to back behind a held completion port: one is taken with SERIAL at 1,
+  // all three with SERIAL at 0.
+  task automatic expect_issue_mode(bit serial, string what);
+    quiet_ports();
+    done_hold = 1'b1;
+    take_edges.delete();
+    serial_record = 1'b1;
+    for (int i = 0; i < 3; i++) begin
+      issue(uop_word(0, 1, 0, 0, 48'h1E_0000 + 48'(i), i));
+    end
+    clock(20);
+    if (take_edges.size() != (serial ? 1 : 3)) begin
+      board.error($sformatf("%s: %0d of three micro-ops taken behind a held completion port, expected %0d", what,
+                            take_edges.size(), serial ? 1 : 3));
+    end
+    done_hold = 1'b0;
+    drain(what, 2000);
+    serial_record = 1'b0;
+  endtask
+
+  // BIT SET BEFORE TRAFFIC
+  // The same kind of traffic runs first with SERIAL at 0, where release 2.0's ready is checked as the
+  // rules take it.
+  task automatic test_serial_basic();
+    longint holds_before;
+    longint quick_before;
+    quiet_ports();
+    base_check = 1'b1;
+    random_ports(30);
+    for (int i = 0; i < 24; i++) begin
+      issue(random_uop(50, 48'h12_0000, 4096, 1'b1));
+    end
+    drain("serial_basic with SERIAL at 0", 20000);
+
+    quiet_ports();
+    clear_counters();
+    set_serial(1'b1);
+    axi_expect(CTRL, ctrl_value());
+    random_ports(40);
+    holds_before = serial_holds;
+    quick_before = quick_takes;
+    for (int i = 0; i < 64; i++) begin
+      issue(random_uop(50, 48'h14_0000, 4096, 1'b1));
+    end
+    fork
+      hold_done_spans();
+      drain("serial_basic", 40000);
+    join
+    clock(10);
+    check_port_counters("serial_basic");
+    $display("serial_basic: %0d cycles with a micro-op held off by SERIAL, %0d micro-ops taken at c + 2",
+             serial_holds - holds_before, quick_takes - quick_before);
+    if (serial_holds == holds_before || quick_takes == quick_before) begin
+      board.error("serial_basic: no micro-op was held off by SERIAL, or none was taken two edges after a completion");
+    end
+    quiet_ports();
+    set_serial(1'b0);
+    base_check = 1'b0;
+  endtask
+
+  // SET AND CLEARED IN MID-TRAFFIC
+  // With the AXI port idle, a write started after the axi_aclk edge at clk edge started makes both
+  // handshakes at started + 2, so BVALID rises and SERIAL changes at s = started + 4. In a set, four
+  // micro-ops wait behind a held completion port and are offered from edge s + shift on.
+  task automatic check_serial_set(int shift);
+    longint started;
+    longint s;
+    longint expected [$];
+    quiet_ports();
+    done_hold = 1'b1;
+    issue_hold = 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      issue(uop_word(0, 1, 0, 0, 48'h16_0000 + 48'(i), i));
+    end
+    @(posedge axi_aclk);
+    started = board.cycle;
+    s = started + 4;
+    take_edges.delete();
+    serial_record = 1'b1;
+    fork
+      set_serial(1'b1);
+      offer_from(s + longint'(shift));
+    join
+    clock(12);
+    expect_change_at(s, "SERIAL set");
+    if (shift <= 1) begin
+      for (longint k = s + longint'(shift); k <= s + 1; k++) begin
+        expected.push_back(k);
+      end
+    end else begin
+      expected.push_back(s + longint'(shift));
+    end
+    expect_takes($sformatf("SERIAL set at s = %0d, micro-ops offered from edge %0d", s, s + longint'(shift)), expected);
+    done_hold = 1'b0;
+    drain("SERIAL set with micro-ops outstanding", 3000);
+    serial_record = 1'b0;
+    set_serial(1'b0);
+  endtask
+
+  // In a clear, U is outstanding with its completion held and W and X wait. U's completion is taken at
+  // s + shift, or held throughout for shift 2.
+  task automatic check_serial_clear(int shift);
+    longint started;
+    longint s;
+    longint first;
+    longint expected [$];
+    logic [47:0] base;
+    quiet_ports();
+    base = 48'h17_0000 + 48'(shift + 2) * 48'h1000;
+    set_serial(1'b1);
+    done_hold = 1'b1;
+    issue(full_uop(0, 1, (shift + 2) % 4, base + 48'd8));
+    issue(full_uop(1, 1, 1, base + 48'h400));
+    issue(full_uop(0, 2, 1, base + 48'h400));
+    wait_done_valid();
+    clock(3);
+    @(posedge axi_aclk);
+    started = board.cycle;
+    s = started + 4;
+    take_edges.delete();
+    serial_record = 1'b1;
+    fork
+      set_serial(1'b0);
+      if (shift < 2) begin
+        pass_done_at(s + longint'(shift));
+      end
+    join
+    clock(12);
+    expect_change_at(s, "SERIAL cleared");
+    first = (shift == -2) ? s : ((shift == -1) ? s + 1 : s + 2);
+    expected.push_back(first);
+    expected.push_back((first + 1 > s + 2) ? first + 1 : s + 2);
+    expect_takes($sformatf("SERIAL cleared at s = %0d with the completion %s", s,
+                           (shift < 2) ? $sformatf("taken at edge %0d", s + longint'(shift)) : "held"), expected);
+    done_hold = 1'b0;
+    drain("SERIAL cleared with a micro-op waiting", 5000);
+    serial_record = 1'b0;
+  endtask
+
+  task automatic test_serial_toggle();
+    quiet_ports();
+    for (int shift = -1; shift <= 2; shift++) begin
+      check_serial_set(shift);
+    end
+    for (int shift = -2; shift <= 2; shift++) begin
+      check_serial_clear(shift);
+    end
+    // toggled at random under random traffic
+    quiet_ports();
+    base_check = 1'b1;
+    random_ports(30);
+    for (int i = 0; i < 64; i++) begin
+      issue(random_uop(50, 48'h18_0000, 4096, 1'b1));
+    end
+    fork
+      while (!all_done()) begin
+        clock(10 + stimulus.below(150));
+        set_serial(!serial_on);
+      end
+      drain("SERIAL toggled under traffic", 40000);
+    join
+    quiet_ports();
+    set_serial(1'b0);
+    base_check = 1'b0;
+  endtask
+
+  // EACH RESET ALONE WITH SERIAL AT 1
+  // rst_n keeps SERIAL. The first micro-op after it is offered in the first cycle out of reset and taken
+  // at f + 4, together with a CTRL read, and the second two edges after the first one's completion.
+  // rst_n is released after an axi_aclk edge, so that f + 4 is one too.
+  task automatic check_serial_core_reset(int round);
+    logic [47:0] region;
+    logic [31:0] value;
+    longint high_at;
+    region = 48'h1A_0000 + 48'(round) * 48'h4000;
+    quiet_ports();
+    random_ports(20);
+    l2_latency = 30;
+    set_serial(1'b1);
+    for (int i = 0; i < 12; i++) begin
+      issue(random_uop(50, region, 2048, 1'b0));
+    end
+    for (int waited = 0; waited < 3000 && !(outstanding != 0 && uop_issue_valid && board.completed > 2 + round); waited++) begin
+      @(posedge clk);
+    end
+    if (!(outstanding != 0 && uop_issue_valid)) begin
+      board.error("serial_resets: no micro-op waited behind an outstanding one before rst_n");
+    end
+    @(negedge clk);
+    core_reset_request = 1'b1;
+    board.to_issue.delete();
+    fork
+      axi_expect(CTRL, ctrl_value());
+      begin
+        clock(12);
+        board.to_issue.delete();
+        quiet_ports();
+        take_edges.delete();
+        done_edges.delete();
+        serial_record = 1'b1;
+        issue(full_uop(round, 1, 2, region + 48'h800));
+        issue(full_uop(0, 2, 1, region + 48'h804));
+        @(posedge axi_aclk);
+        @(negedge clk);
+        core_reset_request = 1'b0;
+        high_at = board.cycle + 2;
+      end
+    join
+    until_edge(high_at + 2, "rst_n exit");
+    axi_read(CTRL, value);
+    if (reset_high_edge != high_at || taken_read_cycle != high_at + 4 || value !== ctrl_value()) begin
+      board.error($sformatf("serial_resets: rst_n first high at %0d, CTRL read %h with the read taken at %0d, expected %h at %0d",
+                            reset_high_edge, value, taken_read_cycle, ctrl_value(), high_at + 4));
+    end
+    drain("serial_resets, rst_n", 5000);
+    $display("serial_resets rst_n round %0d: rst_n first high at %0d, micro-ops taken at %s, completions at %s", round,
+             reset_high_edge, edge_text(take_edges), edge_text(done_edges));
+    if (take_edges.size() != 2 || done_edges.size() != 2 || take_edges[0] != reset_high_edge + 4 ||
+        take_edges[1] != done_edges[0] + 2) begin
+      board.error($sformatf("serial_resets: rst_n first high at edge %0d, micro-ops taken at %s and completed at %s, expected the first at %0d and the second two edges after the first completion",
+                            reset_high_edge, edge_text(take_edges), edge_text(done_edges), reset_high_edge + 4));
+    end
+    serial_record = 1'b0;
+    axi_expect(CTRL, ctrl_value());
+    expect_issue_mode(1'b1, "SERIAL after rst_n");
+    set_serial(1'b0);
+  endtask
+
+  // axi_aresetn is first sampled low at e = started + 4 and clears SERIAL at s = e + 2. U is outstanding
+  // and W waits; U's completion is held, or taken at s - 1 when early. The first write and read after
+  // the reset are made in the first cycle that the port allows.
+  task automatic check_serial_axi_reset(bit early);
+    longint started;
+    longint s;
+    longint first;
+    longint expected [$];
+    logic [31:0] value;
+    logic [47:0] base;
+    quiet_ports();
+    base = 48'h1C_0000 + 48'(early) * 48'h2000;
+    set_serial(1'b1);
+    done_hold = 1'b1;
+    issue(full_uop(0, 2, 3, base));
+    issue(full_uop(1, 1, 0, base + 48'h1000));
+    issue(full_uop(0, 1, 0, base + 48'h1000));
+    wait_done_valid();
+    clock(3);
+    @(posedge axi_aclk);
+    started = board.cycle;
+    s = started + 6;
+    take_edges.delete();
+    serial_record = 1'b1;
+    fork
+      begin
+        @(negedge axi_aclk);
+        axi_reset_request = 1'b1;
+        read_limit_view = 64;
+      end
+      if (early) begin
+        pass_done_at(s - 1);
+      end
+    join
+    clock(12);
+    if (axi_low_cycle != s - 2) begin
+      board.error($sformatf("serial_resets: axi_aresetn first sampled low at cycle %0d, expected %0d", axi_low_cycle,
+                            s - 2));
+    end
+    expect_change_at(s, "axi_aresetn");
+    first = early ? s + 1 : s + 2;
+    expected.push_back(first);
+    expected.push_back(first + 1);
+    expect_takes($sformatf("axi_aresetn first sampled low at %0d, so SERIAL clears at s = %0d, with the completion %s",
+                           axi_low_cycle, s, early ? string'("taken at s - 1") : string'("held")), expected);
+    @(negedge axi_aclk);
+    axi_reset_request = 1'b0;
+    serial_on = 1'b0;
+    counting = 1'b1;
+    config_limit = 64;
+    // the first transfers: SERIAL set again, and CTRL read at the same edge
+    fork
+      axi_write(CTRL, 32'h5);
+      axi_read(CTRL, value);
+    join
+    serial_on = 1'b1;
+    read_limit_view = config_limit;
+    if (taken_write_cycle() != axi_high_cycle + 4 || taken_read_cycle != axi_high_cycle + 4 || value !== 32'h1) begin
+      board.error($sformatf("serial_resets: axi_aresetn first high at cycle %0d, CTRL write taken at %0d and read at %0d, read %h, expected 00000001 at %0d",
+                            axi_high_cycle, taken_write_cycle(), taken_read_cycle, value, axi_high_cycle + 4));
+    end
+    axi_expect(CTRL, 32'h5);
+    done_hold = 1'b0;
+    drain("serial_resets, axi_aresetn", 5000);
+    serial_record = 1'b0;
+    expect_issue_mode(1'b1, "SERIAL written again after axi_aresetn");
+    set_serial(1'b0);
+  endtask
+
+  task automatic test_serial_resets();
+    for (int round = 0; round < 2; round++) begin
+      check_serial_core_reset(round);
+    end
+    check_serial_axi_reset(1'b0);
+    check_serial_axi_reset(1'b1);
+  endtask
+
+  // REGISTER
+  // CTRL is written and read back, with partial strobes and a read at the write's edge and one later.
+  task automatic check_serial_read_edges(logic [31:0] data);
+    logic [31:0] previous;
+    logic [31:0] value;
+    for (int offset = 0; offset < 2; offset++) begin
+      previous = ctrl_value();
+      fork
+        axi_write(CTRL, data);
+        begin
+          repeat (offset) @(negedge axi_aclk);
+          axi_read(CTRL, value);
+        end
+      join
+      serial_on = data[2];
+      counting = data[0];
+      if (taken_read_cycle - taken_write_cycle() != longint'(2 * offset) || value !== (offset ? data : previous)) begin
+        board.error($sformatf("CTRL reads %h with the read taken at cycle %0d and a write of %h over %h at %0d, expected %h",
+                              value, taken_read_cycle, data, previous, taken_write_cycle(), offset ? data : previous));
+      end
+      axi_write(CTRL, previous);
+      serial_on = previous[2];
+      counting = previous[0];
+    end
+  endtask
+
+  // A CTRL read is held with rready at 0 while a write changes SERIAL. Its data and response must not
+  // move until it is taken, and it returns the value from before the write.
+  task automatic check_serial_read_held(bit enable);
+    logic [31:0] previous;
+    logic [31:0] value;
+    logic [31:0] held_data;
+    logic [1:0] held_response;
+    int held_edges;
+    bit moved;
+    previous = ctrl_value();
+    held_edges = 0;
+    moved = 1'b0;
+    @(negedge axi_aclk);
+    axi_read_hold = 1'b1;
+    fork
+      axi_read(CTRL, value);
+      begin
+        @(posedge axi_aclk);
+        for (int waited = 0; waited < 20 && axi_rvalid !== 1'b1; waited++) begin
+          @(posedge axi_aclk);
+        end
+        held_data = axi_rdata;
+        held_response = axi_rresp;
+        fork
+          while (axi_read_hold) begin
+            @(posedge axi_aclk);
+            held_edges++;
+            if (!moved && (axi_rvalid !== 1'b1 || axi_rdata !== held_data || axi_rresp !== held_response)) begin
+              board.error($sformatf("CTRL read held at cycle %0d across a write of SERIAL = %b: RVALID %b, RDATA %h, RRESP %b, expected 1, %h, %b",
+                                    board.cycle, enable, axi_rvalid, axi_rdata, axi_rresp, held_data, held_response));
+              moved = 1'b1;
+            end
+          end
+          begin
+            axi_clock(2);
+            set_serial(enable);
+            axi_clock(3);
+            @(negedge axi_aclk);
+            axi_read_hold = 1'b0;
+          end
+        join
+      end
+    join
+
+    $display("serial_register: CTRL read taken at cycle %0d and held %0d axi_aclk edges across a write of SERIAL = %b at %0d, read %h",
+             taken_read_cycle, held_edges, enable, taken_write_cycle(), value);
+    if (taken_read_cycle >= taken_write_cycle()) begin
+      board.error($sformatf("held CTRL read taken at cycle %0d, not before the write's handshake at %0d", taken_read_cycle,
+                            taken_write_cycle()));
+    end
+    if (value !== previous) begin
+      board.error($sformatf("CTRL read held for %0d edges across a write of %h reads %h, expected %h", held_edges,
+                            ctrl_value(), value, previous));
+    end
+    axi_expect(CTRL, ctrl_value());
+  endtask
+
+  task automatic test_serial_register();
+    longint first_take;
+    longint first_done;
+    logic [31:0] value;
+    quiet_ports();
+    axi_expect(CTRL, 32'h1);
+    set_serial(1'b1);
+    axi_expect(CTRL, 32'h5);
+    expect_issue_mode(1'b1, "SERIAL written 1");
+    axi_write(CTRL, 32'h7);
+    axi_expect(CTRL, 32'h5);
+    set_counting(1'b0);
+    axi_expect(CTRL, 32'h4);
+    expect_issue_mode(1'b1, "SERIAL at 1 with counting off");
+    set_counting(1'b1);
+    set_serial(1'b0);
+    axi_expect(CTRL, 32'h1);
+    expect_issue_mode(1'b0, "SERIAL written 0");
+
+    // axi_wstrb[0] at 0 changes no bit
+    axi_write(CTRL, 32'h0000_0004, 4'b1110);
+    axi_expect(CTRL, 32'h1);
+    axi_write(CTRL, 32'hFFFF_FFFE, 4'b1110);
+    axi_expect(CTRL, 32'h1, 32'h7);
+    axi_write(CTRL, 32'h0000_0006, 4'b0000);
+    axi_expect(CTRL, 32'h1);
+    expect_issue_mode(1'b0, "SERIAL written 1 with axi_wstrb[0] at 0");
+    set_serial(1'b1);
+    axi_write(CTRL, 32'h0000_0000, 4'b1110);
+    axi_write(CTRL, 32'hFFFF_FF00, 4'b0110);
+    axi_expect(CTRL, 32'h5);
+    expect_issue_mode(1'b1, "SERIAL written 0 with axi_wstrb[0] at 0");
+    axi_write(CTRL, 32'hFFFF_FF01, 4'b0001);
+    serial_on = 1'b0;
+    axi_expect(CTRL, 32'h1, 32'h7);
+    axi_write(CTRL, 32'h0000_0005, 4'b0001);
+    serial_on = 1'b1;
+    axi_expect(CTRL, 32'h5);
+    axi_write(CTRL, 32'h0000_0001, 4'b1111);
+    serial_on = 1'b0;
+    axi_expect(CTRL, 32'h1);
+
+    // read held across the write
+    check_serial_read_held(1'b1);
+    check_serial_read_held(1'b0);
+
+    // read at the write's later handshake and one axi_aclk edge after it
+    check_serial_read_edges(32'h5);
+    set_serial(1'b1);
+    check_serial_read_edges(32'h1);
+
+    // STALL_ISSUE: W waits from the cycle after U is taken at a until U's completion at c, which is
+    // c + 1 - a cycles, all of them held off by SERIAL alone
+    clear_counters();
+    done_hold = 1'b1;
+    take_edges.delete();
+    done_edges.delete();
+    serial_record = 1'b1;
+    issue(full_uop(0, 2, 2, 48'h1F_0000));
+    issue(full_uop(1, 1, 3, 48'h1F_0800));
+    wait_done_valid();
+    clock(17);
+    done_hold = 1'b0;
+    drain("STALL_ISSUE under SERIAL", 3000);
+    serial_record = 1'b0;
+    if (take_edges.size() == 2 && done_edges.size() == 2) begin
+      first_take = take_edges[0];
+      first_done = done_edges[0];
+      axi_read(STALL_ISSUE, value);
+      $display("serial_register: U taken at %0d and completed at %0d, W taken at %0d, STALL_ISSUE %0d", first_take,
+               first_done, take_edges[1], value);
+      if (value !== 32'(first_done + 1 - first_take)) begin
+        board.error($sformatf("STALL_ISSUE reads %0d, U taken at edge %0d and completed at %0d with W waiting, expected %0d",
+                              value, first_take, first_done, first_done + 1 - first_take));
+      end
+    end else begin
+      board.error($sformatf("STALL_ISSUE under SERIAL: micro-ops taken at %s and completed at %s, expected two of each",
+                            edge_text(take_edges), edge_text(done_edges)));
+    end
+    check_port_counters("serial_register");
+    set_serial(1'b0);
+  endtask
+
+  // WORKLOAD WITH SERIAL AT 1
+  task automatic test_serial_workload();
+    int first8;
+    int first2;
+    real interval8;
+    real interval2;
+    quiet_ports();
+    l2_latency = 20;
+    set_serial(1'b1);
+    first8 = board.done_log.size();
+    for (int i = 0; i < 24; i++) begin
+      issue(full_uop(0, 3, i % 4, 48'h10_0000 + 48'(i) * 48'd1024, i));
+    end
+    first2 = first8 + 24;
+    for (int i = 0; i < 64; i++) begin
+      issue(full_uop(0, 1, i % 4, 48'h20_0000 + 48'(i) * 48'd256, i));
+    end
+    drain("serial workload", 40000);
+    set_serial(1'b0);
+    if (board.done_log.size() < first2 + 64) begin
+      return;
+    end
+    interval8 = real'(board.done_log[first8 + 23].done_cycle - board.done_log[first8 + 4].done_cycle) / 19.0;
+    interval2 = real'(board.done_log[first2 + 63].done_cycle - board.done_log[first2 + 8].done_cycle) / 55.0;
+    $display("FIGURE serial_seg8_load_interval_cycles %0.2f", interval8);
+    $display("FIGURE serial_seg2_load_interval_cycles %0.2f", interval2);
+  endtask
+
   // RESET ONLY, FOR THE FOUR-STATE CHECK
   task automatic test_reset_only();
     clock(40);
@@ -2881,6 +3654,7 @@
     axi_reset_request = 1'b1;
     offer_core = 1'b0;
     offer_axi = 1'b0;
+    axi_read_hold = 1'b0;
     offer_word = '0;
     counting = 1'b1;
     known_check = 1'b0;
@@ -2908,6 +3682,40 @@
     most_outstanding = 0;
     least_credits = LINE_BUFFER_ROWS;
     cycle_limit = DEFAULT_CYCLE_LIMIT;
+    serial_on = 1'b0;
+    serial_issue = 1'b0;
+    serial_before = 1'b0;
+    base_check = 1'b0;
+    serial_record = 1'b0;
+    change_edges.delete();
+    change_values.delete();
+    serial_edge = 0;
+    response_edge = 0;
+    core_reset_seen = 1'b0;
+    axi_reset_seen = 1'b0;
+    reset_low_edge = 0;
+    reset_high_edge = 0;
+    outstanding = 0;
+    last_take_edge = -10;
+    last_done_edge = -10;
+    ready_rule = -1;
+    rule_cause = 0;
+    ready_failing = 1'b0;
+    take_failing = 1'b0;
+    rule_outstanding = 0;
+    rule_edge = 0;
+    rule_take_edge = 0;
+    rule_done_edge = 0;
+    take_edges.delete();
+    done_edges.delete();
+    serial_holds = 0;
+    quick_takes = 0;
+    address_seen = 1'b0;
+    address_seen_value = '0;
+    data_seen = 1'b0;
+    data_seen_value = '0;
+    strobe_seen_value = '0;
+    response_before = 1'b0;
     clear_seen();
     quiet_ports();
     if (!$value$plusargs("test=%s", tests)) begin
@@ -2954,6 +3762,11 @@
         "reset_axi": test_reset_axi();
         "reset_beats": test_reset_beats();
         "reset_only": test_reset_only();
+        "serial_basic": test_serial_basic();
+        "serial_toggle": test_serial_toggle();
+        "serial_resets": test_serial_resets();
+        "serial_register": test_serial_register();
+        "serial_workload": test_serial_workload();
         default: board.error($sformatf("unknown test %s", names[i]));
       endcase
     end
