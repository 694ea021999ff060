// Descriptors of the micro-ops that move data, in order, with their L2 request dependencies.
module descriptor_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_store,
  input  logic [47:0] op_addr,
  input  logic [7:0]  op_vl,
  input  logic [1:0]  op_lognf,
  input  logic [1:0]  op_eew,
  output logic        read_pick_valid,
  output logic [1:0]  read_pick_index,
  output logic [41:0] read_pick_line,
  output logic [4:0]  read_pick_lines_m1,
  input  logic        read_take,
  input  logic        read_done,
  input  logic [1:0]  read_done_index,
  output logic        fill_pick_valid,
  output logic [1:0]  fill_pick_index,
  output logic [5:0]  fill_pick_offset,
  output logic [4:0]  fill_pick_lines_m1,
  output logic [3:0]  fill_pick_rows_m1,
  input  logic        fill_take,
  input  logic        fill_done,
  input  logic [1:0]  fill_done_index,
  output logic        store_pick_valid,
  output logic [1:0]  store_pick_index,
  output logic [41:0] store_pick_line,
  output logic [5:0]  store_pick_offset,
  output logic [4:0]  store_pick_lines_m1,
  output logic [3:0]  store_pick_rows_m1,
  output logic [5:0]  store_pick_last_offset,
  input  logic        store_take,
  input  logic        write_done,
  input  logic [1:0]  write_done_index,
  output logic [2:0]  issue_ready
);

  function automatic logic [1:0] after(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic [1:0] oldest(input logic [2:0] candidates, input logic [1:0] head);
    case (head)
      2'd0: return candidates[0] ? 2'd0 : candidates[1] ? 2'd1 : 2'd2;
      2'd1: return candidates[1] ? 2'd1 : candidates[2] ? 2'd2 : 2'd0;
      default: return candidates[2] ? 2'd2 : candidates[0] ? 2'd0 : 2'd1;
    endcase
  endfunction

  function automatic logic bit_at(input logic [2:0] bits, input logic [1:0] index);
    case (index)
      2'd0: return bits[0];
      2'd1: return bits[1];
      default: return bits[2];
    endcase
  endfunction

  // INPUT REGISTER
  logic        op_valid_q;
  logic        op_store_q;
  logic [47:0] op_addr_q;
  logic [7:0]  op_vl_q;
  logic [1:0]  op_lognf_q;
  logic [1:0]  op_eew_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
    end
  end

  // Sampled every cycle, so op_valid reaches nothing but op_valid_q.
  always_ff @(posedge clk) begin
    op_store_q <= op_store;
    op_addr_q <= op_addr;
    op_vl_q <= op_vl;
    op_lognf_q <= op_lognf;
    op_eew_q <= op_eew;
  end

  // ACCESS SIZE
  // A vl above VLMAX (1024 bits per field) is taken as VLMAX, so a field is at most 128 bytes.
  logic [7:0]  vl_limit;
  logic [7:0]  vl_used;
  logic [7:0]  field_bytes;
  logic [10:0] access_bytes;
  logic [9:0]  access_last;
  logic [10:0] end_byte;

  assign vl_limit = 8'd128 >> op_eew_q;
  assign vl_used = (op_vl_q > vl_limit) ? vl_limit : op_vl_q;
  assign field_bytes = vl_used << op_eew_q;
  assign access_bytes = {3'b000, field_bytes} << op_lognf_q;
  assign access_last = 10'(access_bytes - 11'd1);
  assign end_byte = {1'b0, access_last} + {5'b00000, op_addr_q[5:0]};

  // PUSH REGISTER
  logic        push_valid_q;
  logic        push_store_q;
  logic [41:0] push_line_q;
  logic [5:0]  push_offset_q;
  logic [4:0]  push_lines_m1_q;
  logic [3:0]  push_rows_m1_q;
  logic [5:0]  push_last_offset_q;
  logic        push_clk;

  clock_gate u_push_gate (
    .clk(clk),
    .enable(op_valid_q | ~reset_n),
    .test_enable(scan_en),
    .gated_clk(push_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid_q <= 1'b0;
    end else begin
      push_valid_q <= op_valid_q;
    end
  end

  always_ff @(posedge push_clk) begin
    push_store_q <= op_store_q;
    push_line_q <= op_addr_q[47:6];
    push_offset_q <= op_addr_q[5:0];
    push_lines_m1_q <= end_byte[10:6];
    push_rows_m1_q <= access_last[9:6];
    push_last_offset_q <= end_byte[5:0];
  end

  // QUEUE POINTERS
  logic [1:0] head_q;
  logic [1:0] count_q;
  logic [1:0] tail;
  logic [2:0] entry_valid_q;
  logic [2:0] entry_done;
  logic [2:0] push_here;
  logic       pop;

  always_comb begin
    tail = head_q;
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < count_q) begin
        tail = after(tail);
      end
    end
  end

  assign pop = bit_at(entry_valid_q & entry_done, head_q);

  for (genvar e = 0; e < 3; e++) begin : g_push_here
    assign push_here[e] = push_valid_q & (tail == 2'(e));
  end

  // ENTRY FIELDS
  logic [2:0]  entry_store;
  logic [41:0] entry_line [3];
  logic [5:0]  entry_offset [3];
  logic [4:0]  entry_lines_m1 [3];
  logic [3:0]  entry_rows_m1 [3];
  logic [5:0]  entry_last_offset [3];

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic        entry_clk;
    logic        store_q;
    logic [41:0] line_q;
    logic [5:0]  offset_q;
    logic [4:0]  lines_m1_q;
    logic [3:0]  rows_m1_q;
    logic [5:0]  last_offset_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(push_here[e] | ~reset_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      store_q <= push_store_q;
      line_q <= push_line_q;
      offset_q <= push_offset_q;
      lines_m1_q <= push_lines_m1_q;
      rows_m1_q <= push_rows_m1_q;
      last_offset_q <= push_last_offset_q;
    end

    assign entry_store[e] = store_q;
    assign entry_line[e] = line_q;
    assign entry_offset[e] = offset_q;
    assign entry_lines_m1[e] = lines_m1_q;
    assign entry_rows_m1[e] = rows_m1_q;
    assign entry_last_offset[e] = last_offset_q;
  end

  // ENTRY STATE
  logic [2:0] read_taken_q;
  logic [2:0] fill_taken_q;
  logic [2:0] store_taken_q;
  logic [2:0] issued_q;
  logic [2:0] filled_q;
  logic [2:0] wait_q [3];
  logic [2:0] issued_now;
  logic [2:0] filled_now;
  logic [2:0] read_taken_now;
  logic [2:0] fill_taken_now;
  logic [2:0] store_taken_now;

  for (genvar e = 0; e < 3; e++) begin : g_state
    assign issued_now[e] = (read_done & (read_done_index == 2'(e))) | (write_done & (write_done_index == 2'(e)));
    assign filled_now[e] = fill_done & (fill_done_index == 2'(e));
    assign read_taken_now[e] = read_take & (read_pick_index == 2'(e));
    assign fill_taken_now[e] = fill_take & (fill_pick_index == 2'(e));
    assign store_taken_now[e] = store_take & (store_pick_index == 2'(e));
    assign entry_done[e] = entry_store[e] ? issued_q[e] : filled_q[e];
    assign issue_ready[e] = (wait_q[e] == 3'b000);
  end

  // REQUEST ORDER
  // A new load waits for older stores with unissued writes to a line it touches, and a new
  // store waits for every older entry with unissued requests.
  logic [2:0] overlap;
  logic [2:0] pending;
  logic [2:0] push_wait;

  for (genvar e = 0; e < 3; e++) begin : g_order
    assign overlap[e] = ({1'b0, push_line_q} <= {1'b0, entry_line[e]} + 43'(entry_lines_m1[e])) & ({1'b0, entry_line[e]} <= {1'b0, push_line_q} + 43'(push_lines_m1_q));
    assign pending[e] = entry_valid_q[e] & ~issued_q[e] & ~issued_now[e];
    assign push_wait[e] = pending[e] & (push_store_q | (entry_store[e] & overlap[e]));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= 2'd0;
      count_q <= 2'd0;
      entry_valid_q <= 3'b000;
    end else begin
      if (pop) begin
        head_q <= after(head_q);
      end
      for (int e = 0; e < 3; e++) begin
        if (push_here[e]) begin
          entry_valid_q[e] <= 1'b1;
        end else if (pop & (head_q == 2'(e))) begin
          entry_valid_q[e] <= 1'b0;
        end
      end
      count_q <= count_q + 2'(push_valid_q) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      read_taken_q[e] <= push_here[e] ? 1'b0 : read_taken_q[e] | read_taken_now[e];
      fill_taken_q[e] <= push_here[e] ? 1'b0 : fill_taken_q[e] | fill_taken_now[e];
      store_taken_q[e] <= push_here[e] ? 1'b0 : store_taken_q[e] | store_taken_now[e];
      issued_q[e] <= push_here[e] ? 1'b0 : issued_q[e] | issued_now[e];
      filled_q[e] <= push_here[e] ? 1'b0 : filled_q[e] | filled_now[e];
      wait_q[e] <= push_here[e] ? push_wait : wait_q[e] & ~issued_now;
    end
  end

  // OLDEST ENTRY FOR EACH ENGINE
  logic [2:0] read_candidates;
  logic [2:0] fill_candidates;
  logic [2:0] store_candidates;

  assign read_candidates = entry_valid_q & ~entry_store & ~read_taken_q;
  assign fill_candidates = entry_valid_q & ~entry_store & ~fill_taken_q;
  assign store_candidates = entry_valid_q & entry_store & ~store_taken_q;

  assign read_pick_valid = |read_candidates;
  assign read_pick_index = oldest(read_candidates, head_q);
  assign fill_pick_valid = |fill_candidates;
  assign fill_pick_index = oldest(fill_candidates, head_q);
  assign store_pick_valid = |store_candidates;
  assign store_pick_index = oldest(store_candidates, head_q);

  always_comb begin
    case (read_pick_index)
      2'd0: begin
        read_pick_line = entry_line[0];
        read_pick_lines_m1 = entry_lines_m1[0];
      end
      2'd1: begin
        read_pick_line = entry_line[1];
        read_pick_lines_m1 = entry_lines_m1[1];
      end
      default: begin
        read_pick_line = entry_line[2];
        read_pick_lines_m1 = entry_lines_m1[2];
      end
    endcase
  end

  always_comb begin
    case (fill_pick_index)
      2'd0: begin
        fill_pick_offset = entry_offset[0];
        fill_pick_lines_m1 = entry_lines_m1[0];
        fill_pick_rows_m1 = entry_rows_m1[0];
      end
      2'd1: begin
        fill_pick_offset = entry_offset[1];
        fill_pick_lines_m1 = entry_lines_m1[1];
        fill_pick_rows_m1 = entry_rows_m1[1];
      end
      default: begin
        fill_pick_offset = entry_offset[2];
        fill_pick_lines_m1 = entry_lines_m1[2];
        fill_pick_rows_m1 = entry_rows_m1[2];
      end
    endcase
  end

  always_comb begin
    case (store_pick_index)
      2'd0: begin
        store_pick_line = entry_line[0];
        store_pick_offset = entry_offset[0];
        store_pick_lines_m1 = entry_lines_m1[0];
        store_pick_rows_m1 = entry_rows_m1[0];
        store_pick_last_offset = entry_last_offset[0];
      end
      2'd1: begin
        store_pick_line = entry_line[1];
        store_pick_offset = entry_offset[1];
        store_pick_lines_m1 = entry_lines_m1[1];
        store_pick_rows_m1 = entry_rows_m1[1];
        store_pick_last_offset = entry_last_offset[1];
      end
      default: begin
        store_pick_line = entry_line[2];
        store_pick_offset = entry_offset[2];
        store_pick_lines_m1 = entry_lines_m1[2];
        store_pick_rows_m1 = entry_rows_m1[2];
        store_pick_last_offset = entry_last_offset[2];
      end
    endcase
  end

endmodule
