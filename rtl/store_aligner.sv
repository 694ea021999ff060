// Store-row buffer and the alignment of store rows into masked L2 line writes.
module store_aligner
  import lsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       port_enable,
  input  logic                       scan_en,
  input  logic                       st_valid,
  input  logic [511:0]               st_data,
  output logic                       st_credit,
  input  logic                       pick_valid,
  input  logic [DESCRIPTOR_BITS-1:0] pick_index,
  input  logic [41:0]                pick_line,
  input  logic [5:0]                 pick_offset,
  input  logic [4:0]                 pick_lines_m1,
  input  logic [3:0]                 pick_rows_m1,
  input  logic [5:0]                 pick_last_offset,
  output logic                       take,
  output logic                       write_valid,
  output logic [DESCRIPTOR_BITS-1:0] write_index,
  output logic [41:0]                write_line,
  output logic [511:0]               write_data,
  output logic [63:0]                write_mask,
  output logic                       write_last,
  input  logic                       write_accept
);

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(STORE_ROWS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] previous_slot(input logic [1:0] slot);
    return (slot == 2'd0) ? 2'(STORE_ROWS - 1) : slot - 2'd1;
  endfunction

  // ROW BUFFER
  logic [STORE_ROWS-1:0][511:0] row_data;
  logic [STORE_ROWS-1:0]        row_present_q;
  logic [1:0]                   write_slot_q;
  logic [1:0]                   current_slot_q;
  logic                         previous_held_q;   // the row before current_slot_q is kept

  for (genvar s = 0; s < STORE_ROWS; s++) begin : g_row
    logic row_enable;

    // st_valid only selects, so it reaches the clock gates through one mux.
    assign row_enable = st_valid ? ((write_slot_q == 2'(s)) | ~reset_n) : ~reset_n;

    for (genvar g = 0; g < 8; g++) begin : g_group
      logic        group_clk;
      logic [63:0] group_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(row_enable),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_q <= st_data[64*g +: 64];
      end

      assign row_data[s][64*g +: 64] = group_q;
    end
  end

  // CURRENT STORE
  logic                       store_active_q;
  logic [DESCRIPTOR_BITS-1:0] store_index_q;
  logic [41:0]                store_line_q;
  logic [4:0]                 store_lines_left_q; // lines after the current one
  logic [4:0]                 store_rows_left_q;  // rows still to take from the buffer
  logic                       store_first_q;
  logic                       store_unaligned_q;
  logic [5:0]                 store_offset_q;
  logic [5:0]                 store_amount_q;
  logic [5:0]                 store_last_offset_q;
  logic [63:0]                store_carry_q;      // row bytes that belong to the next line
  logic [63:0]                pick_carry;

  assign pick_carry = ~({64{1'b1}} >> pick_offset);

  // LINE STEP
  logic stage_valid_q;
  logic need_row;
  logic last_line;
  logic row_ready;
  logic stage_free;
  logic fire;
  logic consume;
  logic advance;
  logic release_previous;
  logic release_current;

  assign need_row = (store_rows_left_q != 5'd0);
  assign last_line = (store_lines_left_q == 5'd0);
  assign row_ready = row_present_q[current_slot_q];
  assign stage_free = ~stage_valid_q | write_accept;
  assign fire = store_active_q & stage_free & (~need_row | row_ready);
  assign consume = fire & need_row;
  assign advance = ~store_active_q | (fire & last_line);
  assign take = advance & pick_valid;
  assign release_previous = fire & previous_held_q;
  assign release_current = consume & (~store_unaligned_q | last_line);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_active_q <= 1'b0;
    end else if (advance) begin
      store_active_q <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      store_index_q <= pick_index;
      store_line_q <= pick_line;
      store_lines_left_q <= pick_lines_m1;
      store_rows_left_q <= {1'b0, pick_rows_m1} + 5'd1;
      store_first_q <= 1'b1;
      store_unaligned_q <= (pick_offset != 6'd0);
      store_offset_q <= pick_offset;
      store_amount_q <= 6'd0 - pick_offset;
      store_last_offset_q <= pick_last_offset;
      store_carry_q <= pick_carry;
    end else if (fire) begin
      store_line_q <= store_line_q + 42'd1;
      store_lines_left_q <= store_lines_left_q - 5'd1;
      store_first_q <= 1'b0;
      if (need_row) begin
        store_rows_left_q <= store_rows_left_q - 5'd1;
      end
    end
  end

  // SLOT BOOKKEEPING
  // Both outcomes of a row's present bit are prepared from the state, so st_valid only
  // selects. A release wins over a new row, as a released slot is never written in the
  // same cycle.
  logic [STORE_ROWS-1:0] row_cleared;
  logic [STORE_ROWS-1:0] row_kept;
  logic [STORE_ROWS-1:0] row_written;

  for (genvar s = 0; s < STORE_ROWS; s++) begin : g_present
    assign row_cleared[s] = (release_previous & (previous_slot(current_slot_q) == 2'(s)))
                            | (release_current & (current_slot_q == 2'(s)));
    assign row_kept[s] = row_present_q[s] & ~row_cleared[s];
    assign row_written[s] = (row_present_q[s] | (write_slot_q == 2'(s))) & ~row_cleared[s];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_present_q <= '0;
      write_slot_q <= 2'd0;
      current_slot_q <= 2'd0;
      previous_held_q <= 1'b0;
    end else begin
      row_present_q <= st_valid ? row_written : row_kept;
      if (st_valid) begin
        write_slot_q <= next_slot(write_slot_q);
      end
      if (consume) begin
        current_slot_q <= next_slot(current_slot_q);
      end
      if (fire) begin
        previous_held_q <= consume & store_unaligned_q & ~last_line;
      end
    end
  end

  // STORE CREDITS
  logic [2:0] credit_pending_q;
  logic       credit_q;
  logic       send;

  assign send = credit_pending_q != 3'd0;

  // The early reset gates only the credit register, as for the line buffer's credits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pending_q <= 3'd0;
    end else begin
      credit_pending_q <= credit_pending_q - 3'(send) + 3'(release_previous) + 3'(release_current);
    end
  end

  always_ff @(posedge clk) begin
    credit_q <= port_enable & send;
  end

  assign st_credit = credit_q;

  // ROW MERGE
  // Line bytes below the offset come from the previous row. The merge is folded into the
  // buffer read, so each byte selects the current or the kept slot directly.
  logic [63:0]                 select_previous;
  logic [1:0]                  kept_slot;
  logic [STORE_ROWS-1:0][63:0] byte_select;
  logic [511:0]                merged;

  assign kept_slot = previous_slot(current_slot_q);

  for (genvar p = 0; p < 64; p++) begin : g_select
    assign select_previous[p] = ~need_row | store_carry_q[p];
    for (genvar s = 0; s < STORE_ROWS; s++) begin : g_slot
      assign byte_select[s][p] = ((current_slot_q == 2'(s)) & ~select_previous[p]) | ((kept_slot == 2'(s)) & select_previous[p]);
    end
  end

  always_comb begin
    merged = '0;
    for (int s = 0; s < STORE_ROWS; s++) begin
      for (int p = 0; p < 64; p++) begin
        merged[8*p +: 8] = merged[8*p +: 8] | (row_data[s][8*p +: 8] & {8{byte_select[s][p]}});
      end
    end
  end

  // LINE MASK
  logic [63:0] first_keep;
  logic [63:0] last_keep;
  logic [63:0] line_mask;

  assign first_keep = store_first_q ? {64{1'b1}} << store_offset_q : {64{1'b1}};
  assign last_keep = last_line ? {64{1'b1}} >> (6'd63 - store_last_offset_q) : {64{1'b1}};
  assign line_mask = first_keep & last_keep;

  // ROTATOR AND WRITE STAGE
  logic [DESCRIPTOR_BITS-1:0] stage_index_q;
  logic [41:0]                stage_line_q;
  logic [63:0]                stage_mask_q;
  logic                       stage_last_q;

  byte_rotator u_rotator (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(fire),
    .data_in(merged),
    .amount(store_amount_q),
    .data_out(write_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
    end else if (fire) begin
      stage_valid_q <= 1'b1;
    end else if (write_accept) begin
      stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      stage_index_q <= store_index_q;
      stage_line_q <= store_line_q;
      stage_mask_q <= line_mask;
      stage_last_q <= last_line;
    end
  end

  assign write_valid = stage_valid_q;
  assign write_index = stage_index_q;
  assign write_line = stage_line_q;
  assign write_mask = stage_mask_q;
  assign write_last = stage_last_q;

endmodule
