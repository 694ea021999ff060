// L2 request channel: load reads, store writes, their order and the request register.
module l2_request_engine
  import lsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       port_enable,
  input  logic                       scan_en,
  input  logic [6:0]                 cfg_read_limit,
  input  logic                       pick_valid,
  input  logic [DESCRIPTOR_BITS-1:0] pick_index,
  input  logic [41:0]                pick_line,
  input  logic [4:0]                 pick_lines_m1,
  output logic                       take,
  input  logic [DESCRIPTORS-1:0]     issue_ready,
  output logic                       read_done,
  output logic [DESCRIPTOR_BITS-1:0] read_done_index,
  input  logic                       line_returned,
  input  logic                       write_valid,
  input  logic [DESCRIPTOR_BITS-1:0] write_index,
  input  logic [41:0]                write_line,
  input  logic [511:0]               write_data,
  input  logic [63:0]                write_mask,
  input  logic                       write_last,
  output logic                       write_accept,
  output logic                       write_done,
  output logic [DESCRIPTOR_BITS-1:0] write_done_index,
  output logic                       l2_req_valid,
  input  logic                       l2_req_ready,
  output logic                       l2_req_write,
  output logic [41:0]                l2_req_addr,
  output logic [511:0]               l2_req_wdata,
  output logic [63:0]                l2_req_wmask,
  output logic                       st_done,
  output logic                       ev_l2_stall
);

  function automatic logic entry_ready(input logic [DESCRIPTORS-1:0] ready, input logic [DESCRIPTOR_BITS-1:0] index);
    logic result;
    result = 1'b0;
    for (int e = 0; e < DESCRIPTORS; e++) begin
      result = result | (ready[e] & (index == DESCRIPTOR_BITS'(e)));
    end
    return result;
  endfunction

  // READ LIMIT
  logic [6:0] limit_input_q;
  logic [6:0] limit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      limit_input_q <= 7'd64;
      limit_q <= 7'd64;
    end else begin
      limit_input_q <= cfg_read_limit;
      if (limit_input_q == 7'd0) begin
        limit_q <= 7'd1;
      end else if (limit_input_q > 7'd64) begin
        limit_q <= 7'd64;
      end else begin
        limit_q <= limit_input_q;
      end
    end
  end

  // READ STREAM
  // An idle stream sends the first read of the oldest waiting load straight from the queue,
  // to save a cycle at the start of each load.
  logic                       read_active_q;
  logic [DESCRIPTOR_BITS-1:0] read_index_q;
  logic [41:0]                read_line_q;
  logic [4:0]                 read_left_q; // lines after the current one
  logic [6:0]                 outstanding_q;
  logic                       read_start;
  logic [DESCRIPTOR_BITS-1:0] read_index;
  logic [41:0]                read_line;
  logic                       read_last;
  logic                       read_go;
  logic                       write_go;
  logic                       accept;
  logic                       read_accept;
  logic                       advance;
  logic                       load_pick;   // the taken load still has its first read to send
  logic                       next_valid_q;

  assign read_start = ~read_active_q & pick_valid;
  assign read_index = read_active_q ? read_index_q : pick_index;
  assign read_line = read_active_q ? read_line_q : pick_line;
  assign read_last = read_active_q ? (read_left_q == 5'd0) : (pick_lines_m1 == 5'd0);
  assign read_go = (read_active_q | pick_valid) & entry_ready(issue_ready, read_index) & (outstanding_q < limit_q);
  assign write_go = write_valid & entry_ready(issue_ready, write_index);
  assign accept = (read_go | write_go) & ~next_valid_q;
  assign write_accept = accept & write_go;
  assign read_accept = accept & ~write_go;
  assign read_done = read_accept & read_last;
  assign read_done_index = read_index;
  assign write_done = write_accept & write_last;
  assign write_done_index = write_index;
  assign advance = ~read_active_q | read_done;
  assign take = advance & pick_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_active_q <= 1'b0;
      outstanding_q <= 7'd0;
    end else begin
      if (advance) begin
        read_active_q <= pick_valid & ~(read_start & read_done);
      end
      outstanding_q <= outstanding_q + 7'(read_accept) - 7'(line_returned);
    end
  end

  assign load_pick = take & ~(read_start & read_accept);

  always_ff @(posedge clk) begin
    if (take) begin
      read_index_q <= pick_index;
    end
    if (load_pick) begin
      read_line_q <= pick_line;
      read_left_q <= pick_lines_m1;
    end else if (read_accept) begin
      read_line_q <= read_line + 42'd1;
      read_left_q <= (read_active_q ? read_left_q : pick_lines_m1) - 5'd1;
    end
  end

  // REQUEST REGISTER AND SKID
  // A request is accepted only while the skid register is empty, so l2_req_ready reaches
  // nothing but the load enables of the two registers. Both outcomes of each enable are
  // prepared from the state, and l2_req_ready only selects between them.
  logic         out_valid_q;
  logic         out_write_q;
  logic         out_last_q;
  logic [41:0]  out_line_q;
  logic [63:0]  out_mask_q;
  logic [511:0] out_data_q;
  logic         next_write_q;
  logic         next_last_q;
  logic [41:0]  next_line_q;
  logic [63:0]  next_mask_q;
  logic [41:0]  request_line;
  logic         request_any;
  logic         out_enable;
  logic         next_enable;
  logic         out_control_clk;
  logic         next_control_clk;

  assign request_line = write_go ? write_line : read_line;
  assign request_any = next_valid_q | accept;
  assign out_enable = l2_req_ready ? (request_any | ~reset_n) : ((~out_valid_q & request_any) | ~reset_n);
  assign next_enable = l2_req_ready ? ~reset_n : ((out_valid_q & accept) | ~reset_n);

  always_ff @(posedge clk) begin
    if (!port_enable) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= l2_req_ready ? request_any : (out_valid_q | request_any);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid_q <= 1'b0;
    end else begin
      next_valid_q <= ~l2_req_ready & out_valid_q & request_any;
    end
  end

  clock_gate u_out_control_gate (
    .clk(clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_control_clk)
  );

  always_ff @(posedge out_control_clk) begin
    if (!reset_n) begin
      out_write_q <= 1'b0;
      out_last_q <= 1'b0;
      out_line_q <= 42'd0;
      out_mask_q <= 64'd0;
    end else if (next_valid_q) begin
      out_write_q <= next_write_q;
      out_last_q <= next_last_q;
      out_line_q <= next_line_q;
      out_mask_q <= next_mask_q;
    end else begin
      out_write_q <= write_go;
      out_last_q <= write_last;
      out_line_q <= request_line;
      out_mask_q <= write_mask;
    end
  end

  clock_gate u_next_control_gate (
    .clk(clk),
    .enable(next_enable),
    .test_enable(scan_en),
    .gated_clk(next_control_clk)
  );

  always_ff @(posedge next_control_clk) begin
    next_write_q <= write_go;
    next_last_q <= write_last;
    next_line_q <= request_line;
    next_mask_q <= write_mask;
  end

  for (genvar g = 0; g < 8; g++) begin : g_data
    logic        out_clk;
    logic        next_clk;
    logic [63:0] out_group_q;
    logic [63:0] next_group_q;

    clock_gate u_out_gate (
      .clk(clk),
      .enable(out_enable),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    clock_gate u_next_gate (
      .clk(clk),
      .enable(next_enable),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge out_clk) begin
      out_group_q <= next_valid_q ? next_group_q : write_data[64*g +: 64];
    end

    always_ff @(posedge next_clk) begin
      next_group_q <= write_data[64*g +: 64];
    end

    assign out_data_q[64*g +: 64] = out_group_q;
  end

  assign l2_req_valid = out_valid_q;
  assign l2_req_write = out_write_q;
  assign l2_req_addr = out_line_q;
  assign l2_req_wmask = out_mask_q;
  assign l2_req_wdata = out_data_q;

  // DONE AND STALL EVENTS
  logic st_done_q;
  logic ev_l2_stall_q;
  logic last_write_out;

  assign last_write_out = out_valid_q & out_write_q & out_last_q;

  always_ff @(posedge clk) begin
    st_done_q <= port_enable & l2_req_ready & last_write_out;
    ev_l2_stall_q <= port_enable & out_valid_q & ~l2_req_ready;
  end

  assign st_done = st_done_q;
  assign ev_l2_stall = ev_l2_stall_q;

endmodule
