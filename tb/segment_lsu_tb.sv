`timescale 1ns / 1ps

module segment_lsu_tb;

  import lsu_model::*;

  // LIMITS
  // Rising edges with the reset low at which a control output may still be 1. rst_n passes the boundary
  // register, one pipeline register and the unit's early reset; axi_aresetn passes the boundary register.
  localparam int CORE_RESET_ENTRY_EDGES = 3;
  localparam int AXI_RESET_ENTRY_EDGES = 2;
  localparam int ERROR_LIMIT = 40;
  localparam int DEFAULT_CYCLE_LIMIT = 40000;

  // REGISTER MAP
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] L2_READ_LIMIT = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] STALL_ISSUE = 8'h10;
  localparam logic [7:0] STALL_DONE = 8'h14;
  localparam logic [7:0] STALL_L2_REQ = 8'h18;
  localparam logic [7:0] STALL_FILL = 8'h1C;
  localparam logic [7:0] STALL_RF_WR = 8'h20;
  localparam logic [7:0] STALL_RF_RD = 8'h24;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS AND RESETS
  logic clk;
  logic axi_aclk;
  logic rst_n;
  logic axi_aresetn;
  real period_ns;
  real half_high_ns;
  real half_low_ns;
  logic [63:0] seed;
  longint cycle_limit;
  logic core_reset_request;                    // changed at a falling edge, rst_n follows at the next rising edge
  logic axi_reset_request;

  // UNIT PORTS
  logic [11:0] scan_out;
  logic l2_rd_valid;
  logic [511:0] l2_rd_data;
  logic l2_rd_credit;
  logic l2_req_valid;
  logic l2_req_ready;
  logic l2_req_write;
  logic [41:0] l2_req_addr;
  logic [511:0] l2_req_wdata;
  logic [63:0] l2_req_wmask;
  logic rf_wr_valid [LANES];
  logic rf_wr_ready [LANES];
  logic [127:0] rf_wr_data [LANES];
  logic [15:0] rf_wr_strb [LANES];
  logic rf_rd_valid [LANES];
  logic rf_rd_ready [LANES];
  logic [127:0] rf_rd_data [LANES];
  logic uop_issue_valid;
  logic uop_issue_ready;
  logic [63:0] uop_issue_data;
  logic uop_done_valid;
  logic uop_done_ready;
  logic [63:0] uop_done_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [7:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // MODEL SETTINGS
  int issue_gap_percent;
  logic issue_hold;
  int done_stall_percent;
  logic done_hold;
  int write_stall_percent [LANES];
  logic write_hold [LANES];
  int read_gap_percent [LANES];
  logic read_hold [LANES];
  int l2_latency;
  int l2_latency_spread;
  int l2_send_gap_percent;
  int l2_request_stall_percent;
  logic l2_request_hold;
  int read_limit_view;
  int axi_ready_stall_percent;
  logic offer_core;
  logic offer_axi;
  logic [63:0] offer_word;

  // MODEL STATE
  longint issued;
  logic issue_pending;
  longint last_done_cycle;
  int lines_in_flight;
  int l2_credits;
  int l2_outstanding;
  int most_outstanding;                        // kept by the monitor, cleared by a test
  int least_credits;
  longint credit_wait_cycles;

  // STALL EVENTS SEEN AT THE PORTS
  logic counting;
  longint seen_issue;
  longint seen_done;
  longint seen_l2_req;
  longint seen_rf_wr;
  longint store_beats_taken [LANES];
  longint odd_edge_stalls;
  longint one_cycle_stalls;
  bit last_stall_done;
  bit last_stall_l2;
  bit last_stall_rf;
  bit before_stall_done;
  bit before_stall_l2;
  bit before_stall_rf;

  // RESET OBSERVATION
  int core_reset_edges;
  int axi_reset_edges;
  int core_entry_seen;
  int axi_entry_seen;
  bit known_check;
  int config_limit;                            // L2_READ_LIMIT as last written, after 0 -> 1 and > 64 -> 64

  lsu_random stimulus;
  string test_name;
  int limit_steps [4] = '{3, 0, 100, 17};
  int limit_latencies [4] = '{40, 16, 100, 60};
  int limit_loads [4] = '{2, 1, 5, 3};
  logic [7:0] counter_offsets [6] = '{STALL_ISSUE, STALL_DONE, STALL_L2_REQ, STALL_FILL, STALL_RF_WR, STALL_RF_RD};

  // UNIT
  segment_lsu dut (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .scan_en(1'b0),
    .scan_in(12'h000),
    .scan_out(scan_out),
    .l2_rd_valid(l2_rd_valid),
    .l2_rd_data(l2_rd_data),
    .l2_rd_credit(l2_rd_credit),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_wdata(l2_req_wdata),
    .l2_req_wmask(l2_req_wmask),
    .rf_wr0_valid(rf_wr_valid[0]),
    .rf_wr0_ready(rf_wr_ready[0]),
    .rf_wr0_data(rf_wr_data[0]),
    .rf_wr0_strb(rf_wr_strb[0]),
    .rf_rd0_valid(rf_rd_valid[0]),
    .rf_rd0_ready(rf_rd_ready[0]),
    .rf_rd0_data(rf_rd_data[0]),
    .rf_wr1_valid(rf_wr_valid[1]),
    .rf_wr1_ready(rf_wr_ready[1]),
    .rf_wr1_data(rf_wr_data[1]),
    .rf_wr1_strb(rf_wr_strb[1]),
    .rf_rd1_valid(rf_rd_valid[1]),
    .rf_rd1_ready(rf_rd_ready[1]),
    .rf_rd1_data(rf_rd_data[1]),
    .rf_wr2_valid(rf_wr_valid[2]),
    .rf_wr2_ready(rf_wr_ready[2]),
    .rf_wr2_data(rf_wr_data[2]),
    .rf_wr2_strb(rf_wr_strb[2]),
    .rf_rd2_valid(rf_rd_valid[2]),
    .rf_rd2_ready(rf_rd_ready[2]),
    .rf_rd2_data(rf_rd_data[2]),
    .rf_wr3_valid(rf_wr_valid[3]),
    .rf_wr3_ready(rf_wr_ready[3]),
    .rf_wr3_data(rf_wr_data[3]),
    .rf_wr3_strb(rf_wr_strb[3]),
    .rf_rd3_valid(rf_rd_valid[3]),
    .rf_rd3_ready(rf_rd_ready[3]),
    .rf_rd3_data(rf_rd_data[3]),
    .uop_issue_valid(uop_issue_valid),
    .uop_issue_ready(uop_issue_ready),
    .uop_issue_data(uop_issue_data),
    .uop_done_valid(uop_done_valid),
    .uop_done_ready(uop_done_ready),
    .uop_done_data(uop_done_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // MODELS OF THE CORE, REGISTER FILE AND L2 SLICE
  uop_port_model u_uop (
    .clk(clk),
    .rst_n(rst_n),
    .seed(seed),
    .issue_gap_percent(issue_gap_percent),
    .issue_hold(issue_hold),
    .done_stall_percent(done_stall_percent),
    .done_hold(done_hold),
    .offer(offer_core),
    .offer_word(offer_word),
    .issued(issued),
    .issue_pending(issue_pending),
    .last_done_cycle(last_done_cycle),
    .uop_issue_valid(uop_issue_valid),
    .uop_issue_ready(uop_issue_ready),
    .uop_issue_data(uop_issue_data),
    .uop_done_valid(uop_done_valid),
    .uop_done_ready(uop_done_ready),
    .uop_done_data(uop_done_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    rf_lane_model u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .lane(l),
      .seed(seed),
      .write_stall_percent(write_stall_percent[l]),
      .write_hold(write_hold[l]),
      .read_gap_percent(read_gap_percent[l]),
      .read_hold(read_hold[l]),
      .offer(offer_core),
      .rf_wr_valid(rf_wr_valid[l]),
      .rf_wr_ready(rf_wr_ready[l]),
      .rf_wr_data(rf_wr_data[l]),
      .rf_wr_strb(rf_wr_strb[l]),
      .rf_rd_valid(rf_rd_valid[l]),
      .rf_rd_ready(rf_rd_ready[l]),
      .rf_rd_data(rf_rd_data[l])
    );
  end

  l2_slice_model u_l2 (
    .clk(clk),
    .rst_n(rst_n),
    .seed(seed),
    .latency(l2_latency),
    .latency_spread(l2_latency_spread),
    .send_gap_percent(l2_send_gap_percent),
    .request_stall_percent(l2_request_stall_percent),
    .request_hold(l2_request_hold),
    .offer(offer_core),
    .read_limit(read_limit_view),
    .lines_in_flight(lines_in_flight),
    .credits(l2_credits),
    .outstanding(l2_outstanding),
    .credit_wait_cycles(credit_wait_cycles),
    .l2_rd_credit(l2_rd_credit),
    .l2_rd_valid(l2_rd_valid),
    .l2_rd_data(l2_rd_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_wdata(l2_req_wdata),
    .l2_req_wmask(l2_req_wmask)
  );

  axi_lite_master u_axi (
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .seed(seed),
    .ready_stall_percent(axi_ready_stall_percent),
    .offer(offer_axi),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // CLOCKS
  // axi_aclk toggles at every rising edge of clk, in the same step, so the rising edges of both line up.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.06667;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd1;
    end
    board = new(seed);
    board.verbose = $test$plusargs("verbose");
    stimulus = new(seed ^ 64'h5EED);
    half_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    half_low_ns = ($rtoi(period_ns * 1000.0 + 0.5) - $rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(half_low_ns);
      board.cycle++;
      clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(half_high_ns);
      clk = 1'b0;
    end
  end

  // RESETS
  always @(posedge clk) begin
    rst_n <= !core_reset_request;
  end

  always @(posedge axi_aclk) begin
    axi_aresetn <= !axi_reset_request;
  end

  // CONTROL OUTPUTS
  function automatic logic core_outputs_or();
    logic any;
    any = uop_issue_ready | uop_done_valid | l2_rd_credit | l2_req_valid;
    for (int l = 0; l < LANES; l++) begin
      any = any | rf_wr_valid[l] | rf_rd_ready[l];
    end
    return any;
  endfunction

  function automatic string core_outputs_text();
    string text;
    text = $sformatf("uop_issue_ready=%b uop_done_valid=%b l2_rd_credit=%b l2_req_valid=%b", uop_issue_ready,
                     uop_done_valid, l2_rd_credit, l2_req_valid);
    for (int l = 0; l < LANES; l++) begin
      text = {text, $sformatf(" rf_wr%0d_valid=%b rf_rd%0d_ready=%b", l, rf_wr_valid[l], l, rf_rd_ready[l])};
    end
    return text;
  endfunction

  function automatic logic axi_outputs_or();
    return axi_awready | axi_wready | axi_arready | axi_bvalid | axi_rvalid;
  endfunction

  function automatic string axi_outputs_text();
    return $sformatf("axi_awready=%b axi_wready=%b axi_arready=%b axi_bvalid=%b axi_rvalid=%b axi_bresp=%b axi_rresp=%b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp);
  endfunction

  // CLK DOMAIN MONITOR
  always @(posedge clk) begin
    logic any;
    bit stall_done;
    bit stall_l2;
    bit stall_rf;
    any = core_outputs_or();
    if (!rst_n) begin
      core_reset_edges++;
      board.reset_ports();
      if (any === 1'b1 && core_reset_edges > core_entry_seen) begin
        core_entry_seen = core_reset_edges;
      end
      if (any !== 1'b0 && core_reset_edges > CORE_RESET_ENTRY_EDGES) begin
        board.error($sformatf("rst_n low for %0d edges and a control output is not 0: %s", core_reset_edges,
                              core_outputs_text()));
      end
    end else begin
      core_reset_edges = 0;
      for (int l = 0; l < LANES; l++) begin
        if (rf_rd_valid[l] && rf_rd_ready[l] === 1'b1) begin
          store_beats_taken[l]++;
        end
      end
      if (l2_outstanding > most_outstanding) begin
        most_outstanding = l2_outstanding;
      end
      if (l2_credits < least_credits) begin
        least_credits = l2_credits;
      end
      if (known_check && $isunknown({any, uop_issue_ready, uop_done_valid, l2_rd_credit, l2_req_valid})) begin
        board.error($sformatf("control output unknown: %s", core_outputs_text()));
      end
      stall_done = uop_done_valid === 1'b1 && !uop_done_ready;
      stall_l2 = l2_req_valid === 1'b1 && !l2_req_ready;
      stall_rf = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        stall_rf = stall_rf | (rf_wr_valid[l] === 1'b1 && !rf_wr_ready[l]);
      end
      if (counting) begin
        if (uop_issue_valid && uop_issue_ready !== 1'b1) begin
          seen_issue++;
        end
        seen_done += longint'(stall_done);
        seen_l2_req += longint'(stall_l2);
        seen_rf_wr += longint'(stall_rf);
        // an isolated one-cycle stall, counted when the next edge shows it ended
        if ((last_stall_done && !stall_done && !before_stall_done) ||
            (last_stall_l2 && !stall_l2 && !before_stall_l2) ||
            (last_stall_rf && !stall_rf && !before_stall_rf)) begin
          one_cycle_stalls++;
          if (axi_aclk) begin
            odd_edge_stalls++;
          end
        end
      end
      before_stall_done = last_stall_done;
      before_stall_l2 = last_stall_l2;
      before_stall_rf = last_stall_rf;
      last_stall_done = stall_done;
      last_stall_l2 = stall_l2;
      last_stall_rf = stall_rf;
    end
    if (board.cycle > cycle_limit) begin
      board.error($sformatf("watchdog: %0d cycles in test %s; %s", cycle_limit, test_name, board.pending_text()));
      stop_run();
    end
    if (board.errors > ERROR_LIMIT) begin
      stop_run();
    end
  end

  // AXI DOMAIN MONITOR
  always @(posedge axi_aclk) begin
    logic any;
    any = axi_outputs_or();
    if (!axi_aresetn) begin
      axi_reset_edges++;
      if (any === 1'b1 && axi_reset_edges > axi_entry_seen) begin
        axi_entry_seen = axi_reset_edges;
      end
      if (any !== 1'b0 && axi_reset_edges > AXI_RESET_ENTRY_EDGES) begin
        board.error($sformatf("axi_aresetn low for %0d edges and a control output is not 0: %s", axi_reset_edges,
                              axi_outputs_text()));
      end
    end else begin
      axi_reset_edges = 0;
      if (known_check && $isunknown({any, axi_bresp, axi_rresp})) begin
        board.error($sformatf("AXI control output unknown: %s", axi_outputs_text()));
      end
    end
  end

  // RUN CONTROL
  task automatic stop_run();
    $display("SUMMARY test %s seed %0d: %0d micro-ops completed, %0d write-back beats, %0d store beats, %0d lines read, %0d lines written, %0d cycles",
             test_name, seed, board.completed, board.beats_written, board.beats_read, board.lines_read,
             board.lines_written, board.cycle);
    if (board.errors > 0) begin
      $display("BENCH FAIL: %0d errors, the first is printed above", board.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic clock(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_clock(int count);
    repeat (count) @(posedge axi_aclk);
  endtask

  task automatic quiet_ports();
    issue_gap_percent = 0;
    issue_hold = 1'b0;
    done_stall_percent = 0;
    done_hold = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      write_stall_percent[l] = 0;
      write_hold[l] = 1'b0;
      read_gap_percent[l] = 0;
      read_hold[l] = 1'b0;
    end
    l2_latency = 16;
    l2_latency_spread = 0;
    l2_send_gap_percent = 0;
    l2_request_stall_percent = 0;
    l2_request_hold = 1'b0;
    axi_ready_stall_percent = 0;
  endtask

  task automatic random_ports(int strength);
    issue_gap_percent = stimulus.below(strength + 1);
    done_stall_percent = stimulus.below(strength + 1);
    for (int l = 0; l < LANES; l++) begin
      write_stall_percent[l] = stimulus.below(strength + 1);
      read_gap_percent[l] = stimulus.below(strength + 1);
    end
    l2_latency = 4 + stimulus.below(40);
    l2_latency_spread = stimulus.below(strength / 4 + 1);
    l2_send_gap_percent = stimulus.below(strength + 1);
    l2_request_stall_percent = stimulus.below(strength + 1);
    axi_ready_stall_percent = stimulus.below(30);
  endtask

  task automatic issue(logic [63:0] word);
    board.to_issue.push_back(word);
  endtask

  function automatic bit all_done();
    return board.idle() && !issue_pending;
  endfunction

  // Waits for every micro-op to complete, then checks that the L2 slice holds a credit for every
  // line-buffer row.
  task automatic drain(string what, int limit);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_done()) begin
      board.error($sformatf("%s: not finished after %0d cycles: %s", what, limit, board.pending_text()));
      stop_run();
    end
    clock(24);
    // credits come back one a cycle, so up to a line buffer's worth can still be on their way
    for (int i = 0; i < 2 * LINE_BUFFER_ROWS && l2_credits != LINE_BUFFER_ROWS; i++) begin
      @(posedge clk);
    end
    if (rst_n && l2_credits != LINE_BUFFER_ROWS) begin
      board.error($sformatf("%s: the L2 slice holds %0d credits when idle, expected %0d", what, l2_credits,
                            LINE_BUFFER_ROWS));
    end
  endtask

  // RESETS
  // rst_n is low at the given number of rising edges.
  task automatic reset_core(int edges);
    @(negedge clk);
    core_reset_request = 1'b1;
    board.to_issue.delete();
    clock(edges);
    @(negedge clk);
    core_reset_request = 1'b0;
    @(posedge clk);
  endtask

  task automatic reset_both();
    @(negedge axi_aclk);
    core_reset_request = 1'b1;
    axi_reset_request = 1'b1;
    axi_clock(8);
    @(negedge axi_aclk);
    core_reset_request = 1'b0;
    axi_reset_request = 1'b0;
    axi_clock(1);
    config_limit = 64;
    read_limit_view = 64;
    counting = 1'b1;
    clear_seen();
  endtask

  task automatic clear_seen();
    seen_issue = 0;
    seen_done = 0;
    seen_l2_req = 0;
    seen_rf_wr = 0;
    odd_edge_stalls = 0;
    one_cycle_stalls = 0;
    for (int l = 0; l < LANES; l++) begin
      store_beats_taken[l] = 0;
    end
  endtask

  // AXI ACCESS
  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit completed;
    u_axi.write(address, data, strobe, response, completed);
    if (!completed) begin
      board.error($sformatf("AXI write of %h to %h did not complete", data, address));
    end else if (response !== expected) begin
      board.error($sformatf("AXI write of %h to %h answered %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit completed;
    u_axi.read(address, data, response, completed);
    if (!completed) begin
      board.error($sformatf("AXI read of %h did not complete", address));
    end else if (response !== expected) begin
      board.error($sformatf("AXI read of %h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic axi_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      board.error($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // The check uses the larger of the old and new limit until the write has had time to cross.
  task automatic set_read_limit(int value);
    int taken;
    taken = (value == 0) ? 1 : ((value > 64) ? 64 : value);
    if (taken > read_limit_view) begin
      read_limit_view = taken;
    end
    axi_write(L2_READ_LIMIT, 32'(value));
    clock(8);
    config_limit = taken;
    read_limit_view = taken;
  endtask

  task automatic set_counting(bit enable);
    axi_write(CTRL, {30'h0, 1'b0, enable});
    counting = enable;
  endtask

  task automatic clear_counters();
    axi_write(CTRL, {30'h0, 1'b1, counting});
    clock(4);
    clear_seen();
  endtask

  // Counters whose events the bench sees at the ports must match exactly.
  task automatic check_port_counters(string what);
    axi_expect(STALL_ISSUE, 32'(seen_issue));
    axi_expect(STALL_DONE, 32'(seen_done));
    axi_expect(STALL_L2_REQ, 32'(seen_l2_req));
    axi_expect(STALL_RF_WR, 32'(seen_rf_wr));
    $display("%s: counted at the ports issue %0d done %0d l2_req %0d rf_wr %0d; one-cycle stalls %0d, %0d of them on odd edges",
             what, seen_issue, seen_done, seen_l2_req, seen_rf_wr, one_cycle_stalls, odd_edge_stalls);
  endtask

  task automatic check_idle_status();
    axi_expect(STATUS, 32'h4, 32'h7);
  endtask

  // STIMULUS
  function automatic logic [63:0] random_uop(int store_percent, logic [47:0] region, int region_bytes,
                                             bit odd_cases);
    bit store;
    int lognf;
    int eew;
    int vlmax;
    int vl;
    int pick;
    logic [47:0] offset;
    store = stimulus.percent(store_percent);
    lognf = 1 + stimulus.below(3);
    eew = stimulus.below(4);
    vlmax = vlmax_of(eew);
    pick = stimulus.below(100);
    if (pick < 45) begin
      vl = vlmax;
    end else if (pick < 52 && odd_cases) begin
      vl = 0;
    end else if (pick < 60 && odd_cases) begin
      vl = vlmax + 1 + stimulus.below(255 - vlmax);
    end else begin
      vl = 1 + stimulus.below(vlmax);
    end
    if (odd_cases && stimulus.percent(3)) begin
      lognf = 0;
    end
    offset = 48'(stimulus.below(region_bytes));
    pick = stimulus.below(100);
    if (pick < 30) begin
      offset[5:0] = '0;
    end else if (pick < 55) begin
      offset = offset & ~48'((1 << eew) - 1);
    end
    return uop_word(store, lognf, eew, vl, region + offset, stimulus.below(8));
  endfunction

  function automatic logic [63:0] full_uop(bit store, int lognf, int eew, logic [47:0] base, int tag = 0);
    return uop_word(store, lognf, eew, vlmax_of(eew), base, tag);
  endfunction

  // WORKLOAD
  // Back-to-back full eight-field loads, then two-field loads, with no back-pressure anywhere.
  task automatic test_workload();
    int first8;
    int first2;
    longint start;
    real interval8;
    real interval2;
    quiet_ports();
    l2_latency = 20;
    start = board.cycle;
    first8 = board.done_log.size();
    for (int i = 0; i < 24; i++) begin
      issue(full_uop(0, 3, i % 4, 48'h10_0000 + 48'(i) * 48'd1024, i));
    end
    first2 = first8 + 24;
    for (int i = 0; i < 64; i++) begin
      issue(full_uop(0, 1, i % 4, 48'h20_0000 + 48'(i) * 48'd256, i));
    end
    drain("workload", 20000);
    if (board.done_log.size() < first2 + 64) begin
      return;
    end
    interval8 = real'(board.done_log[first8 + 23].done_cycle - board.done_log[first8 + 4].done_cycle) / 19.0;
    interval2 = real'(board.done_log[first2 + 63].done_cycle - board.done_log[first2 + 8].done_cycle) / 55.0;
    $display("FIGURE seg8_load_interval_cycles %0.2f", interval8);
    $display("FIGURE seg2_load_interval_cycles %0.2f", interval2);
    $display("FIGURE cycles %0d", board.cycle - start);
    if (interval8 > 64.0 || interval2 > 8.0) begin
      $display("NOTE workload: an interval is above its goal (64 and 8 cycles)");
    end
  endtask

  // RANDOM MIXES
  task automatic test_random();
    logic [47:0] region;
    // every nf and EEW at full vl, loads back to back and then stores back to back, no back-pressure
    quiet_ports();
    for (int store = 0; store < 2; store++) begin
      for (int lognf = 1; lognf <= 3; lognf++) begin
        for (int eew = 0; eew < 4; eew++) begin
          issue(full_uop(store, lognf, eew, 48'h0003_0000 + 48'(stimulus.below(64)) * 48'h400 +
                         48'(stimulus.below(2) * stimulus.below(64)), eew));
        end
      end
    end
    drain("every nf and EEW at full rate", 10000);
    for (int phase = 0; phase < 4; phase++) begin
      quiet_ports();
      if (phase > 0) begin
        random_ports(phase == 3 ? 70 : 35);
      end
      if (phase == 2) begin
        set_read_limit(1 + stimulus.below(12));
      end else if (phase == 3) begin
        set_read_limit(64);
      end
      region = (phase == 1) ? 48'hFFFF_FFFF_0000 : 48'h0004_0000 + 48'(stimulus.below(64)) * 48'h1000;
      $display("random phase %0d: region %h, latency %0d, read limit %0d", phase, region, l2_latency, config_limit);
      for (int i = 0; i < 48; i++) begin
        issue(random_uop(40, region, 6144, 1'b1));
      end
      drain($sformatf("random phase %0d", phase), 30000);
    end
    check_idle_status();
  endtask

  // DIRECTED: PARTIAL VL
  // Every nf and EEW with partial vl and unaligned bases; each store is read back by a load of the same shape.
  task automatic test_partial();
    int vls [3];
    int offsets [6] = '{0, 1, 5, 63, 17, 40};
    int k;
    logic [47:0] base;
    quiet_ports();
    k = 0;
    for (int lognf = 1; lognf <= 3; lognf++) begin
      for (int eew = 0; eew < 4; eew++) begin
        vls[0] = 1;
        vls[1] = vlmax_of(eew) / 2 + 1;
        vls[2] = vlmax_of(eew) - 1;
        for (int v = 0; v < 3; v++) begin
          base = 48'h30_0000 + 48'(k) * 48'h800 + 48'(offsets[k % 6]);
          base = base & ~48'((1 << eew) - 1);
          issue(uop_word(1, lognf, eew, vls[v], base, k));
          issue(uop_word(0, lognf, eew, vls[v], base, k));
          issue(uop_word(0, lognf, eew, vlmax_of(eew), base - 48'd3, k));
          k++;
        end
      end
    end
    drain("partial vl", 30000);
    // vl = 0, reserved nf and vl above VLMAX, between ordinary micro-ops
    issue(uop_word(0, 2, 1, 0, 48'h31_0000, 1));
    issue(uop_word(1, 0, 2, 16, 48'h31_0040, 2));
    issue(full_uop(0, 1, 0, 48'h31_0000, 3));
    issue(uop_word(1, 1, 3, 255, 48'h31_0008, 4));
    issue(uop_word(0, 0, 0, 0, 48'h31_0000, 5));
    issue(uop_word(1, 3, 0, 129, 48'h31_0400, 6));
    issue(uop_word(0, 3, 2, 200, 48'h31_0000, 7));
    issue(uop_word(1, 2, 2, 0, 48'h31_0000, 0));
    issue(uop_word(0, 3, 3, 17, 48'h31_0003, 1));
    drain("vl zero and reserved nf", 5000);
    random_ports(30);
    for (int i = 0; i < 30; i++) begin
      issue(random_uop(50, 48'h32_0000, 2048, 1'b1));
    end
    drain("partial vl with back-pressure", 20000);
  endtask

  // DIRECTED: UNALIGNED BASES AND GAPS BETWEEN LINES
  task automatic test_unaligned();
    int offsets [4] = '{0, 8, 1, 63};
    int worst [4];
    int bound;
    int lognf;
    lsu_access access;
    quiet_ports();
    worst = '{0, 0, 0, 0};
    // isolated loads, lines with gaps
    for (int i = 0; i < 12; i++) begin
      lognf = 1 + i % 3;
      l2_send_gap_percent = (i < 6) ? 0 : 50;
      issue(full_uop(0, lognf, i % 4, 48'h40_0000 + 48'(i) * 48'h1000 + 48'(offsets[i % 4]), i));
      drain("isolated unaligned load", 3000);
      if (board.done_log.size() == 0) begin
        return;
      end
      access = board.done_log[board.done_log.size() - 1];
      if (access.last_beat_cycle - access.last_line_cycle > worst[lognf]) begin
        worst[lognf] = int'(access.last_beat_cycle - access.last_line_cycle);
      end
    end
    for (int n = 1; n <= 3; n++) begin
      bound = 8 + n * (2 * (1 << n) + 8) + 2 * (1 << n) + 8;
      $display("isolated %0d-field load: %0d cycles from its last line to its last write-back beat (bound %0d)",
               1 << n, worst[n], bound);
      if (worst[n] > bound) begin
        board.error($sformatf("%0d-field load took %0d cycles from its last line to its last beat, bound %0d",
                              1 << n, worst[n], bound));
      end
    end
    // back to back at full rate, then with line gaps and spread
    for (int i = 0; i < 24; i++) begin
      issue(full_uop(i % 5 == 4, 1 + i % 3, i % 4, 48'h50_0000 + 48'(i) * 48'h400 + 48'(offsets[i % 4] + i), i));
    end
    drain("unaligned back to back", 10000);
    l2_send_gap_percent = 40;
    l2_latency_spread = 12;
    for (int i = 0; i < 24; i++) begin
      issue(full_uop(i % 3 == 2, 1 + i % 3, (i + 1) % 4, 48'h58_0000 + 48'(i) * 48'h400 + 48'(7 * i + 1), i));
    end
    drain("unaligned with gaps", 15000);
    // Stores one byte past a line start fill the store-row buffer while the request port is held,
    // so every row that a line still needs as its previous one must stay in the buffer.
    l2_send_gap_percent = 0;
    l2_latency_spread = 0;
    l2_request_hold = 1'b1;
    for (int i = 0; i < 6; i++) begin
      issue(full_uop(1, 1 + i % 3, 0, 48'h5C_0000 + 48'(i) * 48'h800 + 48'd1, i));
    end
    clock(150);
    l2_request_hold = 1'b0;
    l2_request_stall_percent = 50;
    drain("unaligned stores behind held requests", 10000);
  endtask

  // DIRECTED: CONTEXT REUSE
  // Loads A (slot 0), B (slot 1) and C (slot 0 again) of mixed field counts, back to back.
  task automatic test_deadlock();
    int shapes [6][5] = '{'{3, 3, 3, 3, 3}, '{3, 1, 3, 1, 3}, '{3, 1, 1, 3, 1}, '{3, 2, 1, 3, 2},
                          '{1, 3, 1, 3, 1}, '{2, 3, 3, 1, 2}};
    quiet_ports();
    l2_latency = 6;
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 5; i++) begin
        issue(full_uop(0, shapes[s][i], (s + i) % 4, 48'h60_0000 + 48'(s * 5 + i) * 48'h400, i));
      end
      drain($sformatf("context reuse sequence %0d", s), 5000);
    end
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 5; i++) begin
        issue(full_uop(i == 2, shapes[s][i], (s + i) % 4, 48'h68_0000 + 48'(s * 5 + i) * 48'h400, i));
      end
    end
    drain("context reuse with stores", 15000);
  endtask

  // DIRECTED: WRITE-BACK ORDER
  task automatic test_mixed_order();
    quiet_ports();
    issue(full_uop(0, 3, 0, 48'h70_0000));
    issue(full_uop(0, 1, 0, 48'h70_1000));
    drain("eight-field then two-field load", 3000);
    issue(full_uop(0, 3, 2, 48'h70_2000));
    issue(full_uop(0, 1, 3, 48'h70_3000));
    issue(full_uop(0, 2, 1, 48'h70_4000));
    issue(full_uop(0, 1, 0, 48'h70_5000));
    issue(full_uop(1, 3, 0, 48'h70_6000));
    issue(full_uop(0, 1, 1, 48'h70_7000));
    issue(full_uop(0, 1, 2, 48'h70_6000));
    drain("mixed field counts", 5000);
    write_stall_percent[0] = 60;
    write_stall_percent[3] = 20;
    for (int i = 0; i < 12; i++) begin
      issue(full_uop(i % 4 == 3, (i % 2 == 0) ? 3 : 1, i % 4, 48'h71_0000 + 48'(i % 6) * 48'h800, i));
    end
    drain("mixed field counts with lane stalls", 15000);
  endtask

  // ORDERING AT THE L2 SLICE
  // A store waits on one register-file lane; a younger load uses the same, overlapping or disjoint lines.
  task automatic test_ordering();
    logic [47:0] store_base;
    logic [47:0] load_base;
    lsu_access store_access;
    lsu_access load_access;
    string cases [3] = '{"same", "overlapping", "disjoint"};
    quiet_ports();
    for (int c = 0; c < 3; c++) begin
      for (int aligned = 0; aligned < 2; aligned++) begin
        store_base = 48'h80_0000 + 48'(c * 2 + aligned) * 48'h4000 + (aligned ? 48'd0 : 48'd12);
        load_base = (c == 0) ? store_base : ((c == 1) ? store_base + 48'd160 : store_base + 48'h1000);
        read_hold[2] = 1'b1;
        issue(uop_word(1, 1, 2, 32, store_base, 1));
        issue(uop_word(0, 1, 2, 32, load_base, 2));
        clock(200);
        read_hold[2] = 1'b0;
        drain({"ordering, ", cases[c]}, 3000);
        if (board.done_log.size() < 2) begin
          return;
        end
        store_access = board.done_log[board.done_log.size() - 2];
        load_access = board.done_log[board.done_log.size() - 1];
        $display("ordering %s lines, base offset %0d: store writes from cycle %0d, load reads from cycle %0d (%s)",
                 cases[c], store_base[5:0], store_access.first_request_cycle, load_access.first_request_cycle,
                 (load_access.first_request_cycle < store_access.first_request_cycle) ? "load went first" :
                                                                                       "load waited");
      end
    end
    // load, then store to the same lines, with slow answers from the L2 slice
    l2_latency = 90;
    issue(full_uop(0, 2, 1, 48'h90_0010, 1));
    issue(full_uop(1, 2, 1, 48'h90_0010, 2));
    issue(full_uop(0, 2, 0, 48'h90_0000, 3));
    drain("load then store", 3000);
    // two stores to overlapping lines, the first held on lane 0, then a load of both
    l2_latency = 10;
    read_hold[0] = 1'b1;
    issue(uop_word(1, 2, 0, 100, 48'h91_0000, 1));
    issue(uop_word(1, 1, 3, 16, 48'h91_0030, 2));
    issue(uop_word(0, 3, 0, 128, 48'h91_0000, 3));
    clock(150);
    read_hold[0] = 1'b0;
    drain("store then store", 3000);
    // random mix in a small region with random lane holds
    random_ports(40);
    for (int i = 0; i < 30; i++) begin
      issue(random_uop(50, 48'h92_0000, 1024, 1'b0));
    end
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          clock(40);
          read_hold[i % LANES] = 1'b1;
          clock(60);
          read_hold[i % LANES] = 1'b0;
        end
      end
      drain("ordering mix", 20000);
    join
    for (int l = 0; l < LANES; l++) begin
      read_hold[l] = 1'b0;
    end
  endtask

  // REGISTER-FILE LANE STALLED FOR A LONG TIME
  task automatic test_rf_stall();
    logic [31:0] status;
    longint taken_before [LANES];
    int taken;
    quiet_ports();
    write_hold[1] = 1'b1;
    for (int i = 0; i < 10; i++) begin
      issue(full_uop(0, 1 + i % 3, i % 4, 48'hA0_0000 + 48'(i) * 48'h800 + 48'(i), i));
    end
    clock(400);
    axi_read(STATUS, status);
    $display("rf_stall: STATUS %h with lane 1 stalled", status);
    if (status[2] !== 1'b0 || status[1:0] === 2'd0) begin
      board.error($sformatf("STATUS %h with loads held by a stalled lane, expected contexts in use and not idle",
                            status));
    end
    clock(200);
    write_hold[1] = 1'b0;
    drain("write lane 1 stalled", 10000);
    check_idle_status();
    // Lane 3 sends nothing, so no store data can enter the staging store and each other lane
    // must fill its store-data queue before it holds rf_rd_ready low.
    read_hold[3] = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      taken_before[l] = store_beats_taken[l];
    end
    issue(full_uop(1, 3, 0, 48'hA2_0000, 1));
    issue(full_uop(1, 3, 3, 48'hA2_0400, 2));
    clock(200);
    for (int l = 0; l < LANES; l++) begin
      taken = int'(store_beats_taken[l] - taken_before[l]);
      $display("rf_stall: lane %0d took %0d store beats with lane 3 held", l, taken);
      if (l != 3 && taken < QUEUE_DEPTH) begin
        board.error($sformatf("lane %0d took %0d store beats with lane 3 held, its queue holds %0d", l, taken,
                              QUEUE_DEPTH));
      end
    end
    read_hold[3] = 1'b0;
    drain("store-data queues full", 5000);
    // a store lane held while stores and loads of the same lines queue up
    read_hold[3] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      issue(full_uop(i % 2 == 0, 1 + i % 3, (i + 2) % 4, 48'hA4_0000 + 48'(i / 2) * 48'h800, i));
    end
    clock(600);
    read_hold[3] = 1'b0;
    drain("read lane 3 stalled", 10000);
    // one lane nearly always stalled, the others free
    write_stall_percent[0] = 92;
    read_gap_percent[2] = 90;
    for (int i = 0; i < 16; i++) begin
      issue(random_uop(40, 48'hA8_0000, 4096, 1'b0));
    end
    drain("lanes 0 and 2 mostly stalled", 30000);
  endtask

  // L2 CREDITS, READ LIMIT AND REQUEST BACK-PRESSURE
  task automatic test_l2_pressure();
    quiet_ports();
    foreach (limit_steps[i]) begin
      set_read_limit(limit_steps[i]);
      l2_latency = limit_latencies[i];
      most_outstanding = 0;
      for (int j = 0; j < limit_loads[i]; j++) begin
        issue(full_uop(0, 3, j % 4, 48'hB0_0000 + 48'(i * 5 + j) * 48'h400 + 48'(j * 9), j));
      end
      drain($sformatf("read limit %0d", limit_steps[i]), 8000);
      $display("l2_pressure: L2_READ_LIMIT written %0d, at most %0d reads outstanding", limit_steps[i],
               most_outstanding);
      if (most_outstanding < config_limit) begin
        $display("NOTE l2_pressure: the unit did not reach its limit of %0d outstanding reads", config_limit);
      end
    end
    // Every write lane held, so the line buffer keeps the lines of every load the unit has taken and the
    // credits fall as far as the unit lets them.
    set_read_limit(64);
    l2_latency = 4;
    least_credits = LINE_BUFFER_ROWS;
    for (int l = 0; l < LANES; l++) begin
      write_hold[l] = 1'b1;
    end
    for (int j = 0; j < 8; j++) begin
      issue(full_uop(0, 3 - j % 3, j % 4, 48'hB8_0000 + 48'(j) * 48'h400 + 48'(j), j));
    end
    clock(500);
    $display("l2_pressure: lanes held, the L2 slice held %0d credits at the least, %0d cycles with a line due and no credit",
             least_credits, credit_wait_cycles);
    for (int l = 0; l < LANES; l++) begin
      write_hold[l] = 1'b0;
    end
    drain("line buffer full", 10000);
    // the L2 slice sends only after long random gaps and far apart
    l2_send_gap_percent = 85;
    l2_latency_spread = 40;
    for (int j = 0; j < 8; j++) begin
      issue(full_uop(j % 4 == 3, 1 + j % 3, j % 4, 48'hB9_0000 + 48'(j) * 48'h400 + 48'(3 * j), j));
    end
    drain("slow L2 answers", 15000);
    quiet_ports();
    // request back-pressure
    l2_request_hold = 1'b1;
    for (int j = 0; j < 10; j++) begin
      issue(random_uop(50, 48'hBC_0000, 2048, 1'b0));
    end
    clock(300);
    l2_request_hold = 1'b0;
    l2_request_stall_percent = 60;
    l2_latency_spread = 30;
    for (int j = 0; j < 10; j++) begin
      issue(random_uop(50, 48'hBC_0000, 2048, 1'b0));
    end
    drain("request back-pressure", 15000);
  endtask

  // STALL COUNTERS
  task automatic test_counters();
    logic [31:0] value;
    logic [31:0] frozen [6];
    logic [7:0] counters [6] = '{STALL_ISSUE, STALL_DONE, STALL_L2_REQ, STALL_FILL, STALL_RF_WR, STALL_RF_RD};
    quiet_ports();
    clock(20);
    clear_counters();
    foreach (counters[i]) begin
      axi_expect(counters[i], 32'h0);
    end
    // one-cycle stalls on alternating edges while loads and stores stream
    for (int i = 0; i < 20; i++) begin
      issue(full_uop(i % 3 == 2, 1 + i % 3, i % 4, 48'hC0_0000 + 48'(i) * 48'h400, i));
    end
    fork
      begin
        for (int k = 0; k < 90; k++) begin
          clock(7 + k % 2);
          case (k % 3)
            0: done_hold = 1'b1;
            1: write_hold[k % LANES] = 1'b1;
            default: l2_request_hold = 1'b1;
          endcase
          clock(1);
          done_hold = 1'b0;
          l2_request_hold = 1'b0;
          for (int l = 0; l < LANES; l++) begin
            write_hold[l] = 1'b0;
          end
        end
      end
      drain("one-cycle stalls", 10000);
    join
    clock(10);
    check_port_counters("one-cycle stalls");
    if (odd_edge_stalls == 0 || odd_edge_stalls == one_cycle_stalls) begin
      board.error($sformatf("one-cycle stalls did not fall on both kinds of edge (%0d of %0d odd)", odd_edge_stalls,
                            one_cycle_stalls));
    end
    // random back-pressure everywhere, and issue stalls from a held write lane
    random_ports(50);
    write_hold[2] = 1'b1;
    for (int i = 0; i < 16; i++) begin
      issue(random_uop(40, 48'hC4_0000, 4096, 1'b1));
    end
    clock(300);
    write_hold[2] = 1'b0;
    drain("random stalls", 20000);
    clock(10);
    check_port_counters("random stalls");
    // counting off holds every counter
    set_counting(1'b0);
    foreach (counters[i]) begin
      axi_read(counters[i], frozen[i]);
    end
    for (int i = 0; i < 10; i++) begin
      issue(random_uop(40, 48'hC8_0000, 4096, 1'b1));
    end
    drain("counting off", 20000);
    clock(10);
    foreach (counters[i]) begin
      axi_expect(counters[i], frozen[i]);
    end
    quiet_ports();
    set_counting(1'b1);
    // STALL_RF_RD: one store held on lane 2 for 80 cycles
    clear_counters();
    read_hold[2] = 1'b1;
    issue(full_uop(1, 1, 2, 48'hCC_0000));
    clock(80);
    read_hold[2] = 1'b0;
    drain("store held on one lane", 2000);
    axi_read(STALL_RF_RD, value);
    $display("counters: STALL_RF_RD %0d after a store held 80 cycles on one lane", value);
    if (value < 64 || value > 88) begin
      board.error($sformatf("STALL_RF_RD %0d after a store held 80 cycles on one lane, expected 64 to 88", value));
    end
    // STALL_FILL: one load whose lines come 80 cycles after their requests
    clear_counters();
    l2_latency = 80;
    issue(full_uop(0, 3, 1, 48'hCC_4000));
    drain("slow load", 2000);
    axi_read(STALL_FILL, value);
    $display("counters: STALL_FILL %0d for a load whose first line came 80 cycles after its request", value);
    if (value < 64 || value > 100) begin
      board.error($sformatf("STALL_FILL %0d for a load whose lines came after 80 cycles, expected 64 to 100", value));
    end
    check_port_counters("directed stalls");
  endtask

  // REGISTER MAP
  task automatic test_register_map();
    logic [31:0] value;
    axi_expect(CTRL, 32'h1);
    axi_expect(L2_READ_LIMIT, 32'd64, 32'h7F);
    check_idle_status();
    axi_read(8'h0C, value, SLVERR);
    if (value !== 32'h0) begin
      board.error($sformatf("unmapped offset 0C reads %h", value));
    end
    axi_read(8'h28, value, SLVERR);
    axi_read(8'hFC, value, SLVERR);
    axi_write(8'h0C, 32'h1234_5678, 4'hF, SLVERR);
    axi_write(8'h40, 32'h1, 4'hF, SLVERR);
    axi_write(STALL_DONE, 32'hFFFF_FFFF);
    axi_write(STATUS, 32'hFFFF_FFFF);
    axi_expect(STALL_DONE, 32'h0);
    check_idle_status();
    axi_write(L2_READ_LIMIT, 32'd9, 4'h0);
    axi_expect(L2_READ_LIMIT, 32'd64, 32'h7F);
    axi_write(L2_READ_LIMIT, 32'hFFFF_FF0C, 4'h1);
    axi_expect(L2_READ_LIMIT, 32'd12, 32'h7F);
    axi_write(CTRL, 32'h0000_0000, 4'h2);
    axi_expect(CTRL, 32'h1);
    axi_write(CTRL, 32'h0000_0003);
    axi_expect(CTRL, 32'h1, 32'h3);
    // a write and a read of the same register in one cycle: the read returns the old value
    fork
      axi_write(L2_READ_LIMIT, 32'd33);
      axi_read(L2_READ_LIMIT, value);
    join
    $display("register map: write taken at AXI edge %0d, read at %0d, read %0d", u_axi.write_edge,
             u_axi.read_edge, value[6:0]);
    if ((u_axi.read_edge <= u_axi.write_edge && value[6:0] !== 7'd12) ||
        (u_axi.read_edge > u_axi.write_edge + 1 && value[6:0] !== 7'd33)) begin
      board.error($sformatf("L2_READ_LIMIT read %0d with a write of 33 over 12 at AXI edge %0d and the read at %0d",
                            value[6:0], u_axi.write_edge, u_axi.read_edge));
    end
    axi_expect(L2_READ_LIMIT, 32'd33, 32'h7F);
    set_read_limit(64);
  endtask

  // RESET OF THE CLK DOMAIN IN MID-TRAFFIC
  task automatic test_reset_core();
    logic [47:0] region;
    region = 48'hD0_0000;
    for (int round = 0; round < 2; round++) begin
      quiet_ports();
      random_ports(25);
      l2_latency = 40;
      l2_latency_spread = 0;
      set_read_limit(40 + round);
      for (int i = 0; i < 24; i++) begin
        issue(random_uop(50, region, 2048, 1'b0));
      end
      for (int waited = 0; waited < 3000 && lines_in_flight < 8; waited++) begin
        @(posedge clk);
      end
      $display("reset_core round %0d: rst_n asserted at cycle %0d with %0d lines in flight, %0d micro-ops in flight",
               round, board.cycle, lines_in_flight, board.in_flight.size());
      if (lines_in_flight < 8) begin
        board.error("reset_core: fewer than 8 lines in flight before the reset");
      end
      @(negedge clk);
      core_reset_request = 1'b1;
      board.to_issue.delete();
      // the configuration stays and the AXI port answers while the clk domain is in reset
      fork
        axi_expect(L2_READ_LIMIT, 32'(40 + round), 32'h7F);
        begin
          clock(16);
          board.to_issue.delete();
          // the first access, offered in the first cycle after the reset
          issue(round == 0 ? full_uop(0, 3, 0, region) : full_uop(1, 1, 2, region + 48'd4));
          quiet_ports();
          @(negedge clk);
          core_reset_request = 1'b0;
          @(posedge clk);
          @(posedge clk);
          if (rst_n !== 1'b1 || uop_issue_valid !== 1'b1) begin
            board.error("reset_core: the first micro-op was not offered in the first cycle after the reset");
          end
        end
      join
      issue(full_uop(0, 2, 1, region + 48'd40));
      drain($sformatf("reset_core round %0d", round), 5000);
      $display("reset_core round %0d: outputs low from rising edge %0d of the reset, L2 slice holds %0d credits",
               round, core_entry_seen + 1, l2_credits);
      for (int i = 0; i < 16; i++) begin
        issue(random_uop(50, region, 2048, 1'b0));
      end
      random_ports(30);
      drain($sformatf("reset_core round %0d, traffic after", round), 15000);
    end
    // counters are cleared by rst_n, the configuration is kept
    quiet_ports();
    write_hold[0] = 1'b1;
    issue(full_uop(0, 1, 0, region));
    clock(60);
    reset_core(16);
    write_hold[0] = 1'b0;
    clock(20);
    clear_seen();
    foreach (counter_offsets[i]) begin
      axi_expect(counter_offsets[i], 32'h0);
    end
    axi_expect(L2_READ_LIMIT, 32'd41, 32'h7F);
    axi_expect(CTRL, 32'h1, 32'h3);
    check_idle_status();
    set_read_limit(64);
  endtask

  // RESET OF THE AXI DOMAIN IN MID-TRAFFIC
  task automatic test_reset_axi();
    logic [31:0] previous [6];
    logic [31:0] value;
    quiet_ports();
    random_ports(40);
    set_read_limit(7);
    set_counting(1'b0);
    for (int i = 0; i < 40; i++) begin
      issue(random_uop(40, 48'hE0_0000, 4096, 1'b1));
    end
    clock(100);
    foreach (counter_offsets[i]) begin
      axi_read(counter_offsets[i], previous[i]);
    end
    for (int round = 0; round < 2; round++) begin
      @(negedge axi_aclk);
      axi_reset_request = 1'b1;
      read_limit_view = 64;
      axi_clock(6);
      @(negedge axi_aclk);
      axi_reset_request = 1'b0;
      // the first access in the first cycle after the reset
      if (round == 0) begin
        axi_expect(L2_READ_LIMIT, 32'd64, 32'h7F);
        axi_expect(CTRL, 32'h1);
      end else begin
        axi_write(L2_READ_LIMIT, 32'd9);
        axi_expect(L2_READ_LIMIT, 32'd9, 32'h7F);
        axi_expect(CTRL, 32'h1);
      end
      $display("reset_axi round %0d: AXI outputs low from rising edge %0d of the reset", round, axi_entry_seen + 1);
      config_limit = (round == 0) ? 64 : 9;
      counting = 1'b1;
      clock(8);
      read_limit_view = config_limit;
      // the counters belong to the clk domain and keep their values
      foreach (counter_offsets[i]) begin
        axi_read(counter_offsets[i], value);
        if (value < previous[i]) begin
          board.error($sformatf("counter %h went from %0d to %0d across axi_aresetn", counter_offsets[i], previous[i],
                                value));
        end
      end
      clock(60);
    end
    drain("reset_axi traffic", 20000);
    set_read_limit(64);
    clear_counters();
  endtask

  // A BEAT ON EVERY INPUT THROUGH RESET ENTRY AND EXIT
  // Round 0 starts from an idle unit, so every ready is high as the reset arrives; round 1 starts in
  // mid-traffic; round 2 holds rst_n for four edges only. A shorter pulse than the unit's own reset
  // latency would let a transfer started before it reach ports that have already left reset.
  task automatic test_reset_beats();
    int edges [3] = '{12, 12, 4};
    for (int round = 0; round < 3; round++) begin
      quiet_ports();
      if (round == 1) begin
        random_ports(20);
        for (int i = 0; i < 10; i++) begin
          issue(random_uop(50, 48'hF0_0000, 2048, 1'b0));
        end
        clock(60);
      end
      // The micro-op offered in reset has its own tag, so a leak shows as a stray completion. In round 0 it
      // moves no data, so the unit keeps room for more and its ready stays high into the reset.
      offer_word = (round == 0) ? uop_word(0, 1, 0, 0, 48'hF8_0000, 7) : full_uop(0, 1, 0, 48'hF8_0000, 7);
      @(negedge clk);
      offer_core = 1'b1;
      core_reset_request = 1'b1;
      board.to_issue.delete();
      clock(edges[round]);
      board.to_issue.delete();
      quiet_ports();
      issue(full_uop(1, 1, 1, 48'hF1_0000 + 48'(round) * 48'h100));
      issue(full_uop(0, 1, 1, 48'hF1_0000 + 48'(round) * 48'h100));
      @(negedge clk);
      core_reset_request = 1'b0;
      clock(30);
      @(negedge clk);
      offer_core = 1'b0;
      drain($sformatf("reset_beats rst_n round %0d", round), 5000);
      $display("reset_beats rst_n round %0d: control outputs low from rising edge %0d of the reset", round,
               core_entry_seen + 1);
    end
    // axi_aresetn alone, first with the port idle and then with the clk domain busy
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        random_ports(20);
        for (int i = 0; i < 20; i++) begin
          issue(random_uop(50, 48'hF2_0000, 2048, 1'b0));
        end
      end
      set_read_limit(20 + round);
      axi_write(CTRL, 32'h0);
      @(negedge axi_aclk);
      offer_axi = 1'b1;
      axi_reset_request = 1'b1;
      read_limit_view = 64;
      axi_clock(6 + round);
      @(negedge axi_aclk);
      axi_reset_request = 1'b0;
      fork
        axi_expect(CTRL, 32'h1);
        begin
          axi_clock(12);
          @(negedge axi_aclk);
          offer_axi = 1'b0;
        end
      join
      axi_expect(L2_READ_LIMIT, 32'd64, 32'h7F);
      config_limit = 64;
      counting = 1'b1;
      $display("reset_beats axi_aresetn round %0d: AXI outputs low from rising edge %0d of the reset", round,
               axi_entry_seen + 1);
    end
    drain("reset_beats axi traffic", 20000);
  endtask

  // RESET ONLY, FOR THE FOUR-STATE CHECK
  task automatic test_reset_only();
    clock(40);
    check_idle_status();
  endtask

  // MAIN
  initial begin : main
    string tests;
    string names [$];
    string name;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    core_reset_request = 1'b1;
    axi_reset_request = 1'b1;
    offer_core = 1'b0;
    offer_axi = 1'b0;
    offer_word = '0;
    counting = 1'b1;
    known_check = 1'b0;
    core_reset_edges = 0;
    axi_reset_edges = 0;
    core_entry_seen = 0;
    axi_entry_seen = 0;
    last_stall_done = 1'b0;
    last_stall_l2 = 1'b0;
    last_stall_rf = 1'b0;
    before_stall_done = 1'b0;
    before_stall_l2 = 1'b0;
    before_stall_rf = 1'b0;
    config_limit = 64;
    read_limit_view = 64;
    most_outstanding = 0;
    least_credits = LINE_BUFFER_ROWS;
    cycle_limit = DEFAULT_CYCLE_LIMIT;
    clear_seen();
    quiet_ports();
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "random";
    end
    test_name = tests;
    name = "";
    for (int i = 0; i < tests.len(); i++) begin
      if (tests[i] == "+" || tests[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, tests.substr(i, i)};
      end
    end
    names.push_back(name);
    @(posedge clk);
    reset_both();
    clock(CORE_RESET_ENTRY_EDGES);
    known_check = 1'b1;
    clock(16);
    foreach (names[i]) begin
      $display("cycle %0d: test %s, seed %0d, clk period %0.5f ns", board.cycle, names[i], seed, period_ns);
      case (names[i])
        "workload": test_workload();
        "random": test_random();
        "partial": test_partial();
        "unaligned": test_unaligned();
        "deadlock": test_deadlock();
        "mixed_order": test_mixed_order();
        "ordering": test_ordering();
        "rf_stall": test_rf_stall();
        "l2_pressure": test_l2_pressure();
        "counters": begin
          test_register_map();
          test_counters();
        end
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_beats": test_reset_beats();
        "reset_only": test_reset_only();
        default: board.error($sformatf("unknown test %s", names[i]));
      endcase
    end
    drain("end of run", 20000);
    clock(20);
    stop_run();
  end

endmodule
