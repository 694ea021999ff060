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
  logic l2_send_hold;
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
  longint done_stall_cycle;                    // edge that ends the latest cycle with a STALL_DONE stall
  bit edge_log;                                // stall_edges is kept
  longint stall_edges [6][$];                  // edges that end cycles with a stall of each counter's event

  // RESET OBSERVATION
  int core_reset_edges;
  int axi_reset_edges;
  int core_entry_seen;
  int axi_entry_seen;
  bit known_check;
  int config_limit;                            // L2_READ_LIMIT as last written, after 0 -> 1 and > 64 -> 64
  longint core_low_cycle;                      // first edge of the latest reset that sampled rst_n low
  longint core_high_cycle;
  longint axi_low_cycle;
  longint axi_high_cycle;

  // AXI HANDSHAKES, IN CLK CYCLES
  longint taken_address_cycle;
  longint taken_data_cycle;
  longint taken_read_cycle;

  lsu_random stimulus;
  string test_name;
  int limit_steps [4] = '{3, 0, 100, 17};
  int limit_latencies [4] = '{40, 16, 100, 60};
  int limit_loads [4] = '{2, 1, 5, 3};
  logic [7:0] counter_offsets [6] = '{STALL_ISSUE, STALL_DONE, STALL_L2_REQ, STALL_FILL, STALL_RF_WR, STALL_RF_RD};
  string counter_names [6] = '{"STALL_ISSUE", "STALL_DONE", "STALL_L2_REQ", "STALL_FILL", "STALL_RF_WR", "STALL_RF_RD"};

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
    .send_hold(l2_send_hold),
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
      if (core_reset_edges == 1) begin
        core_low_cycle = board.cycle;
      end
      board.reset_ports();
      if (any === 1'b1 && core_reset_edges > core_entry_seen) begin
        core_entry_seen = core_reset_edges;
      end
      if (any !== 1'b0 && core_reset_edges > CORE_RESET_ENTRY_EDGES) begin
        board.error($sformatf("rst_n low for %0d edges and a control output is not 0: %s", core_reset_edges,
                              core_outputs_text()));
      end
    end else begin
      if (core_reset_edges > 0) begin
        core_high_cycle = board.cycle;
      end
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
      if (stall_done) begin
        done_stall_cycle = board.cycle;
      end
      stall_l2 = l2_req_valid === 1'b1 && !l2_req_ready;
      stall_rf = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        stall_rf = stall_rf | (rf_wr_valid[l] === 1'b1 && !rf_wr_ready[l]);
      end
      // the stalls of the four counters whose events are seen at the ports
      if (edge_log) begin
        if (uop_issue_valid && uop_issue_ready !== 1'b1) begin
          stall_edges[0].push_back(board.cycle);
        end
        if (stall_done) begin
          stall_edges[1].push_back(board.cycle);
        end
        if (stall_l2) begin
          stall_edges[2].push_back(board.cycle);
        end
        if (stall_rf) begin
          stall_edges[4].push_back(board.cycle);
        end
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
      if (axi_reset_edges == 1) begin
        axi_low_cycle = board.cycle;
      end
      if (any === 1'b1 && axi_reset_edges > axi_entry_seen) begin
        axi_entry_seen = axi_reset_edges;
      end
      if (any !== 1'b0 && axi_reset_edges > AXI_RESET_ENTRY_EDGES) begin
        board.error($sformatf("axi_aresetn low for %0d edges and a control output is not 0: %s", axi_reset_edges,
                              axi_outputs_text()));
      end
    end else begin
      if (axi_reset_edges > 0) begin
        axi_high_cycle = board.cycle;
      end
      axi_reset_edges = 0;
      if (known_check && $isunknown({any, axi_bresp, axi_rresp})) begin
        board.error($sformatf("AXI control output unknown: %s", axi_outputs_text()));
      end
    end
  end

  // AXI HANDSHAKE MONITOR
  // Noted in reset too, since a write whose handshake falls on the first edge of axi_aresetn is dropped.
  always @(posedge axi_aclk) begin
    if (axi_awvalid && axi_awready === 1'b1) begin
      taken_address_cycle = board.cycle;
    end
    if (axi_wvalid && axi_wready === 1'b1) begin
      taken_data_cycle = board.cycle;
    end
    if (axi_arvalid && axi_arready === 1'b1) begin
      taken_read_cycle = board.cycle;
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
    l2_send_hold = 1'b0;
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

  function automatic logic [31:0] saturated(longint count);
    return (count > longint'(32'hFFFF_FFFF)) ? 32'hFFFF_FFFF : 32'(count);
  endfunction

  // Counters whose events the bench sees at the ports must match exactly.
  task automatic check_port_counters(string what);
    axi_expect(STALL_ISSUE, saturated(seen_issue));
    axi_expect(STALL_DONE, saturated(seen_done));
    axi_expect(STALL_L2_REQ, saturated(seen_l2_req));
    axi_expect(STALL_RF_WR, saturated(seen_rf_wr));
    $display("%s: counted at the ports issue %0d done %0d l2_req %0d rf_wr %0d; one-cycle stalls %0d, %0d of them on odd edges",
             what, seen_issue, seen_done, seen_l2_req, seen_rf_wr, one_cycle_stalls, odd_edge_stalls);
  endtask

  task automatic check_idle_status();
    axi_expect(STATUS, 32'h4, 32'h7);
  endtask

  // PORT HOLDS
  // A hold set after a rising edge reaches the ready at the next falling edge, so counting at each
  // rising edge and releasing at once gives exactly the count asked for.
  task automatic hold_done_for(longint count);
    longint stalled;
    stalled = 0;
    done_hold = 1'b1;
    while (stalled < count) begin
      @(posedge clk);
      if (uop_done_valid === 1'b1 && !uop_done_ready) begin
        stalled++;
      end
    end
    done_hold = 1'b0;
  endtask

  task automatic hold_requests_for(longint count);
    longint stalled;
    stalled = 0;
    l2_request_hold = 1'b1;
    while (stalled < count) begin
      @(posedge clk);
      if (l2_req_valid === 1'b1 && !l2_req_ready) begin
        stalled++;
      end
    end
    l2_request_hold = 1'b0;
  endtask

  // Lets exactly count write-back beats through on one lane, then holds it again.
  task automatic pass_write_beats(int lane, int count);
    int taken;
    taken = 0;
    write_hold[lane] = (count == 0);
    while (taken < count) begin
      @(posedge clk);
      if (rf_wr_valid[lane] === 1'b1 && rf_wr_ready[lane]) begin
        taken++;
      end
      write_hold[lane] = (taken >= count);
    end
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
    // The L2 latency is well inside what the memory port covers, so the staging ports set the rate.
    if (interval8 > 64.0 || interval2 > 8.0) begin
      board.error($sformatf("workload: load intervals of %0.2f and %0.2f cycles, the staging ports allow 64 and 8",
                            interval8, interval2));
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
    // must fill its store-data queue before it holds rf_rd_ready low. The registered ready lets one
    // beat more into the skid register, and not two.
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
      if (l != 3 && (taken < QUEUE_DEPTH || taken > QUEUE_DEPTH + 1)) begin
        board.error($sformatf("lane %0d took %0d store beats with lane 3 held, its queue holds %0d and the skid one",
                              l, taken, QUEUE_DEPTH));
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

  // COMPLETION PORT HELD
  // The port holds the first completions while the younger eight-field loads write back in full, so
  // every lane hands over up to 64 beats of loads that cannot complete yet. Stores do the same with
  // their done reports.
  task automatic test_done_stall();
    int beats;
    int lines;
    string kind;
    for (int store = 0; store < 2; store++) begin
      kind = "loads";
      if (store) begin
        kind = "stores";
      end
      quiet_ports();
      beats = board.beats_written;
      lines = board.lines_written;
      done_hold = 1'b1;
      for (int i = 0; i < 7; i++) begin
        issue(full_uop(store, 3, i % 4, 48'hE8_0000 + 48'(store * 8 + i) * 48'h400 + 48'(9 * i), i));
      end
      clock(1500);
      $display("done_stall %s: %0d write-back beats and %0d line writes with the port held", kind,
               board.beats_written - beats, board.lines_written - lines);
      done_hold = 1'b0;
      drain({"completion port held, ", kind}, 5000);
    end
  endtask

  // STAGING ROW REUSE
  // Lane 0 is held, so the eight-field load P takes all QUEUE_DEPTH credits of that lane and waits for
  // two more. Letting exactly 2 + k beats through then grants the older load A the write-back reads
  // of its rows 0 to k-1 only. C, allocated after B into A's slot, writes A's final rows with its
  // first pass (A of eight fields, bank 1) or with its fills (A of four fields, bank 0), and each row
  // must wait until A has read it. For row 1 of bank 1, C is a store, whose first zip pair writes
  // rows 0 and 1. One load more before the second round moves A to the other slot.
  task automatic test_row_reuse();
    int older_lognf;
    int younger_lognf;
    bit younger_store;
    int first;
    int last;
    logic [47:0] base;
    quiet_ports();
    cycle_limit += 60000;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        issue(full_uop(0, 1, 0, 48'hF6_0000));
        drain("row reuse, slot change", 2000);
      end
      for (int bank = 0; bank < 2; bank++) begin
        older_lognf = (bank == 1) ? 3 : 2;
        first = (bank == 1) ? 1 : 0;
        last = (bank == 1) ? 15 : 7;
        for (int k = first; k <= last; k++) begin
          younger_store = (bank == 1 && k == 1);
          if (bank == 0) begin
            younger_lognf = 3;
          end else begin
            younger_lognf = (k < 4) ? 1 : ((k < 8) ? 2 : 3);
          end
          base = 48'hF8_0000 + 48'(round * 32 + bank * 16 + k) * 48'h2000;
          write_hold[0] = 1'b1;
          issue(full_uop(0, 3, 0, base));
          issue(full_uop(0, older_lognf, k % 4, base + 48'h400 + 48'(k)));
          issue(uop_word(0, 1, 0, 1, base + 48'h800, 1));
          issue(full_uop(younger_store, younger_lognf, (k + 1) % 4, base + 48'hC00 + 48'(3 * k)));
          pass_write_beats(0, 2 + k);
          clock(250);
          write_hold[0] = 1'b0;
          drain($sformatf("row reuse round %0d, bank %0d, row %0d", round, bank, k), 3000);
        end
      end
    end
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
    // STALL_DONE to 0000FFFF and STALL_L2_REQ past the carry into the high half
    clear_counters();
    quiet_ports();
    cycle_limit += 140000;
    issue(uop_word(0, 1, 0, 0, 48'hCE_0000, 5));
    issue(full_uop(0, 1, 0, 48'hCE_0040, 6));
    fork
      hold_done_for(32'h0000_FFFF);
      hold_requests_for(32'h0001_0001);
    join
    drain("stalls across the carry", 2000);
    axi_expect(STALL_DONE, 32'h0000_FFFF);
    axi_expect(STALL_L2_REQ, 32'h0001_0001);
    check_port_counters("stalls across the carry");
    // a clear while the low half of STALL_DONE is all ones, then one more stall
    clear_counters();
    issue(uop_word(0, 1, 0, 0, 48'hCE_0000, 7));
    hold_done_for(1);
    drain("one stall after a clear", 2000);
    axi_expect(STALL_DONE, 32'h1);
    check_port_counters("one stall after a clear");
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
    axi_expect(STALL_DONE, 32'hFFFF_FFFF);
    check_idle_status();
    axi_write(STALL_DONE, 32'h0);
    axi_expect(STALL_DONE, 32'h0);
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

  // COUNTER WRITES
  // Cycles here are clk cycles. A write whose later handshake is taken at cycle w loads the counter at
  // edges w + 3 and w + 4, and counting goes on from w + 5. A read whose address is taken at cycle r
  // returns the value after edge r + 1.
  function automatic longint taken_write_cycle();
    return (taken_address_cycle > taken_data_cycle) ? taken_address_cycle : taken_data_cycle;
  endfunction

  // Value read after a write while the counter's stall lasts in every cycle from before the write
  function automatic logic [31:0] counted_since(logic [31:0] written, longint written_at, longint read_at);
    longint steps;
    steps = read_at - written_at - 3;
    if (steps < 0) begin
      steps = 0;
    end
    return saturated(longint'(written) + steps);
  endfunction

  task automatic expect_counted(int counter, logic [31:0] written, longint written_at);
    logic [31:0] value;
    logic [31:0] expected;
    axi_read(counter_offsets[counter], value);
    expected = counted_since(written, written_at, taken_read_cycle);
    if (value !== expected) begin
      board.error($sformatf("%s reads %h, read at cycle %0d, expected %h after %h was written at cycle %0d",
                            counter_names[counter], value, taken_read_cycle, expected, written, written_at));
    end
  endtask

  // Two reads of a counter whose stall lasts in every cycle between them
  task automatic expect_steady(int counter, string what);
    logic [31:0] first;
    logic [31:0] second;
    longint first_at;
    axi_read(counter_offsets[counter], first);
    first_at = taken_read_cycle;
    clock(12);
    axi_read(counter_offsets[counter], second);
    if (second - first != 32'(taken_read_cycle - first_at)) begin
      board.error($sformatf("%s: %s went from %h (read at cycle %0d) to %h (read at cycle %0d) under a constant stall",
                            what, counter_names[counter], first, first_at, second, taken_read_cycle));
    end
  endtask

  // The read's address is taken offset axi_aclk edges after the write's handshakes.
  task automatic write_and_read(int counter, logic [31:0] data, int offset, output logic [31:0] value,
                                input logic [3:0] strobe = 4'hF);
    fork
      axi_write(counter_offsets[counter], data, strobe);
      begin
        repeat (offset) @(negedge axi_aclk);
        axi_read(counter_offsets[counter], value);
      end
    join
    if (taken_read_cycle - taken_write_cycle() != longint'(2 * offset)) begin
      board.error($sformatf("%s: read taken at cycle %0d and write at %0d, wanted %0d axi_aclk edges apart",
                            counter_names[counter], taken_read_cycle, taken_write_cycle(), offset));
    end
  endtask

  // STALL SOURCES
  // One stall per counter, in register order, that lasts until end_stall.
  task automatic start_stall(int counter);
    quiet_ports();
    case (counter)
      0: begin
        for (int l = 0; l < LANES; l++) begin
          write_hold[l] = 1'b1;
        end
        for (int i = 0; i < 12; i++) begin
          issue(full_uop(0, 3, i % 4, 48'hD8_0000 + 48'(i) * 48'h400, i));
        end
      end
      1: begin
        done_hold = 1'b1;
        issue(uop_word(0, 1, 0, 0, 48'hDA_0000, 1));
      end
      2: begin
        l2_request_hold = 1'b1;
        issue(full_uop(0, 1, 0, 48'hDA_4000));
      end
      3: begin
        l2_latency = 200;
        issue(full_uop(0, 1, 0, 48'hDA_8000));
      end
      4: begin
        write_hold[0] = 1'b1;
        issue(full_uop(0, 1, 0, 48'hDA_C000));
      end
      default: begin
        read_hold[2] = 1'b1;
        issue(full_uop(1, 1, 2, 48'hDB_0000));
      end
    endcase
    clock(40);
  endtask

  task automatic end_stall(string what);
    quiet_ports();
    drain(what, 5000);
  endtask

  // SATURATION
  task automatic check_saturation();
    logic [31:0] near_top;
    longint written_at;
    near_top = 32'hFFFF_FFF0;
    for (int c = 0; c < 6; c++) begin
      start_stall(c);
      axi_write(counter_offsets[c], near_top);
      written_at = taken_write_cycle();
      for (int k = 0; k < 3; k++) begin
        expect_counted(c, near_top, written_at);
        clock(20);
      end
      end_stall($sformatf("%s past its top", counter_names[c]));
      axi_expect(counter_offsets[c], 32'hFFFF_FFFF);
    end
  endtask

  // WRITES UNDER A CONSTANT STALL
  task automatic check_write_against_stall();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] carry_values [3] = '{32'h1234_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFD};
    longint written_at;
    start_stall(1);

    // the write wins in both of its clk cycles
    for (int offset = 1; offset <= 3; offset++) begin
      written = 32'h0102_0304 * 32'(offset);
      write_and_read(1, written, offset, value);
      if (value !== counted_since(written, taken_write_cycle(), taken_read_cycle)) begin
        board.error($sformatf("STALL_DONE reads %h with the read %0d axi_aclk edges after a write of %h, expected %h",
                              value, offset, written, counted_since(written, taken_write_cycle(), taken_read_cycle)));
      end
    end

    // no strobe, no lost stall
    fork
      axi_write(STALL_DONE, 32'h0, 4'h0);
      expect_steady(1, "a write with no strobe");
    join

    // counting off keeps the written value
    set_counting(1'b0);
    clock(4);
    written = 32'h00C0_FFEE;
    write_and_read(1, written, 1, value);
    if (value !== written) begin
      board.error($sformatf("STALL_DONE reads %h after a write of %h with counting off", value, written));
    end
    clock(30);
    axi_expect(STALL_DONE, written);
    set_counting(1'b1);
    clock(8);
    axi_read(STALL_DONE, value);
    if (value <= written) begin
      board.error($sformatf("STALL_DONE reads %h after counting was enabled again over %h", value, written));
    end
    expect_steady(1, "counting enabled again");
    end_stall("STALL_DONE written under a stall");

    // the split counter's carry and top after a write
    start_stall(2);
    foreach (carry_values[i]) begin
      axi_write(STALL_L2_REQ, carry_values[i]);
      written_at = taken_write_cycle();
      expect_counted(2, carry_values[i], written_at);
      clock(10);
      expect_counted(2, carry_values[i], written_at);
    end
    end_stall("STALL_L2_REQ carry after a write");
  endtask

  // ONE-CYCLE STALLS
  // vl = 0 micro-ops complete back to back behind a free completion port, so uop_done_valid stays 1 for
  // about count cycles and STALL_DONE counts only the stalls placed by stall_done_at.
  task automatic start_completion_stream(int count, logic [47:0] base);
    for (int i = 0; i < count; i++) begin
      issue(uop_word(0, 1, 0, 0, base + 48'(i), i));
    end
    while (uop_done_valid !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  // Stalls the completion port in the cycle that ends at edge stall_at. Call it by edge stall_at - 1.
  task automatic stall_done_at(longint stall_at);
    while (board.cycle < stall_at - 1) begin
      @(posedge clk);
    end
    done_hold = 1'b1;
    @(posedge clk);
    done_hold = 1'b0;
  endtask

  task automatic expect_one_done_stall(longint seen_before, longint stall_at);
    if (seen_done != seen_before + 1 || done_stall_cycle != stall_at) begin
      board.error($sformatf("%0d STALL_DONE stalls, the last in the cycle ending at %0d, wanted one at %0d",
                            seen_done - seen_before, done_stall_cycle, stall_at));
    end
  endtask

  // STALL_DONE as read with the address taken at read_at, at written_at + 2 or later. The stall is
  // counted at stall_at + 1, which before the write's edges c = written_at + 3 and c + 1 shows only
  // in the bytes the write keeps, and at them is lost.
  function automatic logic [31:0] done_after_write(logic [31:0] previous, logic [31:0] data, logic [3:0] strobe,
                                                   longint written_at, longint stall_at, longint read_at);
    logic [31:0] value;
    longint counted_at;
    longint load_at;
    counted_at = stall_at + 1;
    load_at = written_at + 3;
    value = previous;
    if (counted_at < load_at) begin
      value++;
    end
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        value[8 * b +: 8] = data[8 * b +: 8];
      end
    end
    if (counted_at > load_at + 1 && counted_at <= read_at + 1) begin
      value++;
    end
    return value;
  endfunction

  task automatic expect_done_after_write(logic [31:0] value, logic [31:0] previous, logic [31:0] data,
                                         logic [3:0] strobe, longint written_at, longint stall_at);
    logic [31:0] expected;
    expected = done_after_write(previous, data, strobe, written_at, stall_at, taken_read_cycle);
    if (value !== expected) begin
      board.error($sformatf("STALL_DONE reads %h, read at cycle %0d, expected %h: %h written over %h with strobe %b at cycle %0d, one stall in the cycle ending at %0d",
                            value, taken_read_cycle, expected, data, previous, strobe, written_at, stall_at));
    end
  endtask

  // WRITE AGAINST ONE STALL
  // The write is taken at cycle w = started + 2 and loads STALL_DONE at edges c = w + 3 and c + 1. One
  // stall falls in the cycle that ends at c - 2, c - 1, c or c + 1, and the read is taken at w + 2 or
  // w + 4, returning the count after edge c or c + 2. Byte 0 is kept in the second round.
  task automatic check_write_boundary();
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    logic [3:0] strobe;
    longint started;
    longint written_at;
    longint load_at;
    longint stall_at;
    longint seen_before;
    for (int keep = 0; keep < 2; keep++) begin
      strobe = keep ? 4'b1110 : 4'b1111;
      for (int shift = -2; shift <= 1; shift++) begin
        for (int offset = 1; offset <= 2; offset++) begin
          previous = 32'h1357_0040 + 32'(keep << 8);
          written = 32'hC3A5_9680 + 32'(8 * (shift + 2) + offset);
          axi_write(STALL_DONE, previous);
          start_completion_stream(24, 48'hDC_0000);
          seen_before = seen_done;
          @(posedge axi_aclk);
          started = board.cycle;
          load_at = started + 5;
          stall_at = load_at + shift;
          fork
            write_and_read(1, written, offset, value, strobe);
            stall_done_at(stall_at);
          join
          written_at = taken_write_cycle();
          if (written_at != started + 2) begin
            board.error($sformatf("write to STALL_DONE taken at cycle %0d, expected %0d", written_at, started + 2));
          end
          expect_one_done_stall(seen_before, stall_at);
          expect_done_after_write(value, previous, written, strobe, written_at, stall_at);

          // once drained
          drain("completions around a write", 2000);
          axi_read(STALL_DONE, value);
          expect_done_after_write(value, previous, written, strobe, written_at, stall_at);
        end
      end
    end
  endtask

  // READ AGAINST ONE STALL
  // A read whose address is taken at cycle r returns the count after edge r + 1, which holds the stalls
  // of the cycles up to the one that ends at edge r.
  task automatic check_read_boundary();
    logic [31:0] base;
    logic [31:0] value;
    longint started;
    longint stall_at;
    longint seen_before;
    base = 32'h2468_00F0;
    for (int shift = -1; shift <= 2; shift++) begin
      axi_write(STALL_DONE, base);
      start_completion_stream(24, 48'hDE_0000);
      seen_before = seen_done;
      @(posedge axi_aclk);
      started = board.cycle;
      stall_at = started + 2 + shift;
      fork
        axi_read(STALL_DONE, value);
        stall_done_at(stall_at);
      join
      expect_one_done_stall(seen_before, stall_at);
      if (taken_read_cycle != started + 2 || value !== base + 32'(stall_at <= taken_read_cycle)) begin
        board.error($sformatf("STALL_DONE reads %h, read at cycle %0d, one stall in the cycle ending at %0d, expected %h",
                              value, taken_read_cycle, stall_at, base + 32'(stall_at <= started + 2)));
      end

      // once drained
      drain("completions around a read", 2000);
      axi_expect(STALL_DONE, base + 32'h1);
    end
  endtask

  // BYTE LANES
  task automatic check_byte_lanes();
    logic [31:0] base;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    base = 32'h1122_3344;
    data = 32'hAABB_CCDD;

    // each strobe bit alone, on its own counter
    for (int b = 0; b < 4; b++) begin
      axi_write(counter_offsets[b], base);
      axi_write(counter_offsets[b], data, 4'(1 << b));
      expected = base;
      expected[8 * b +: 8] = data[8 * b +: 8];
      axi_expect(counter_offsets[b], expected);
    end

    // two lanes, then none
    axi_write(STALL_RF_WR, base);
    axi_write(STALL_RF_WR, data, 4'b0110);
    axi_expect(STALL_RF_WR, 32'h11BB_CC44);
    axi_write(STALL_RF_WR, 32'h0, 4'b0000);
    axi_expect(STALL_RF_WR, 32'h11BB_CC44);

    // the top reached by a byte-lane write, with counting off, holds once counting is on
    start_stall(5);
    set_counting(1'b0);
    axi_write(STALL_RF_RD, 32'h00FF_FFFF);
    axi_write(STALL_RF_RD, 32'hFF00_0000, 4'b1000);
    axi_expect(STALL_RF_RD, 32'hFFFF_FFFF);
    set_counting(1'b1);
    clock(20);
    axi_expect(STALL_RF_RD, 32'hFFFF_FFFF);
    end_stall("STALL_RF_RD topped by a byte-lane write");

    // each counter written alone
    foreach (counter_offsets[c]) begin
      axi_write(counter_offsets[c], 32'h0F1E_2D3C ^ (32'h1010_1010 * 32'(c + 1)));
    end
    foreach (counter_offsets[c]) begin
      axi_expect(counter_offsets[c], 32'h0F1E_2D3C ^ (32'h1010_1010 * 32'(c + 1)));
    end

    // a read taken with the write returns the old value, one taken an edge later the new one
    write_and_read(3, data, 0, value);
    if (value !== (32'h0F1E_2D3C ^ 32'h4040_4040)) begin
      board.error($sformatf("STALL_FILL reads %h with the read taken with a write of %h, expected the old value",
                            value, data));
    end
    write_and_read(3, base, 1, value);
    if (value !== base) begin
      board.error($sformatf("STALL_FILL reads %h with the read taken an edge after a write of %h", value, base));
    end
  endtask

  // WRITES AND CTRL'S CLEAR
  task automatic check_write_and_clear();
    foreach (counter_offsets[c]) begin
      axi_write(counter_offsets[c], 32'h0BAD_F00D);
    end
    axi_write(CTRL, 32'h3);
    foreach (counter_offsets[c]) begin
      axi_expect(counter_offsets[c], 32'h0);
    end
    axi_write(STALL_RF_WR, 32'h0BAD_F00D);
    axi_write(CTRL, 32'h3);
    axi_write(STALL_RF_RD, 32'h600D_F00D);
    axi_expect(STALL_RF_WR, 32'h0);
    axi_expect(STALL_RF_RD, 32'h600D_F00D);
  endtask

  // WRITES AROUND A RESET OF THE CLK DOMAIN
  // rst_n is first sampled low at edge e and high at edge f, and the counters are reset at edges e + 2
  // to f + 1. The port is idle, so the write is taken at cycle started + 2.
  task automatic check_write_in_core_reset();
    logic [31:0] written;
    logic [31:0] expected;
    logic [31:0] value;
    longint started;
    longint written_at;

    // rst_n falls under a write
    for (int lead = 1; lead <= 3; lead++) begin
      axi_write(STALL_ISSUE, 32'h7700_0000 + 32'(lead));
      written = 32'h5E70_0000 + 32'(lead);
      @(posedge axi_aclk);
      started = board.cycle;
      fork
        axi_write(STALL_ISSUE, written);
        begin
          clock(lead);
          @(negedge clk);
          core_reset_request = 1'b1;
          board.to_issue.delete();
        end
      join
      written_at = taken_write_cycle();
      if (written_at != started + 2 || core_low_cycle != started + longint'(lead) + 2) begin
        board.error($sformatf("rst_n entry %0d: write taken at cycle %0d, rst_n first low at %0d", lead, written_at,
                              core_low_cycle));
      end
      clock(4);
      axi_read(STALL_ISSUE, value);
      if (rst_n !== 1'b0 || value !== 32'h0) begin
        board.error($sformatf("STALL_ISSUE reads %h in reset (rst_n %b) after a write of %h at cycle %0d, rst_n low from %0d",
                              value, rst_n, written, written_at, core_low_cycle));
      end
      @(negedge clk);
      core_reset_request = 1'b0;
      clock(10);
      axi_expect(STALL_ISSUE, 32'h0);
    end

    // rst_n rises under a write
    for (int lag = 1; lag <= 5; lag++) begin
      written = 32'hA110_0000 + 32'(lag);
      @(negedge clk);
      core_reset_request = 1'b1;
      board.to_issue.delete();
      clock(8);
      @(posedge axi_aclk);
      started = board.cycle;
      fork
        axi_write(STALL_ISSUE, written);
        begin
          clock(lag);
          @(negedge clk);
          core_reset_request = 1'b0;
        end
      join
      clock(4);
      written_at = taken_write_cycle();
      if (written_at != started + 2 || core_high_cycle != written_at + longint'(lag)) begin
        board.error($sformatf("rst_n exit %0d: write taken at cycle %0d, rst_n first high at %0d", lag, written_at,
                              core_high_cycle));
      end
      expected = (written_at + 4 > core_high_cycle + 1) ? written : 32'h0;
      clock(6);
      axi_read(STALL_ISSUE, value);
      $display("counter_writes: write taken at cycle %0d, rst_n first high at %0d, STALL_ISSUE %h", written_at,
               core_high_cycle, value);
      if (value !== expected) begin
        board.error($sformatf("STALL_ISSUE reads %h after a write of %h taken at cycle %0d, rst_n first high at %0d, expected %h",
                              value, written, written_at, core_high_cycle, expected));
      end
    end
  endtask

  // WRITES IN FLIGHT AS AXI_ARESETN FALLS
  // A write is kept when its later handshake is one axi_aclk edge or more before the first edge that
  // samples axi_aresetn low. After each reset, the first write the port can take (two axi_aclk edges
  // after the first high sample) goes to STALL_FILL. A handshake not made is shown as cycle -1.
  task automatic check_write_in_axi_reset();
    int leads [7] = '{1, 2, 0, 1, 2, 1, 1};
    int address_delays [7] = '{0, 0, 0, 0, 0, 3, 0};
    int data_delays [7] = '{0, 0, 0, 1, 1, 0, 3};
    bit kept [7] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    bit both_taken;
    bit rule_kept;
    longint started;
    longint address_at;
    longint data_at;
    foreach (leads[i]) begin
      previous = 32'h0BEF_0000 + 32'(i);
      written = 32'h0AF7_0000 + 32'(i);
      axi_write(STALL_RF_WR, previous);
      @(negedge axi_aclk);
      started = board.cycle;
      fork
        u_axi.write(STALL_RF_WR, written, 4'hF, response, completed, address_delays[i], data_delays[i]);
        begin
          repeat (leads[i]) @(negedge axi_aclk);
          axi_reset_request = 1'b1;
          read_limit_view = 64;
        end
      join
      address_at = (taken_address_cycle > started) ? taken_address_cycle : -1;
      data_at = (taken_data_cycle > started) ? taken_data_cycle : -1;
      both_taken = address_at > 0 && data_at > 0;
      rule_kept = both_taken && taken_write_cycle() + 2 <= axi_low_cycle;
      if (rule_kept != kept[i]) begin
        board.error($sformatf("axi_aresetn case %0d: AW taken at cycle %0d, W at %0d, axi_aresetn first low at %0d",
                              i, address_at, data_at, axi_low_cycle));
      end
      axi_clock(3);
      @(negedge axi_aclk);
      axi_reset_request = 1'b0;
      axi_write(STALL_FILL, 32'hF1F5_0000 + 32'(i));
      if (taken_write_cycle() != axi_high_cycle + 4) begin
        board.error($sformatf("first write after axi_aresetn taken at cycle %0d, axi_aresetn first high at %0d",
                              taken_write_cycle(), axi_high_cycle));
      end
      counting = 1'b1;
      config_limit = 64;
      axi_read(STALL_RF_WR, value);
      $display("counter_writes: AW taken at cycle %0d, W at %0d, axi_aresetn first low at %0d, STALL_RF_WR %h",
               address_at, data_at, axi_low_cycle, value);
      if (value !== (rule_kept ? written : previous)) begin
        board.error($sformatf("STALL_RF_WR reads %h after a write of %h over %h, handshakes at cycles %0d and %0d, axi_aresetn first low at %0d",
                              value, written, previous, address_at, data_at, axi_low_cycle));
      end
      axi_expect(STALL_FILL, 32'hF1F5_0000 + 32'(i));
    end
  endtask

  task automatic test_counter_writes();
    quiet_ports();
    clock(20);
    clear_counters();
    check_saturation();
    check_write_against_stall();
    check_write_boundary();
    check_read_boundary();
    check_byte_lanes();
    check_write_and_clear();
    check_write_in_core_reset();
    check_write_in_axi_reset();
    quiet_ports();
    clear_counters();
  endtask

  // COUNTER EDGES
  // A stall seen at the ports in the cycle that ends at edge k is counted at k + COUNT_DELAY, which is 2
  // for STALL_L2_REQ and STALL_RF_WR because the partitions register those events first. A write
  // whose later handshake is taken at cycle w sets its bytes at edges c = w + 3 and c + 1, which count
  // no stall, and a read whose address is taken at cycle r returns the value after edge r + 1.
  localparam int COUNT_DELAY [6] = '{1, 1, 2, 1, 2, 1};
  // A line held back at edge k leaves the oldest filling load without a row in the cycle that ends at
  // k + 2 (fill_ready at E1, the decision at E2). A store beat held back on one lane is taken to do the
  // same, through the slice's input register and its push pulse.
  localparam int WAIT_DELAY = 2;
  int issue_lead;                              // edges from a completion stall to the issue stall it causes
  int edge_waits [6];                          // waits of the internal events before the first line or beat

  function automatic logic [31:0] byte_merge(logic [31:0] value, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        value[8 * b +: 8] = data[8 * b +: 8];
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] step_count(logic [31:0] value);
    return (value == 32'hFFFF_FFFF) ? value : value + 32'h1;
  endfunction

  // Value read at read_at, edge by edge from base after base_edge, with waits counted first. A write
  // (written_at >= 0) sets its bytes at its two edges. rst_n (low_at >= 0) resets the counter at edges
  // low_at + 2 to high_at + 1, or to the end while high_at < low_at, and wins over the write.
  function automatic logic [31:0] counter_rules(int counter, logic [31:0] base, longint base_edge, longint stalls [$],
                                                int waits, logic [31:0] data, logic [3:0] strobe,
                                                longint written_at, longint low_at, longint high_at,
                                                longint read_at);
    logic [31:0] value;
    longint load_at;
    int next;
    value = base;
    for (int i = 0; i < waits; i++) begin
      value = step_count(value);
    end
    load_at = written_at + 3;
    next = 0;
    for (longint k = base_edge + 1; k <= read_at + 1; k++) begin
      while (next < stalls.size() && stalls[next] + COUNT_DELAY[counter] < k) begin
        next++;
      end
      if (low_at >= 0 && k >= low_at + 2 && (high_at < low_at || k <= high_at + 1)) begin
        value = 32'h0;
      end else if (written_at >= 0 && (k == load_at || k == load_at + 1)) begin
        value = byte_merge(value, data, strobe);
      end else if (next < stalls.size() && stalls[next] + COUNT_DELAY[counter] == k) begin
        value = step_count(value);
      end
    end
    return value;
  endfunction

  task automatic until_edge(longint edge_at, string what);
    if (board.cycle > edge_at) begin
      board.error($sformatf("%s: edge %0d has passed (cycle %0d)", what, edge_at, board.cycle));
    end
    while (board.cycle < edge_at) begin
      @(posedge clk);
    end
  endtask

  // STREAMS
  // From edge first on the counter's event is quiet, and one stall can be placed at any edge from
  // first + 1 to first + 6. first is an axi_aclk edge far enough ahead for place_stall.
  task automatic edge_stream(int counter, output longint first);
    quiet_ports();
    @(posedge axi_aclk);
    case (counter)
      0: begin
        // the intake fills behind a held completion port, then runs with one entry free
        done_hold = 1'b1;
        for (int i = 0; i < 48; i++) begin
          issue(uop_word(0, 1, 0, 0, 48'hE4_0000 + 48'(i), i));
        end
        axi_clock(24);
        done_hold = 1'b0;
        first = board.cycle + 6;
      end
      1: begin
        start_completion_stream(24, 48'hE4_4000);
        @(posedge axi_aclk);
        first = board.cycle;
      end
      2: begin
        l2_latency = 40;
        issue(full_uop(0, 3, 0, 48'hE4_8000));
        issue(full_uop(0, 3, 1, 48'hE4_C000));
        while (l2_req_valid !== 1'b1) begin
          @(posedge clk);
        end
        @(posedge axi_aclk);
        first = board.cycle;
      end
      3: begin
        issue(full_uop(0, 2, 0, 48'hE5_0000));
        while (l2_rd_valid !== 1'b1) begin
          @(posedge clk);
        end
        first = board.cycle + (axi_aclk ? 2 : 3);
      end
      4: begin
        write_hold[0] = 1'b1;
        issue(full_uop(0, 2, 0, 48'hE5_4000));
        issue(full_uop(0, 2, 1, 48'hE5_8000));
        axi_clock(45);
        write_hold[0] = 1'b0;
        first = board.cycle + 2;
      end
      default: begin
        for (int l = 0; l < LANES; l++) begin
          read_hold[l] = 1'b1;
        end
        issue(full_uop(1, 3, 0, 48'hE5_C000));
        axi_clock(15);
        for (int l = 0; l < LANES; l++) begin
          read_hold[l] = 1'b0;
        end
        first = board.cycle + 4;
      end
    endcase
  endtask

  task automatic edge_drain(int counter);
    quiet_ports();
    drain({counter_names[counter], " edge stream"}, 3000);
  endtask

  // One stall in the cycle that ends at stall_at. STALL_ISSUE's comes from a completion stall, and the
  // waits of STALL_FILL and STALL_RF_RD from a line or a lane 2 store beat held back, logged here.
  task automatic place_stall(int counter, longint stall_at);
    longint hold_at;
    bit prior;
    bit held;
    bit later;
    hold_at = stall_at;
    if (counter == 0) begin
      hold_at = stall_at - longint'(issue_lead);
    end else if (counter == 3 || counter == 5) begin
      hold_at = stall_at - WAIT_DELAY;
    end
    until_edge(hold_at - 1, {counter_names[counter], " stall"});
    prior = (counter == 3) ? (l2_rd_valid === 1'b1) : (rf_rd_valid[2] && rf_rd_ready[2] === 1'b1);
    case (counter)
      0, 1: done_hold = 1'b1;
      2: l2_request_hold = 1'b1;
      3: l2_send_hold = 1'b1;
      4: write_hold[0] = 1'b1;
      default: read_hold[2] = 1'b1;
    endcase
    @(posedge clk);
    held = (counter == 3) ? (l2_rd_valid === 1'b1) : (rf_rd_valid[2] && rf_rd_ready[2] === 1'b1);
    if (counter == 5) begin
      for (int l = 0; l < LANES; l++) begin
        if (l != 2 && !(rf_rd_valid[l] && rf_rd_ready[l] === 1'b1)) begin
          board.error($sformatf("STALL_RF_RD stream: lane %0d took no store beat at cycle %0d", l, board.cycle));
        end
      end
    end
    done_hold = 1'b0;
    l2_request_hold = 1'b0;
    l2_send_hold = 1'b0;
    write_hold[0] = 1'b0;
    read_hold[2] = 1'b0;
    @(posedge clk);
    later = (counter == 3) ? (l2_rd_valid === 1'b1) : (rf_rd_valid[2] && rf_rd_ready[2] === 1'b1);
    if (counter == 3 || counter == 5) begin
      stall_edges[counter].push_back(stall_at);
      if (!prior || held || !later) begin
        board.error($sformatf("%s stream: %s at cycles %0d to %0d: %b %b %b, wanted 1 0 1", counter_names[counter],
                              (counter == 3) ? "lines" : "lane 2 store beats", hold_at - 1, hold_at + 1, prior,
                              held, later));
      end
    end
  endtask

  function automatic bit stall_logged(int counter, longint stall_at);
    longint stalls [$];
    stalls = stall_edges[counter];
    foreach (stalls[i]) begin
      if (stalls[i] == stall_at) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_only_stall(int counter, longint stall_at);
    if (stall_edges[counter].size() != 1 || !stall_logged(counter, stall_at)) begin
      board.error($sformatf("%s: %0d stalls logged, wanted one in the cycle ending at %0d", counter_names[counter],
                            stall_edges[counter].size(), stall_at));
    end
  endtask

  // The stall of a case is the only one of its event from first + 1 to first + 9.
  task automatic expect_placed(int counter, longint first, longint stall_at);
    longint stalls [$];
    int seen;
    stalls = stall_edges[counter];
    seen = 0;
    foreach (stalls[i]) begin
      if (stalls[i] > first && stalls[i] <= first + 9) begin
        seen++;
        if (stalls[i] != stall_at) begin
          seen += 100;
        end
      end
    end
    if (seen != 1) begin
      board.error($sformatf("%s stream: stalls from cycle %0d to %0d other than the one placed at %0d",
                            counter_names[counter], first + 1, first + 9, stall_at));
    end
  endtask

  task automatic expect_edge_value(int counter, logic [31:0] value, logic [31:0] base, longint base_edge,
                                   logic [31:0] data, logic [3:0] strobe, longint written_at, longint stall_at);
    logic [31:0] expected;
    expected = counter_rules(counter, base, base_edge, stall_edges[counter], edge_waits[counter], data, strobe,
                             written_at, -1, -1, taken_read_cycle);
    if (value === expected) begin
      return;
    end
    if (written_at < 0) begin
      board.error($sformatf("%s reads %h, read at cycle %0d, expected %h: %h written before, one stall in the cycle ending at %0d",
                            counter_names[counter], value, taken_read_cycle, expected, base, stall_at));
    end else begin
      board.error($sformatf("%s reads %h, read at cycle %0d, expected %h: %h written over %h with strobe %b at cycle %0d, one stall in the cycle ending at %0d",
                            counter_names[counter], value, taken_read_cycle, expected, data, base, strobe, written_at,
                            stall_at));
    end
  endtask

  // Starts a case from a value written with the port idle.
  task automatic edge_base(int counter, logic [31:0] base, output longint base_edge);
    stall_edges[counter].delete();
    edge_log = 1'b1;
    axi_write(counter_offsets[counter], base);
    base_edge = taken_write_cycle() + 4;
  endtask

  // Waits of an internal event before its first line or beat, from its stream with no stall placed
  task automatic count_edge_waits(int counter);
    logic [31:0] value;
    longint base_edge;
    longint first;
    edge_waits[counter] = 0;
    edge_base(counter, 32'h0, base_edge);
    edge_stream(counter, first);
    edge_drain(counter);
    axi_read(counter_offsets[counter], value);
    edge_waits[counter] = int'(value);
    $display("counter_edges: %s counts %0d waits in its stream before the first %s", counter_names[counter], value,
             (counter == 3) ? "line" : "beat");
    if (value > 32'd200) begin
      board.error($sformatf("%s counts %0d waits in its stream with no stall placed", counter_names[counter], value));
    end
  endtask

  // A completion stall fills the intake, and the issue port stalls some edges later
  task automatic measure_issue_lead();
    longint stalls [$];
    longint base_edge;
    longint first;
    edge_base(0, 32'h0, base_edge);
    issue_lead = 0;
    edge_stream(0, first);
    place_stall(1, first + 2);
    clock(10);
    stalls = stall_edges[0];
    foreach (stalls[i]) begin
      if (stalls[i] > first && issue_lead == 0) begin
        issue_lead = int'(stalls[i] - (first + 2));
      end
    end
    $display("counter_edges: an issue stall follows a completion stall by %0d edges", issue_lead);
    if (issue_lead < 1 || issue_lead > 4) begin
      board.error($sformatf("a completion stall at cycle %0d caused an issue stall %0d edges later, wanted 1 to 4",
                            first + 2, issue_lead));
      issue_lead = 3;
    end
    edge_drain(0);
    edge_log = 1'b0;
  endtask

  // WRITE AGAINST ONE STALL, EACH COUNTER
  // The write is taken at cycle w = first + 2 and takes its bytes at edges c = w + 3 and c + 1. One stall
  // falls in the cycle that ends at c - 2 (counted before the write, seen in the byte that the write
  // keeps), c - 1 or c (lost) or c + 1 (counted after it). The read is taken one axi_aclk edge after the
  // write, returning the value after edge c, or two edges after it, returning the value after c + 2.
  task automatic check_write_edges(int counter);
    logic [31:0] base;
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0] strobe;
    longint base_edge;
    longint first;
    longint stall_at;
    longint written_at;
    int offset;
    for (int shift = -2; shift <= 1; shift++) begin
      for (int keep = 0; keep < 2; keep++) begin
        strobe = keep ? 4'b1110 : 4'b1111;
        offset = keep ? 1 : 2;
        base = 32'h0246_8A40 + 32'(counter << 24) + 32'(keep << 12);
        data = 32'h9D5B_3780 + 32'(counter << 16) + 32'(8 * (shift + 2) + 2 * keep);
        edge_base(counter, base, base_edge);
        edge_stream(counter, first);
        stall_at = first + 5 + shift;
        fork
          begin
            until_edge(first, {counter_names[counter], " write"});
            write_and_read(counter, data, offset, value, strobe);
          end
          place_stall(counter, stall_at);
        join
        written_at = taken_write_cycle();
        if (written_at != first + 2) begin
          board.error($sformatf("write to %s taken at cycle %0d, expected %0d", counter_names[counter], written_at,
                                first + 2));
        end
        expect_edge_value(counter, value, base, base_edge, data, strobe, written_at, stall_at);
        edge_drain(counter);
        axi_read(counter_offsets[counter], value);
        expect_edge_value(counter, value, base, base_edge, data, strobe, written_at, stall_at);
        if (counter != 3 && counter != 5) begin
          expect_placed(counter, first, stall_at);
        end
        edge_log = 1'b0;
      end
    end
  endtask

  // READ AGAINST ONE STALL, EACH COUNTER
  // The read's address is taken at cycle r = first + 2, and one stall falls in the cycle that ends at
  // r - 1 or r (counted in the value read) or r + 1 or r + 2 (not yet).
  task automatic check_read_edges(int counter);
    logic [31:0] base;
    logic [31:0] value;
    longint base_edge;
    longint first;
    longint stall_at;
    for (int shift = -1; shift <= 2; shift++) begin
      base = 32'h1357_9B00 + 32'(counter << 20) + 32'(shift + 1);
      edge_base(counter, base, base_edge);
      edge_stream(counter, first);
      stall_at = first + 2 + shift;
      fork
        begin
          until_edge(first, {counter_names[counter], " read"});
          axi_read(counter_offsets[counter], value);
        end
        place_stall(counter, stall_at);
      join
      if (taken_read_cycle != first + 2) begin
        board.error($sformatf("read of %s taken at cycle %0d, expected %0d", counter_names[counter], taken_read_cycle,
                              first + 2));
      end
      expect_edge_value(counter, value, base, base_edge, 32'h0, 4'h0, -1, stall_at);
      edge_drain(counter);
      axi_read(counter_offsets[counter], value);
      expect_edge_value(counter, value, base, base_edge, 32'h0, 4'h0, -1, stall_at);
      if (counter != 3 && counter != 5) begin
        expect_placed(counter, first, stall_at);
      end
      edge_log = 1'b0;
    end
  endtask

  // ONE STROBE BIT AGAINST A RUNNING STALL, EACH COUNTER
  // The written byte takes the data and the others go on counting, with carries into and out of it and
  // saturation. Each stall carries two strobe bits, STALL_FILL's being a load's wait of 200 cycles for
  // its first line, and the counter is read again once the stall has ended.
  task automatic check_strobes_under_stall(int counter);
    logic [31:0] bases [4] = '{32'h1357_9B00, 32'h2468_ACF0, 32'h0A0B_FFF0, 32'h00FF_FFF0};
    logic [31:0] datas [4] = '{32'h5A5A_5AF8, 32'h3C3C_FF3C, 32'hC3FF_C3C3, 32'hFF96_9696};
    longint stalls [$];
    logic [31:0] value;
    longint base_edge;
    longint written_at;
    longint ended_at;
    int b;
    for (int pair = 0; pair < 2; pair++) begin
      start_stall(counter);
      for (int i = 0; i < 2; i++) begin
        b = 2 * pair + i;
        edge_base(counter, bases[b], base_edge);
        write_and_read(counter, datas[b], 1, value, 4'(1 << b));
        written_at = taken_write_cycle();
        running_stalls(counter, base_edge, taken_read_cycle, stalls);
        expect_strobe_value(counter, value, bases[b], base_edge, stalls, datas[b], 4'(1 << b), written_at);
        clock(24);
        axi_read(counter_offsets[counter], value);
        running_stalls(counter, base_edge, taken_read_cycle, stalls);
        expect_strobe_value(counter, value, bases[b], base_edge, stalls, datas[b], 4'(1 << b), written_at);
      end
      // end of the stall
      if (counter == 3) begin
        while (l2_rd_valid !== 1'b1) begin
          @(posedge clk);
        end
        ended_at = board.cycle + WAIT_DELAY - 1;
      end else if (counter == 5) begin
        read_hold[2] = 1'b0;
        while (!(rf_rd_valid[2] && rf_rd_ready[2] === 1'b1)) begin
          @(posedge clk);
        end
        ended_at = board.cycle + WAIT_DELAY - 1;
      end
      end_stall($sformatf("%s written by single strobe bits", counter_names[counter]));
      axi_read(counter_offsets[counter], value);
      if (counter == 3 || counter == 5) begin
        running_stalls(counter, base_edge, ended_at, stalls);
      end else begin
        stalls = stall_edges[counter];
      end
      expect_strobe_value(counter, value, bases[b], base_edge, stalls, datas[b], 4'(1 << b), written_at);
      edge_log = 1'b0;
    end
  endtask

  // Every edge of a running stall up to last, which the log must hold where the bench sees the stall
  task automatic running_stalls(int counter, longint base_edge, longint last, output longint stalls [$]);
    stalls.delete();
    for (longint k = base_edge - 2; k <= last; k++) begin
      if (counter != 3 && counter != 5 && !stall_logged(counter, k)) begin
        board.error($sformatf("%s: no stall at cycle %0d under the running stall", counter_names[counter], k));
        break;
      end
      stalls.push_back(k);
    end
  endtask

  task automatic expect_strobe_value(int counter, logic [31:0] value, logic [31:0] base, longint base_edge,
                                     longint stalls [$], logic [31:0] data, logic [3:0] strobe, longint written_at);
    logic [31:0] expected;
    expected = counter_rules(counter, base, base_edge, stalls, 0, data, strobe, written_at, -1, -1, taken_read_cycle);
    if (value !== expected) begin
      board.error($sformatf("%s reads %h, read at cycle %0d, expected %h: %h written over %h with strobe %b at cycle %0d under a stall up to cycle %0d",
                            counter_names[counter], value, taken_read_cycle, expected, data, base, strobe, written_at,
                            stalls[stalls.size() - 1]));
    end
  endtask

  // PARTIAL WRITES AROUND A RESET OF THE CLK DOMAIN
  // rst_n is first sampled low at edge e and high at edge f, and STALL_DONE is reset at edges e + 2 to
  // f + 1, where the reset wins over the write. The kept bytes are those of the counter at the write's
  // edge, and the read taken one axi_aclk edge after the write returns the value after edge c.
  task automatic check_partial_write_in_core_reset();
    logic [3:0] strobes [8] = '{4'b0101, 4'b1010, 4'b0110, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1001};
    logic [31:0] base;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    longint base_edge;
    longint started;
    longint written_at;
    longint stall_at;

    // rst_n falls under a write, after one completion stall at c - 3, c - 2 or c - 1
    for (int lead = 1; lead <= 3; lead++) begin
      base = 32'h6C00_5A00 + 32'(lead);
      data = 32'h93A7_C1E5 + 32'(lead << 8);
      edge_base(1, base, base_edge);
      start_completion_stream(24, 48'hE6_0000);
      @(posedge axi_aclk);
      started = board.cycle;
      stall_at = started + 1 + longint'(lead);
      fork
        write_and_read(1, data, 1, value, strobes[lead - 1]);
        stall_done_at(stall_at);
        begin
          clock(lead);
          @(negedge clk);
          core_reset_request = 1'b1;
          board.to_issue.delete();
        end
      join
      written_at = taken_write_cycle();
      expected = counter_rules(1, base, base_edge, stall_edges[1], 0, data, strobes[lead - 1], written_at,
                               core_low_cycle, -1, taken_read_cycle);
      if (written_at != started + 2 || core_low_cycle != started + longint'(lead) + 2 || value !== expected) begin
        board.error($sformatf("STALL_DONE reads %h, read at cycle %0d, expected %h: %h written over %h with strobe %b at cycle %0d, one stall in the cycle ending at %0d, rst_n first low at %0d",
                              value, taken_read_cycle, expected, data, base, strobes[lead - 1], written_at, stall_at,
                              core_low_cycle));
      end
      expect_only_stall(1, stall_at);
      clock(4);
      axi_read(STALL_DONE, value);
      if (rst_n !== 1'b0 || value !== 32'h0) begin
        board.error($sformatf("STALL_DONE reads %h in reset (rst_n %b) after a write of %h with strobe %b at cycle %0d",
                              value, rst_n, data, strobes[lead - 1], written_at));
      end
      @(negedge clk);
      core_reset_request = 1'b0;
      clock(10);
      axi_expect(STALL_DONE, 32'h0);
      edge_log = 1'b0;
      drain("completions cut by rst_n", 2000);
    end

    // rst_n rises under a write, with no port able to stall; lag 1 puts edge c at f + 2
    for (int lag = 1; lag <= 5; lag++) begin
      base = 32'h7E00_0000 + 32'(lag);
      data = 32'hB4C3_D2E1 + 32'(lag << 16);
      edge_base(1, base, base_edge);
      @(negedge clk);
      core_reset_request = 1'b1;
      board.to_issue.delete();
      clock(8);
      @(posedge axi_aclk);
      started = board.cycle;
      fork
        write_and_read(1, data, 1, value, strobes[2 + lag]);
        begin
          clock(lag);
          @(negedge clk);
          core_reset_request = 1'b0;
        end
      join
      written_at = taken_write_cycle();
      expected = counter_rules(1, base, base_edge, stall_edges[1], 0, data, strobes[2 + lag], written_at,
                               core_low_cycle, core_high_cycle, taken_read_cycle);
      if (written_at != started + 2 || core_high_cycle != written_at + longint'(lag) || value !== expected) begin
        board.error($sformatf("STALL_DONE reads %h, read at cycle %0d, expected %h: %h written with strobe %b at cycle %0d, rst_n first high at %0d",
                              value, taken_read_cycle, expected, data, strobes[2 + lag], written_at, core_high_cycle));
      end
      clock(10);
      axi_read(STALL_DONE, value);
      expected = counter_rules(1, base, base_edge, stall_edges[1], 0, data, strobes[2 + lag], written_at,
                               core_low_cycle, core_high_cycle, taken_read_cycle);
      $display("counter_edges: strobe %b written at cycle %0d, rst_n first high at %0d, STALL_DONE %h",
               strobes[2 + lag], written_at, core_high_cycle, value);
      if (value !== expected) begin
        board.error($sformatf("STALL_DONE reads %h after a write of %h with strobe %b taken at cycle %0d, rst_n first high at %0d, expected %h",
                              value, data, strobes[2 + lag], written_at, core_high_cycle, expected));
      end
      edge_log = 1'b0;
    end
  endtask

  // PARTIAL WRITES IN FLIGHT AS AXI_ARESETN FALLS
  // The cases of check_write_in_axi_reset on STALL_DONE with partial strobes, while completions stream
  // with one stall at c - 2 or c - 1 of the write. After the reset the first write (to STALL_RF_RD) and
  // a read of STALL_DONE are taken at the same edge r, with a second stall at r or r + 1.
  task automatic check_partial_write_in_axi_reset();
    int leads [7] = '{1, 2, 0, 1, 2, 1, 1};
    int address_delays [7] = '{0, 0, 0, 0, 0, 3, 0};
    int data_delays [7] = '{0, 0, 0, 1, 1, 0, 3};
    bit kept [7] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    logic [3:0] strobes [7] = '{4'b0001, 4'b1000, 4'b0110, 4'b1001, 4'b0100, 4'b0010, 4'b1011};
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] first_base;
    logic [31:0] first_data;
    logic [1:0] response;
    bit completed;
    bit both_taken;
    bit rule_kept;
    longint base_edge;
    longint started;
    longint address_at;
    longint data_at;
    longint stall_at;
    longint read_stall_at;
    foreach (leads[i]) begin
      previous = 32'h1E2D_3C4B + 32'(i << 4);
      written = 32'hE1D2_C3B4 - 32'(i);
      first_base = 32'h0F0E_0D0C + 32'(i << 24);
      first_data = 32'hA5C3_E1F7 ^ 32'(i);
      axi_write(STALL_RF_RD, first_base);
      edge_base(1, previous, base_edge);
      start_completion_stream(40, 48'hE6_4000);
      @(negedge axi_aclk);
      started = board.cycle;
      fork
        u_axi.write(STALL_DONE, written, strobes[i], response, completed, address_delays[i], data_delays[i]);
        begin
          repeat (leads[i]) @(negedge axi_aclk);
          axi_reset_request = 1'b1;
          read_limit_view = 64;
        end
        place_done_stall_after_write(i % 2, stall_at);
      join
      address_at = (taken_address_cycle > started) ? taken_address_cycle : -1;
      data_at = (taken_data_cycle > started) ? taken_data_cycle : -1;
      both_taken = address_at > 0 && data_at > 0;
      rule_kept = both_taken && taken_write_cycle() + 2 <= axi_low_cycle;
      if (rule_kept != kept[i]) begin
        board.error($sformatf("axi_aresetn partial case %0d: AW taken at cycle %0d, W at %0d, axi_aresetn first low at %0d",
                              i, address_at, data_at, axi_low_cycle));
      end
      axi_clock(3);
      @(negedge axi_aclk);
      axi_reset_request = 1'b0;
      // first high sample three clk edges on, first transfer four after it
      read_stall_at = board.cycle + 7 + longint'(i % 2);
      fork
        axi_write(STALL_RF_RD, first_data, strobes[6 - i]);
        axi_read(STALL_DONE, value);
        stall_done_at(read_stall_at);
      join
      if (taken_write_cycle() != axi_high_cycle + 4 || taken_read_cycle != axi_high_cycle + 4) begin
        board.error($sformatf("first write and read after axi_aresetn taken at cycles %0d and %0d, axi_aresetn first high at %0d",
                              taken_write_cycle(), taken_read_cycle, axi_high_cycle));
      end
      counting = 1'b1;
      config_limit = 64;
      if (stall_edges[1].size() != 2 || !stall_logged(1, stall_at) || !stall_logged(1, read_stall_at)) begin
        board.error($sformatf("STALL_DONE: %0d stalls logged, wanted two in the cycles ending at %0d and %0d",
                              stall_edges[1].size(), stall_at, read_stall_at));
      end
      expected = counter_rules(1, previous, base_edge, stall_edges[1], 0, written, strobes[i],
                               rule_kept ? longint'((address_at > data_at) ? address_at : data_at) : -1, -1, -1,
                               taken_read_cycle);
      $display("counter_edges: strobe %b, AW taken at cycle %0d, W at %0d, axi_aresetn first low at %0d, stalls in the cycles ending at %0d and %0d, STALL_DONE %h read at cycle %0d",
               strobes[i], address_at, data_at, axi_low_cycle, stall_at, read_stall_at, value, taken_read_cycle);
      if (value !== expected) begin
        board.error($sformatf("STALL_DONE reads %h, read at cycle %0d, the first after axi_aresetn, expected %h: %h written over %h with strobe %b, handshakes at cycles %0d and %0d, axi_aresetn first low at %0d, stalls in the cycles ending at %0d and %0d",
                              value, taken_read_cycle, expected, written, previous, strobes[i], address_at, data_at,
                              axi_low_cycle, stall_at, read_stall_at));
      end
      axi_expect(STALL_RF_RD, byte_merge(first_base, first_data, strobes[6 - i]));
      drain("completions across axi_aresetn", 2000);
      edge_log = 1'b0;
    end
  endtask

  // One completion stall at c - 2 or, when late, c - 1 of the write being made, or after six axi_aclk
  // edges if the write has not made both handshakes by then
  task automatic place_done_stall_after_write(bit late, output longint stall_at);
    bit address_seen;
    bit data_seen;
    address_seen = 1'b0;
    data_seen = 1'b0;
    stall_at = -1;
    for (int k = 0; k < 6; k++) begin
      @(posedge axi_aclk);
      address_seen |= axi_awvalid && axi_awready === 1'b1;
      data_seen |= axi_wvalid && axi_wready === 1'b1;
      if (address_seen && data_seen) begin
        stall_at = board.cycle + 1 + longint'(late);
        break;
      end
    end
    if (stall_at < 0) begin
      stall_at = board.cycle + 1;
    end
    stall_done_at(stall_at);
  endtask

  // Counters whose events the top's own ports and sequencer see, and partial writes around resets
  task automatic test_counter_edges();
    int counters [4] = '{0, 1, 3, 5};
    quiet_ports();
    clock(20);
    clear_counters();
    edge_waits = '{0, 0, 0, 0, 0, 0};
    measure_issue_lead();
    count_edge_waits(3);
    count_edge_waits(5);
    foreach (counters[i]) begin
      check_write_edges(counters[i]);
      check_read_edges(counters[i]);
    end
    foreach (counters[i]) begin
      check_strobes_under_stall(counters[i]);
    end
    check_partial_write_in_core_reset();
    check_partial_write_in_axi_reset();
    quiet_ports();
    clear_counters();
  endtask

  // Counters whose events are seen at ports of the memory port and the lane slices
  task automatic test_partition_counter_edges();
    int counters [2] = '{2, 4};
    quiet_ports();
    clock(20);
    clear_counters();
    edge_waits = '{0, 0, 0, 0, 0, 0};
    foreach (counters[i]) begin
      check_write_edges(counters[i]);
      check_read_edges(counters[i]);
      check_strobes_under_stall(counters[i]);
    end
    quiet_ports();
    clear_counters();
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
    done_stall_cycle = 0;
    edge_log = 1'b0;
    config_limit = 64;
    read_limit_view = 64;
    core_low_cycle = 0;
    core_high_cycle = 0;
    axi_low_cycle = 0;
    axi_high_cycle = 0;
    taken_address_cycle = 0;
    taken_data_cycle = 0;
    taken_read_cycle = 0;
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
        "done_stall": test_done_stall();
        "row_reuse": test_row_reuse();
        "l2_pressure": test_l2_pressure();
        "counters": begin
          test_register_map();
          test_counters();
        end
        "counter_writes": test_counter_writes();
        "counter_edges": test_counter_edges();
        "partition_counter_edges": test_partition_counter_edges();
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
