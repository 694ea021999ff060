// Descriptors of the micro-ops that move data, in order, with their L2 request dependencies.
module descriptor_queue
  import lsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       op_valid,
  input  logic                       op_store,
  input  logic [47:0]                op_addr,
  input  logic [7:0]                 op_vl,
  input  logic [1:0]                 op_lognf,
  input  logic [1:0]                 op_eew,
  output logic                       read_pick_valid,
  output logic [DESCRIPTOR_BITS-1:0] read_pick_index,
  output logic [41:0]                read_pick_line,
  output logic [4:0]                 read_pick_lines_m1,
  input  logic                       read_take,
  input  logic                       read_done,
  input  logic [DESCRIPTOR_BITS-1:0] read_done_index,
  output logic                       fill_pick_valid,
  output logic [DESCRIPTOR_BITS-1:0] fill_pick_index,
  output logic [5:0]                 fill_pick_offset,
  output logic [4:0]                 fill_pick_lines_m1,
  output logic [3:0]                 fill_pick_rows_m1,
  input  logic                       fill_take,
  input  logic                       fill_done,
  input  logic [DESCRIPTOR_BITS-1:0] fill_done_index,
  output logic                       store_pick_valid,
  output logic [DESCRIPTOR_BITS-1:0] store_pick_index,
  output logic [41:0]                store_pick_line,
  output logic [5:0]                 store_pick_offset,
  output logic [4:0]                 store_pick_lines_m1,
  output logic [3:0]                 store_pick_rows_m1,
  output logic [5:0]                 store_pick_last_offset,
  input  logic                       store_take,
  input  logic                       write_done,
  input  logic [DESCRIPTOR_BITS-1:0] write_done_index,
  output logic [DESCRIPTORS-1:0]     issue_ready
);

  typedef logic [DESCRIPTOR_BITS-1:0] index_t;
  typedef logic [DESCRIPTORS-1:0]     entries_t;

  function automatic index_t after(input index_t index);
    return (index == index_t'(DESCRIPTORS - 1)) ? index_t'(0) : index + index_t'(1);
  endfunction

  // The oldest candidate as a one-hot vector: the lowest one at or after the head, else the lowest one.
  function automatic entries_t oldest(input entries_t candidates, input entries_t from_head);
    entries_t upper;
    entries_t upper_first;
    entries_t lower_first;
    upper = candidates & from_head;
    upper_first = upper & ~(upper - entries_t'(1));
    lower_first = candidates & ~(candidates - entries_t'(1));
    return (upper != '0) ? upper_first : lower_first;
  endfunction

  function automatic index_t encode(input entries_t one_hot);
    index_t index;
    index = '0;
    for (int e = 0; e < DESCRIPTORS; e++) begin
      index = index | (one_hot[e] ? index_t'(e) : index_t'(0));
    end
    return index;
  endfunction

  function automatic entries_t decode(input index_t index);
    entries_t one_hot;
    for (int e = 0; e < DESCRIPTORS; e++) begin
      one_hot[e] = (index == index_t'(e));
    end
    return one_hot;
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
  logic [42:0] push_end_q;             // last line touched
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
    push_end_q <= {1'b0, op_addr_q[47:6]} + 43'(end_byte[10:6]);
    push_offset_q <= op_addr_q[5:0];
    push_lines_m1_q <= end_byte[10:6];
    push_rows_m1_q <= access_last[9:6];
    push_last_offset_q <= end_byte[5:0];
  end

  // QUEUE POINTERS
  index_t   head_q;
  index_t   tail_q;
  entries_t head_one_hot;
  entries_t from_head;
  entries_t entry_valid_q;
  entries_t entry_done;
  entries_t push_here;
  logic     pop;

  assign head_one_hot = decode(head_q);

  for (genvar e = 0; e < DESCRIPTORS; e++) begin : g_from_head
    assign from_head[e] = index_t'(e) >= head_q;
  end

  assign pop = (entry_valid_q & entry_done & head_one_hot) != '0;
  assign push_here = push_valid_q ? decode(tail_q) : '0;

  // ENTRY FIELDS
  entries_t    entry_store;
  logic [41:0] entry_line [DESCRIPTORS];
  logic [42:0] entry_end [DESCRIPTORS];
  logic [5:0]  entry_offset [DESCRIPTORS];
  logic [4:0]  entry_lines_m1 [DESCRIPTORS];
  logic [3:0]  entry_rows_m1 [DESCRIPTORS];
  logic [5:0]  entry_last_offset [DESCRIPTORS];

  for (genvar e = 0; e < DESCRIPTORS; e++) begin : g_entry
    logic        entry_clk;
    logic        store_q;
    logic [41:0] line_q;
    logic [42:0] end_q;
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
      end_q <= push_end_q;
      offset_q <= push_offset_q;
      lines_m1_q <= push_lines_m1_q;
      rows_m1_q <= push_rows_m1_q;
      last_offset_q <= push_last_offset_q;
    end

    assign entry_store[e] = store_q;
    assign entry_line[e] = line_q;
    assign entry_end[e] = end_q;
    assign entry_offset[e] = offset_q;
    assign entry_lines_m1[e] = lines_m1_q;
    assign entry_rows_m1[e] = rows_m1_q;
    assign entry_last_offset[e] = last_offset_q;
  end

  // ENTRY STATE
  entries_t read_taken_q;
  entries_t fill_taken_q;
  entries_t store_taken_q;
  entries_t issued_q;
  entries_t filled_q;
  entries_t wait_q [DESCRIPTORS];      // older entries whose requests must go first
  entries_t issued_now;
  entries_t filled_now;
  entries_t read_pick;
  entries_t fill_pick;
  entries_t store_pick;

  assign issued_now = (read_done ? decode(read_done_index) : '0) | (write_done ? decode(write_done_index) : '0);
  assign filled_now = fill_done ? decode(fill_done_index) : '0;

  for (genvar e = 0; e < DESCRIPTORS; e++) begin : g_state
    assign entry_done[e] = entry_store[e] ? issued_q[e] : filled_q[e];
    assign issue_ready[e] = (wait_q[e] == '0);
  end

  // REQUEST ORDER
  // A new load waits for older stores with unissued writes to a line it touches, and a new
  // store waits for every older entry with unissued requests.
  entries_t overlap;
  entries_t pending;
  entries_t push_wait;

  for (genvar e = 0; e < DESCRIPTORS; e++) begin : g_order
    assign overlap[e] = ({1'b0, push_line_q} <= entry_end[e]) & ({1'b0, entry_line[e]} <= push_end_q);
  end

  assign pending = entry_valid_q & ~issued_q & ~issued_now;
  assign push_wait = pending & (push_store_q ? '1 : (entry_store & overlap));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= '0;
      tail_q <= '0;
      entry_valid_q <= '0;
    end else begin
      if (pop) begin
        head_q <= after(head_q);
      end
      if (push_valid_q) begin
        tail_q <= after(tail_q);
      end
      entry_valid_q <= (entry_valid_q & ~(pop ? head_one_hot : '0)) | push_here;
    end
  end

  always_ff @(posedge clk) begin
    read_taken_q <= ~push_here & (read_taken_q | (read_take ? read_pick : '0));
    fill_taken_q <= ~push_here & (fill_taken_q | (fill_take ? fill_pick : '0));
    store_taken_q <= ~push_here & (store_taken_q | (store_take ? store_pick : '0));
    issued_q <= ~push_here & (issued_q | issued_now);
    filled_q <= ~push_here & (filled_q | filled_now);
    for (int e = 0; e < DESCRIPTORS; e++) begin
      wait_q[e] <= push_here[e] ? push_wait : wait_q[e] & ~issued_now;
    end
  end

  // OLDEST ENTRY FOR EACH ENGINE
  entries_t read_candidates;
  entries_t fill_candidates;
  entries_t store_candidates;

  assign read_candidates = entry_valid_q & ~entry_store & ~read_taken_q;
  assign fill_candidates = entry_valid_q & ~entry_store & ~fill_taken_q;
  assign store_candidates = entry_valid_q & entry_store & ~store_taken_q;

  assign read_pick = oldest(read_candidates, from_head);
  assign fill_pick = oldest(fill_candidates, from_head);
  assign store_pick = oldest(store_candidates, from_head);

  assign read_pick_valid = read_candidates != '0;
  assign read_pick_index = encode(read_pick);
  assign fill_pick_valid = fill_candidates != '0;
  assign fill_pick_index = encode(fill_pick);
  assign store_pick_valid = store_candidates != '0;
  assign store_pick_index = encode(store_pick);

  // PICKED FIELDS
  // Each pick is one-hot, so the fields are an AND-OR of the entries.
  always_comb begin
    read_pick_line = '0;
    read_pick_lines_m1 = '0;
    fill_pick_offset = '0;
    fill_pick_lines_m1 = '0;
    fill_pick_rows_m1 = '0;
    store_pick_line = '0;
    store_pick_offset = '0;
    store_pick_lines_m1 = '0;
    store_pick_rows_m1 = '0;
    store_pick_last_offset = '0;
    for (int e = 0; e < DESCRIPTORS; e++) begin
      read_pick_line = read_pick_line | (entry_line[e] & {42{read_pick[e]}});
      read_pick_lines_m1 = read_pick_lines_m1 | (entry_lines_m1[e] & {5{read_pick[e]}});
      fill_pick_offset = fill_pick_offset | (entry_offset[e] & {6{fill_pick[e]}});
      fill_pick_lines_m1 = fill_pick_lines_m1 | (entry_lines_m1[e] & {5{fill_pick[e]}});
      fill_pick_rows_m1 = fill_pick_rows_m1 | (entry_rows_m1[e] & {4{fill_pick[e]}});
      store_pick_line = store_pick_line | (entry_line[e] & {42{store_pick[e]}});
      store_pick_offset = store_pick_offset | (entry_offset[e] & {6{store_pick[e]}});
      store_pick_lines_m1 = store_pick_lines_m1 | (entry_lines_m1[e] & {5{store_pick[e]}});
      store_pick_rows_m1 = store_pick_rows_m1 | (entry_rows_m1[e] & {4{store_pick[e]}});
      store_pick_last_offset = store_pick_last_offset | (entry_last_offset[e] & {6{store_pick[e]}});
    end
  end

endmodule
