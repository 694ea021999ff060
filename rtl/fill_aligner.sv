// Aligns returning L2 lines into line-buffer rows of each load.
module fill_aligner
  import lsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       port_enable,
  input  logic                       scan_en,
  input  logic                       l2_rd_valid,
  input  logic [511:0]               l2_rd_data,
  input  logic                       pick_valid,
  input  logic [DESCRIPTOR_BITS-1:0] pick_index,
  input  logic [5:0]                 pick_offset,
  input  logic [4:0]                 pick_lines_m1,
  input  logic [3:0]                 pick_rows_m1,
  output logic                       take,
  output logic                       done,
  output logic [DESCRIPTOR_BITS-1:0] done_index,
  output logic                       line_valid,
  output logic                       slot_release,
  output logic                       fill_ready,
  output logic                       row_valid,
  output logic [511:0]               row_data
);

  // L2 INPUT REGISTER (E0) AND PREVIOUS LINE
  logic         line_valid_q;
  logic [511:0] line_q;
  logic [511:0] previous_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid_q <= 1'b0;
    end else begin
      line_valid_q <= l2_rd_valid;
    end
  end

  // The input register samples every cycle, so l2_rd_valid reaches nothing but
  // line_valid_q. The previous line is the last valid one before the current cycle.
  always_ff @(posedge clk) begin
    line_q <= l2_rd_data;
  end

  for (genvar g = 0; g < 8; g++) begin : g_previous
    logic        group_clk;
    logic [63:0] group_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(line_valid_q | ~reset_n),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_q <= line_q[64*g +: 64];
    end

    assign previous_q[64*g +: 64] = group_q;
  end

  assign line_valid = line_valid_q;

  // CURRENT LOAD
  logic                       track_active_q;
  logic [DESCRIPTOR_BITS-1:0] track_index_q;
  logic [5:0]                 track_offset_q;
  logic                       track_unaligned_q;
  logic                       track_single_q; // lines == rows
  logic                       track_first_q;
  logic [4:0]                 track_left_q;   // lines after the current one
  logic [63:0]                track_upper_q;  // bytes at or above the offset
  logic [63:0]                pick_upper;
  logic                       arrival;
  logic                       arrival_last;
  logic                       advance;

  assign pick_upper = {64{1'b1}} << pick_offset;

  assign arrival = line_valid_q & track_active_q;
  assign arrival_last = arrival & (track_left_q == 5'd0);
  assign advance = ~track_active_q | arrival_last;
  assign take = advance & pick_valid;
  assign done = arrival_last;
  assign done_index = track_index_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_active_q <= 1'b0;
    end else if (advance) begin
      track_active_q <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      track_index_q <= pick_index;
      track_offset_q <= pick_offset;
      track_unaligned_q <= (pick_offset != 6'd0);
      track_single_q <= (pick_lines_m1 == {1'b0, pick_rows_m1});
      track_first_q <= 1'b1;
      track_left_q <= pick_lines_m1;
      track_upper_q <= pick_upper;
    end else if (arrival) begin
      track_first_q <= 1'b0;
      track_left_q <= track_left_q - 5'd1;
    end
  end

  // ROW SCHEDULE
  // Row k of an unaligned load is formed when line k+1 arrives. When the last line also
  // starts the last row, that row is owed and takes the rotator in the next cycle from the
  // previous line, so the row of a line arriving then comes one cycle late (at most one row
  // is ever owed).
  logic       arrival_mix;
  logic       arrival_single;
  logic       arrival_owes;
  logic       owed_q;
  logic [5:0] owed_offset_q;
  logic       row_start;
  logic       all_previous;
  logic       use_offset;
  logic [5:0] amount;

  assign arrival_mix = arrival & track_unaligned_q & ~track_first_q;
  assign arrival_single = arrival & (~track_unaligned_q | (track_first_q & (track_left_q == 5'd0)));
  assign arrival_owes = arrival_mix & arrival_last & track_single_q;

  // The first line of an unaligned load with one line more than rows fills no slot.
  assign slot_release = arrival & track_unaligned_q & track_first_q & ~track_single_q;

  assign row_start = owed_q | arrival_mix | arrival_single;
  assign all_previous = owed_q;
  assign use_offset = ~owed_q & arrival_mix;
  assign amount = owed_q ? owed_offset_q : track_offset_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed_q <= 1'b0;
    end else begin
      owed_q <= owed_q ? arrival_single : arrival_owes;
    end
  end

  always_ff @(posedge clk) begin
    owed_offset_q <= track_offset_q;
  end

  // LINE MERGE
  logic [63:0]  select_previous;
  logic [511:0] merged;

  for (genvar b = 0; b < 64; b++) begin : g_merge
    assign select_previous[b] = all_previous | (use_offset & track_upper_q[b]);
    assign merged[8*b +: 8] = select_previous[b] ? previous_q[8*b +: 8] : line_q[8*b +: 8];
  end

  // ROTATOR (E1, E2)
  logic row_valid_q;
  logic fill_ready_q;

  byte_rotator u_rotator (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(row_start),
    .data_in(merged),
    .amount(amount),
    .data_out(row_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_start;
    end
  end

  always_ff @(posedge clk) begin
    fill_ready_q <= port_enable & row_start;
  end

  assign row_valid = row_valid_q;
  assign fill_ready = fill_ready_q;

  // CHECKS
  // The checks start once reset has been held for four edges. In a
  // gate-level simulation of the top this unit starts from random register
  // values, and its reset comes through the top's reset pipeline, which
  // shifts out random levels first.
  bit [2:0] reset_edges = 3'd0;
  bit checks_armed = 1'b0;
  always @(posedge clk) begin
    if (port_enable) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // A line that completes a row at E0 raises fill_ready at E1.
  a_line_to_fill_ready: assert property (@(posedge clk) disable iff (!port_enable || !checks_armed)
    (arrival_mix || arrival_single) && !owed_q |=> fill_ready);

  // Behind an owed row, the row of a line that arrives then raises fill_ready one edge later.
  a_owed_line_to_fill_ready: assert property (@(posedge clk) disable iff (!port_enable || !checks_armed)
    $past(arrival_single && owed_q && port_enable, 2) && $past(port_enable) |-> fill_ready && $past(fill_ready));

  // fill_ready comes with the row's line-buffer write, so the row is written at E3.
  a_fill_ready_with_row: assert property (@(posedge clk) disable iff (!port_enable || !checks_armed)
    fill_ready |-> row_valid);

endmodule
