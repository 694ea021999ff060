// Segment load/store unit: sequencer, exchange, configuration, memory port and four lane slices.
module segment_lsu (
  input  logic         clk,
  input  logic         axi_aclk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out,
  input  logic         l2_rd_valid,
  input  logic [511:0] l2_rd_data,
  output logic         l2_rd_credit,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [41:0]  l2_req_addr,
  output logic [511:0] l2_req_wdata,
  output logic [63:0]  l2_req_wmask,
  output logic         rf_wr0_valid,
  input  logic         rf_wr0_ready,
  output logic [127:0] rf_wr0_data,
  output logic [15:0]  rf_wr0_strb,
  output logic         rf_wr1_valid,
  input  logic         rf_wr1_ready,
  output logic [127:0] rf_wr1_data,
  output logic [15:0]  rf_wr1_strb,
  output logic         rf_wr2_valid,
  input  logic         rf_wr2_ready,
  output logic [127:0] rf_wr2_data,
  output logic [15:0]  rf_wr2_strb,
  output logic         rf_wr3_valid,
  input  logic         rf_wr3_ready,
  output logic [127:0] rf_wr3_data,
  output logic [15:0]  rf_wr3_strb,
  input  logic         rf_rd0_valid,
  output logic         rf_rd0_ready,
  input  logic [127:0] rf_rd0_data,
  input  logic         rf_rd1_valid,
  output logic         rf_rd1_ready,
  input  logic [127:0] rf_rd1_data,
  input  logic         rf_rd2_valid,
  output logic         rf_rd2_ready,
  input  logic [127:0] rf_rd2_data,
  input  logic         rf_rd3_valid,
  output logic         rf_rd3_ready,
  input  logic [127:0] rf_rd3_data,
  input  logic         uop_issue_valid,
  output logic         uop_issue_ready,
  input  logic [63:0]  uop_issue_data,
  output logic         uop_done_valid,
  input  logic         uop_done_ready,
  output logic [63:0]  uop_done_data,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // RESET PIPELINE
  // rst_n is registered at the boundary and reaches every unit through its own
  // register, so all units enter and leave reset at the same edge.
  logic       rst_pin_q;
  logic [3:0] rst_slice_q;
  logic       rst_memory_q;
  logic       rst_sequencer_q;
  logic       rst_exchange_q;
  logic       rst_band_early_q;
  logic       rst_band_q;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
    rst_slice_q <= {4{rst_pin_q}};
    rst_memory_q <= rst_pin_q;
    rst_sequencer_q <= rst_pin_q;
    rst_exchange_q <= rst_pin_q;
    rst_band_early_q <= rst_pin_q;
    rst_band_q <= rst_band_early_q;
  end

  // Top chains are stitched by the flow.
  assign scan_out[11:10] = '0;

  // SEQUENCER
  logic             op_valid;
  logic             op_store;
  logic [47:0]      op_addr;
  logic [7:0]       op_vl;
  logic [1:0]       op_lognf;
  logic [1:0]       op_eew;
  logic             fill_ready;
  logic             fill_pop_next;
  logic             st_credit;
  logic             st_done;
  logic             ev_l2_stall;
  logic [3:0]       wb_pop;
  logic [3:0]       sq_push;
  logic [3:0]       ev_rf_stall;
  logic             band_rd_valid;
  logic [5:0]       band_rd_row;
  logic             band_rd_unzip;
  logic [1:0]       band_rd_eew;
  logic             band_rd_wb;
  logic [3:0][15:0] band_rd_strb;
  logic             band_wr_valid;
  logic [5:0]       band_wr_row;
  logic             band_wr_queue;
  logic             bus_unzip_first;
  logic             bus_unzip_second;
  logic             bus_zip_first;
  logic             bus_zip_second;
  logic [1:0]       bus_eew;
  logic             hold_unzip_first;
  logic             hold_unzip_second;
  logic             hold_zip_first;
  logic             hold_zip_second;
  logic [1:0]       hold_eew;
  logic             store_capture;
  logic             cfg_count_enable;
  logic             cfg_clear;
  logic [5:0]       cfg_stall_write;
  logic [31:0]      cfg_stall_data;
  logic [3:0]       cfg_stall_strobe;
  logic [6:0]       cfg_read_limit;
  logic [31:0]      count_issue;
  logic [31:0]      count_done;
  logic [31:0]      count_l2_req;
  logic [31:0]      count_fill;
  logic [31:0]      count_rf_wr;
  logic [31:0]      count_rf_rd;
  logic [1:0]       status_contexts;
  logic             status_idle;

  sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_sequencer_q),
    .scan_en(scan_en),
    .uop_issue_valid(uop_issue_valid),
    .uop_issue_ready(uop_issue_ready),
    .uop_issue_data(uop_issue_data),
    .uop_done_valid(uop_done_valid),
    .uop_done_ready(uop_done_ready),
    .uop_done_data(uop_done_data),
    .op_valid(op_valid),
    .op_store(op_store),
    .op_addr(op_addr),
    .op_vl(op_vl),
    .op_lognf(op_lognf),
    .op_eew(op_eew),
    .fill_ready(fill_ready),
    .fill_pop_next(fill_pop_next),
    .st_credit(st_credit),
    .st_done(st_done),
    .ev_l2_stall(ev_l2_stall),
    .wb_pop(wb_pop),
    .sq_push(sq_push),
    .ev_rf_stall(ev_rf_stall),
    .band_rd_valid(band_rd_valid),
    .band_rd_row(band_rd_row),
    .band_rd_unzip(band_rd_unzip),
    .band_rd_eew(band_rd_eew),
    .band_rd_wb(band_rd_wb),
    .band_rd_strb(band_rd_strb),
    .band_wr_valid(band_wr_valid),
    .band_wr_row(band_wr_row),
    .band_wr_queue(band_wr_queue),
    .bus_unzip_first(bus_unzip_first),
    .bus_unzip_second(bus_unzip_second),
    .bus_zip_first(bus_zip_first),
    .bus_zip_second(bus_zip_second),
    .bus_eew(bus_eew),
    .hold_unzip_first(hold_unzip_first),
    .hold_unzip_second(hold_unzip_second),
    .hold_zip_first(hold_zip_first),
    .hold_zip_second(hold_zip_second),
    .hold_eew(hold_eew),
    .store_capture(store_capture),
    .cfg_count_enable(cfg_count_enable),
    .cfg_clear(cfg_clear),
    .cfg_stall_write(cfg_stall_write),
    .cfg_stall_data(cfg_stall_data),
    .cfg_stall_strobe(cfg_stall_strobe),
    .count_issue(count_issue),
    .count_done(count_done),
    .count_l2_req(count_l2_req),
    .count_fill(count_fill),
    .count_rf_wr(count_rf_wr),
    .count_rf_rd(count_rf_rd),
    .status_contexts(status_contexts),
    .status_idle(status_idle)
  );

  // BAND GRANT COPIES
  // One copy of the read and write commands per slice, and one fill_pop for the
  // memory port, so the issue loop never drives the band's fan-out.
  logic [3:0]       slice_rd_valid_q;
  logic [3:0][5:0]  slice_rd_row_q;
  logic [3:0]       slice_rd_unzip_q;
  logic [3:0][1:0]  slice_rd_eew_q;
  logic [3:0]       slice_rd_wb_q;
  logic [3:0][15:0] slice_rd_strb_q;
  logic [3:0]       slice_wr_valid_q;
  logic [3:0][5:0]  slice_wr_row_q;
  logic [3:0]       slice_wr_queue_q;
  logic             fill_pop_q;

  always_ff @(posedge clk) begin
    if (!rst_band_early_q || !rst_band_q) begin
      slice_rd_valid_q <= '0;
      slice_wr_valid_q <= '0;
      slice_wr_queue_q <= '0;
      fill_pop_q <= 1'b0;
    end else begin
      slice_rd_valid_q <= {4{band_rd_valid}};
      slice_wr_valid_q <= {4{band_wr_valid}};
      slice_wr_queue_q <= {4{band_wr_queue}};
      fill_pop_q <= fill_pop_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      slice_rd_row_q[l] <= band_rd_row;
      slice_rd_unzip_q[l] <= band_rd_unzip;
      slice_rd_eew_q[l] <= band_rd_eew;
      slice_rd_wb_q[l] <= band_rd_wb;
      slice_rd_strb_q[l] <= band_rd_strb[l];
      slice_wr_row_q[l] <= band_wr_row;
    end
  end

  // EXCHANGE
  logic [3:0][127:0] slice_data;
  logic [3:0][127:0] write_data;
  logic [511:0]      fill_data;
  logic              st_valid;
  logic [511:0]      st_data;

  exchange u_exchange (
    .clk(clk),
    .rst_n(rst_exchange_q),
    .scan_en(scan_en),
    .slice_data(slice_data),
    .fill_data(fill_data),
    .bus_unzip_first(bus_unzip_first),
    .bus_unzip_second(bus_unzip_second),
    .bus_zip_first(bus_zip_first),
    .bus_zip_second(bus_zip_second),
    .bus_eew(bus_eew),
    .hold_unzip_first(hold_unzip_first),
    .hold_unzip_second(hold_unzip_second),
    .hold_zip_first(hold_zip_first),
    .hold_zip_second(hold_zip_second),
    .hold_eew(hold_eew),
    .store_capture(store_capture),
    .write_data(write_data),
    .st_valid(st_valid),
    .st_data(st_data)
  );

  // CONFIGURATION
  lsu_config u_config (
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .scan_en(scan_en),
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
    .axi_rresp(axi_rresp),
    .cfg_count_enable(cfg_count_enable),
    .cfg_clear(cfg_clear),
    .cfg_stall_write(cfg_stall_write),
    .cfg_stall_data(cfg_stall_data),
    .cfg_stall_strobe(cfg_stall_strobe),
    .cfg_read_limit(cfg_read_limit),
    .count_issue(count_issue),
    .count_done(count_done),
    .count_l2_req(count_l2_req),
    .count_fill(count_fill),
    .count_rf_wr(count_rf_wr),
    .count_rf_rd(count_rf_rd),
    .status_contexts(status_contexts),
    .status_idle(status_idle)
  );

  // MEMORY PORT
  memory_port u_memory_port (
    .clk(clk),
    .rst_n(rst_memory_q),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .l2_rd_valid(l2_rd_valid),
    .l2_rd_data(l2_rd_data),
    .l2_rd_credit(l2_rd_credit),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_wdata(l2_req_wdata),
    .l2_req_wmask(l2_req_wmask),
    .op_valid(op_valid),
    .op_store(op_store),
    .op_addr(op_addr),
    .op_vl(op_vl),
    .op_lognf(op_lognf),
    .op_eew(op_eew),
    .fill_ready(fill_ready),
    .fill_pop(fill_pop_q),
    .fill_data(fill_data),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_credit(st_credit),
    .st_done(st_done),
    .cfg_read_limit(cfg_read_limit),
    .ev_l2_stall(ev_l2_stall)
  );

  // LANE SLICES
  lane_slice u_slice0 (
    .clk(clk),
    .rst_n(rst_slice_q[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .rf_wr_valid(rf_wr0_valid),
    .rf_wr_ready(rf_wr0_ready),
    .rf_wr_data(rf_wr0_data),
    .rf_wr_strb(rf_wr0_strb),
    .rf_rd_valid(rf_rd0_valid),
    .rf_rd_ready(rf_rd0_ready),
    .rf_rd_data(rf_rd0_data),
    .rd_valid(slice_rd_valid_q[0]),
    .rd_row(slice_rd_row_q[0]),
    .rd_unzip(slice_rd_unzip_q[0]),
    .rd_eew(slice_rd_eew_q[0]),
    .rd_wb(slice_rd_wb_q[0]),
    .rd_strb(slice_rd_strb_q[0]),
    .wr_valid(slice_wr_valid_q[0]),
    .wr_row(slice_wr_row_q[0]),
    .wr_queue(slice_wr_queue_q[0]),
    .wr_data(write_data[0]),
    .out_data(slice_data[0]),
    .wb_pop(wb_pop[0]),
    .sq_push(sq_push[0]),
    .ev_rf_stall(ev_rf_stall[0])
  );

  lane_slice u_slice1 (
    .clk(clk),
    .rst_n(rst_slice_q[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .rf_wr_valid(rf_wr1_valid),
    .rf_wr_ready(rf_wr1_ready),
    .rf_wr_data(rf_wr1_data),
    .rf_wr_strb(rf_wr1_strb),
    .rf_rd_valid(rf_rd1_valid),
    .rf_rd_ready(rf_rd1_ready),
    .rf_rd_data(rf_rd1_data),
    .rd_valid(slice_rd_valid_q[1]),
    .rd_row(slice_rd_row_q[1]),
    .rd_unzip(slice_rd_unzip_q[1]),
    .rd_eew(slice_rd_eew_q[1]),
    .rd_wb(slice_rd_wb_q[1]),
    .rd_strb(slice_rd_strb_q[1]),
    .wr_valid(slice_wr_valid_q[1]),
    .wr_row(slice_wr_row_q[1]),
    .wr_queue(slice_wr_queue_q[1]),
    .wr_data(write_data[1]),
    .out_data(slice_data[1]),
    .wb_pop(wb_pop[1]),
    .sq_push(sq_push[1]),
    .ev_rf_stall(ev_rf_stall[1])
  );

  lane_slice u_slice2 (
    .clk(clk),
    .rst_n(rst_slice_q[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .rf_wr_valid(rf_wr2_valid),
    .rf_wr_ready(rf_wr2_ready),
    .rf_wr_data(rf_wr2_data),
    .rf_wr_strb(rf_wr2_strb),
    .rf_rd_valid(rf_rd2_valid),
    .rf_rd_ready(rf_rd2_ready),
    .rf_rd_data(rf_rd2_data),
    .rd_valid(slice_rd_valid_q[2]),
    .rd_row(slice_rd_row_q[2]),
    .rd_unzip(slice_rd_unzip_q[2]),
    .rd_eew(slice_rd_eew_q[2]),
    .rd_wb(slice_rd_wb_q[2]),
    .rd_strb(slice_rd_strb_q[2]),
    .wr_valid(slice_wr_valid_q[2]),
    .wr_row(slice_wr_row_q[2]),
    .wr_queue(slice_wr_queue_q[2]),
    .wr_data(write_data[2]),
    .out_data(slice_data[2]),
    .wb_pop(wb_pop[2]),
    .sq_push(sq_push[2]),
    .ev_rf_stall(ev_rf_stall[2])
  );

  lane_slice u_slice3 (
    .clk(clk),
    .rst_n(rst_slice_q[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .rf_wr_valid(rf_wr3_valid),
    .rf_wr_ready(rf_wr3_ready),
    .rf_wr_data(rf_wr3_data),
    .rf_wr_strb(rf_wr3_strb),
    .rf_rd_valid(rf_rd3_valid),
    .rf_rd_ready(rf_rd3_ready),
    .rf_rd_data(rf_rd3_data),
    .rd_valid(slice_rd_valid_q[3]),
    .rd_row(slice_rd_row_q[3]),
    .rd_unzip(slice_rd_unzip_q[3]),
    .rd_eew(slice_rd_eew_q[3]),
    .rd_wb(slice_rd_wb_q[3]),
    .rd_strb(slice_rd_strb_q[3]),
    .wr_valid(slice_wr_valid_q[3]),
    .wr_row(slice_wr_row_q[3]),
    .wr_queue(slice_wr_queue_q[3]),
    .wr_data(write_data[3]),
    .out_data(slice_data[3]),
    .wb_pop(wb_pop[3]),
    .sq_push(sq_push[3]),
    .ev_rf_stall(ev_rf_stall[3])
  );

  // CHECKS
  // Read grant registers load in the cycle after the decision, one copy per slice.
  a_read_grant_loads: assert property (@(posedge clk) disable iff (!rst_band_early_q || !rst_band_q)
    band_rd_valid |=> slice_rd_valid_q == 4'hF && slice_rd_row_q == {4{$past(band_rd_row)}});

  // Write command registers load in the cycle after the band command.
  a_write_grant_loads: assert property (@(posedge clk) disable iff (!rst_band_early_q || !rst_band_q)
    band_wr_valid |=> slice_wr_valid_q == 4'hF && slice_wr_row_q == {4{$past(band_wr_row)}}
                      && slice_wr_queue_q == {4{$past(band_wr_queue)}});

  // The fill grant register loads in the cycle after the decision (D).
  a_fill_pop_loads: assert property (@(posedge clk) disable iff (!rst_band_early_q || !rst_band_q)
    fill_pop_next |=> fill_pop_q);

  // A fill decided at D is written to all four slices by the band command at D+3, with fill_data on the bus.
  a_fill_decision_to_write: assert property (@(posedge clk) disable iff (!rst_band_early_q || !rst_band_q)
    $past(fill_pop_q && rst_band_early_q && rst_band_q, 3) && $past(rst_band_early_q && rst_band_q, 2)
    && $past(rst_band_early_q && rst_band_q)
    |-> slice_wr_valid_q == 4'hF && slice_wr_queue_q == 4'h0 && write_data == fill_data);

endmodule
