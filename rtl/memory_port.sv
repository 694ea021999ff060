// Memory port partition: L2 lines to aligned fill rows, store rows to masked L2 writes.
module memory_port
  import lsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,
  input  logic         l2_rd_valid,
  input  logic [511:0] l2_rd_data,
  output logic         l2_rd_credit,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [41:0]  l2_req_addr,
  output logic [511:0] l2_req_wdata,
  output logic [63:0]  l2_req_wmask,
  input  logic         op_valid,
  input  logic         op_store,
  input  logic [47:0]  op_addr,
  input  logic [7:0]   op_vl,
  input  logic [1:0]   op_lognf,
  input  logic [1:0]   op_eew,
  output logic         fill_ready,
  input  logic         fill_pop,
  output logic [511:0] fill_data,
  input  logic         st_valid,
  input  logic [511:0] st_data,
  output logic         st_credit,
  output logic         st_done,
  input  logic [6:0]   cfg_read_limit,
  output logic         ev_l2_stall
);

  // RESET
  // Valid, ready and credit registers are held clear while either reset is low, so they
  // fall a cycle before the logic enters reset and rise only after it has left it.
  logic rst_early_n;
  logic rst_q_n;
  logic port_enable;

  assign rst_early_n = rst_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_early_n;
  end

  assign port_enable = rst_early_n & rst_q_n;

  // SCAN
  // The flow stitches the chains, so scan_in is left unread here.
  assign scan_out = 2'b00;

  // DESCRIPTOR QUEUE
  logic                       read_pick_valid;
  logic [DESCRIPTOR_BITS-1:0] read_pick_index;
  logic [41:0]                read_pick_line;
  logic [4:0]                 read_pick_lines_m1;
  logic                       read_take;
  logic                       read_done;
  logic [DESCRIPTOR_BITS-1:0] read_done_index;
  logic                       fill_pick_valid;
  logic [DESCRIPTOR_BITS-1:0] fill_pick_index;
  logic [5:0]                 fill_pick_offset;
  logic [4:0]                 fill_pick_lines_m1;
  logic [3:0]                 fill_pick_rows_m1;
  logic                       fill_take;
  logic                       fill_done;
  logic [DESCRIPTOR_BITS-1:0] fill_done_index;
  logic                       store_pick_valid;
  logic [DESCRIPTOR_BITS-1:0] store_pick_index;
  logic [41:0]                store_pick_line;
  logic [5:0]                 store_pick_offset;
  logic [4:0]                 store_pick_lines_m1;
  logic [3:0]                 store_pick_rows_m1;
  logic [5:0]                 store_pick_last_offset;
  logic                       store_take;
  logic                       write_done;
  logic [DESCRIPTOR_BITS-1:0] write_done_index;
  logic [DESCRIPTORS-1:0]     issue_ready;

  descriptor_queue u_queue (
    .clk(clk),
    .reset_n(rst_q_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_store(op_store),
    .op_addr(op_addr),
    .op_vl(op_vl),
    .op_lognf(op_lognf),
    .op_eew(op_eew),
    .read_pick_valid(read_pick_valid),
    .read_pick_index(read_pick_index),
    .read_pick_line(read_pick_line),
    .read_pick_lines_m1(read_pick_lines_m1),
    .read_take(read_take),
    .read_done(read_done),
    .read_done_index(read_done_index),
    .fill_pick_valid(fill_pick_valid),
    .fill_pick_index(fill_pick_index),
    .fill_pick_offset(fill_pick_offset),
    .fill_pick_lines_m1(fill_pick_lines_m1),
    .fill_pick_rows_m1(fill_pick_rows_m1),
    .fill_take(fill_take),
    .fill_done(fill_done),
    .fill_done_index(fill_done_index),
    .store_pick_valid(store_pick_valid),
    .store_pick_index(store_pick_index),
    .store_pick_line(store_pick_line),
    .store_pick_offset(store_pick_offset),
    .store_pick_lines_m1(store_pick_lines_m1),
    .store_pick_rows_m1(store_pick_rows_m1),
    .store_pick_last_offset(store_pick_last_offset),
    .store_take(store_take),
    .write_done(write_done),
    .write_done_index(write_done_index),
    .issue_ready(issue_ready)
  );

  // LOAD PATH
  logic         line_valid;
  logic         slot_release;
  logic         row_valid;
  logic [511:0] row_data;

  fill_aligner u_fill (
    .clk(clk),
    .reset_n(rst_q_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .l2_rd_valid(l2_rd_valid),
    .l2_rd_data(l2_rd_data),
    .pick_valid(fill_pick_valid),
    .pick_index(fill_pick_index),
    .pick_offset(fill_pick_offset),
    .pick_lines_m1(fill_pick_lines_m1),
    .pick_rows_m1(fill_pick_rows_m1),
    .take(fill_take),
    .done(fill_done),
    .done_index(fill_done_index),
    .line_valid(line_valid),
    .slot_release(slot_release),
    .fill_ready(fill_ready),
    .row_valid(row_valid),
    .row_data(row_data)
  );

  line_buffer u_line_buffer (
    .clk(clk),
    .reset_n(rst_q_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .write_valid(row_valid),
    .write_data(row_data),
    .slot_release(slot_release),
    .fill_pop(fill_pop),
    .fill_data(fill_data),
    .l2_rd_credit(l2_rd_credit)
  );

  // STORE PATH
  logic                       write_valid;
  logic [DESCRIPTOR_BITS-1:0] write_index;
  logic [41:0]                write_line;
  logic [511:0]               write_data;
  logic [63:0]                write_mask;
  logic                       write_last;
  logic                       write_accept;

  store_aligner u_store (
    .clk(clk),
    .reset_n(rst_q_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_credit(st_credit),
    .pick_valid(store_pick_valid),
    .pick_index(store_pick_index),
    .pick_line(store_pick_line),
    .pick_offset(store_pick_offset),
    .pick_lines_m1(store_pick_lines_m1),
    .pick_rows_m1(store_pick_rows_m1),
    .pick_last_offset(store_pick_last_offset),
    .take(store_take),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_line(write_line),
    .write_data(write_data),
    .write_mask(write_mask),
    .write_last(write_last),
    .write_accept(write_accept)
  );

  // L2 REQUESTS
  l2_request_engine u_request (
    .clk(clk),
    .reset_n(rst_q_n),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .cfg_read_limit(cfg_read_limit),
    .pick_valid(read_pick_valid),
    .pick_index(read_pick_index),
    .pick_line(read_pick_line),
    .pick_lines_m1(read_pick_lines_m1),
    .take(read_take),
    .issue_ready(issue_ready),
    .read_done(read_done),
    .read_done_index(read_done_index),
    .line_returned(line_valid),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_line(write_line),
    .write_data(write_data),
    .write_mask(write_mask),
    .write_last(write_last),
    .write_accept(write_accept),
    .write_done(write_done),
    .write_done_index(write_done_index),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_wdata(l2_req_wdata),
    .l2_req_wmask(l2_req_wmask),
    .st_done(st_done),
    .ev_l2_stall(ev_l2_stall)
  );

endmodule
