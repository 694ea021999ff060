// One instruction context: its progress and the staging rows it needs next.
module sequencer_context (
  input  logic        clk,
  input  logic        rst_q_n,
  input  logic        scan_en,
  input  logic        alloc,
  input  logic        alloc_store,
  input  logic        alloc_slot,
  input  logic [1:0]  alloc_lognf,
  input  logic [1:0]  alloc_eew,
  input  logic [7:0]  alloc_vl,
  input  logic [4:0]  alloc_rows,          // rows that hold bytes of the access
  input  logic        release_context,
  input  logic        write_grant,
  input  logic        read_grant,
  input  logic [63:0] own_ready,
  input  logic [63:0] busy,
  output logic        valid,
  output logic        store,
  output logic        slot,
  output logic [1:0]  eew,
  output logic [7:0]  vl,
  output logic        write_pending,
  output logic        write_virtual,       // the next row is marked filled without a write
  output logic        write_row_free,
  output logic [5:0]  write_row,
  output logic [63:0] write_mask,
  output logic        read_pending,
  output logic        read_pass,           // the next read is a pass pair
  output logic        read_ready,
  output logic        read_dest_free,
  output logic        read_dest_bank,
  output logic        read_real,           // a write-back or store-out row, or a pass pair
  output logic        read_half,
  output logic [5:0]  read_row,
  output logic [5:0]  read_second_row,
  output logic [5:0]  dest_first_row,
  output logic [5:0]  dest_second_row,
  output logic [63:0] read_mask,
  output logic [63:0] dest_mask,
  output logic        reads_done,
  output logic        bank0_written,       // every write to bank 0 granted
  output logic        bank1_written
);

  // Staging rows of a read position: the rows read, and for a pass pair the
  // rows written. Unzip reads rows 2k and 2k+1 and writes rows k and nf+k of the
  // other bank; zip reads rows j and nf+j and writes rows 2j and 2j+1.
  typedef struct packed {
    logic [5:0] first;
    logic [5:0] second;
    logic [5:0] dest_first;
    logic [5:0] dest_second;
  } rows_t;

  function automatic rows_t rows_of(input logic slot_bit, input logic store_bit, input logic [1:0] lognf_value,
                                    input logic pass_odd, input logic final_reads, input logic [3:0] index);
    rows_t rows;
    logic [3:0] fields;
    logic [2:0] pair;
    logic [3:0] pair_even;
    logic [3:0] pair_odd;
    logic [3:0] pair_low;
    logic [3:0] pair_high;
    fields = 4'd1 << lognf_value;
    pair = index[2:0];
    pair_even = {pair, 1'b0};
    pair_odd = {pair, 1'b1};
    pair_low = {1'b0, pair};
    pair_high = fields | {1'b0, pair};
    if (final_reads) begin
      rows.first = {slot_bit, lognf_value[0], index};
    end else begin
      rows.first = {slot_bit, !pass_odd, store_bit ? pair_low : pair_even};
    end
    rows.second = {slot_bit, !pass_odd, store_bit ? pair_high : pair_odd};
    rows.dest_first = {slot_bit, pass_odd, store_bit ? pair_even : pair_low};
    rows.dest_second = {slot_bit, pass_odd, store_bit ? pair_odd : pair_high};
    return rows;
  endfunction

  function automatic logic [63:0] row_bit(input logic [5:0] row);
    return 64'd1 << row;
  endfunction

  // STATE
  logic       valid_q;
  logic       store_q;
  logic       slot_q;
  logic [1:0] lognf_q;
  logic [1:0] eew_q;
  logic [7:0] vl_q;
  logic [4:0] rows_q;
  logic [4:0] write_count_q;     // rows written or marked, 0 to R
  logic [1:0] pass_q;            // current pass, 1 to log2(nf)
  logic       final_q;           // passes done, write-back or store-out rows
  logic [3:0] index_q;           // pair of the pass, or row of the final reads
  logic       done_q;
  logic [63:0] read_mask_q;      // rows of the next read
  logic [63:0] dest_mask_q;      // rows written by the next pass pair
  logic [63:0] write_mask_q;     // row of the next fill or store-data write
  logic [3:0] fields;            // nf
  logic [4:0] row_count;         // R
  logic [3:0] row_last;
  logic       last_pair;
  logic       last_pass;

  assign fields = 4'd1 << lognf_q;
  assign row_count = {fields, 1'b0};
  assign row_last = 4'(row_count - 5'd1);
  assign last_pair = {1'b0, index_q[2:0]} == fields - 4'd1;
  assign last_pass = pass_q == lognf_q;

  // NEXT READ POSITION
  logic [1:0] pass_next;
  logic       final_next;
  logic [3:0] index_next;

  always_comb begin
    pass_next = pass_q;
    final_next = final_q;
    index_next = index_q + 4'd1;
    if (!final_q && last_pair) begin
      index_next = 4'd0;
      if (last_pass) begin
        final_next = 1'b1;
      end else begin
        pass_next = pass_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      valid_q <= 1'b0;
      done_q <= 1'b0;
    end else if (alloc) begin
      valid_q <= 1'b1;
      done_q <= 1'b0;
    end else begin
      if (release_context) begin
        valid_q <= 1'b0;
      end
      if (read_grant && final_q && index_q == row_last) begin
        done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      store_q <= alloc_store;
      slot_q <= alloc_slot;
      lognf_q <= alloc_lognf;
      eew_q <= alloc_eew;
      vl_q <= alloc_vl;
      rows_q <= alloc_rows;
      write_count_q <= 5'd0;
      pass_q <= 2'd1;
      final_q <= 1'b0;
      index_q <= 4'd0;
    end else begin
      if (write_grant) begin
        write_count_q <= write_count_q + 5'd1;
      end
      if (read_grant) begin
        pass_q <= pass_next;
        final_q <= final_next;
        index_q <= index_next;
      end
    end
  end

  // ROW MASKS
  // The masks of the next accesses are kept in registers and move on with each
  // grant, so the scoreboard checks in the issue loop need no row decoding.
  rows_t rows_now;
  rows_t rows_after;
  rows_t rows_start;

  assign rows_now = rows_of(slot_q, store_q, lognf_q, pass_q[0], final_q, index_q);
  assign rows_after = rows_of(slot_q, store_q, lognf_q, pass_next[0], final_next, index_next);
  assign rows_start = rows_of(alloc_slot, alloc_store, alloc_lognf, 1'b1, 1'b0, 4'd0);

  logic read_mask_clk;
  logic write_mask_clk;

  clock_gate u_read_mask_gate (
    .clk(clk),
    .enable(alloc || read_grant || !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(read_mask_clk)
  );

  clock_gate u_write_mask_gate (
    .clk(clk),
    .enable(alloc || write_grant || !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(write_mask_clk)
  );

  always_ff @(posedge read_mask_clk) begin
    if (alloc) begin
      read_mask_q <= row_bit(rows_start.first) | row_bit(rows_start.second);
      dest_mask_q <= row_bit(rows_start.dest_first) | row_bit(rows_start.dest_second);
    end else begin
      read_mask_q <= final_next ? row_bit(rows_after.first)
                                : (row_bit(rows_after.first) | row_bit(rows_after.second));
      dest_mask_q <= row_bit(rows_after.dest_first) | row_bit(rows_after.dest_second);
    end
  end

  always_ff @(posedge write_mask_clk) begin
    if (alloc) begin
      write_mask_q <= row_bit({alloc_slot, 5'd0});
    end else begin
      write_mask_q <= {write_mask_q[62:0], write_mask_q[63]};
    end
  end

  // WRITE SIDE
  // Fills and store-data writes go to bank 0 in row order.
  assign write_pending = valid_q && write_count_q != row_count;
  assign write_virtual = !store_q && write_count_q >= rows_q;
  assign write_row = {slot_q, 1'b0, write_count_q[3:0]};
  assign write_mask = write_mask_q;
  assign write_row_free = (write_mask_q & busy) == 64'd0;

  // READ SIDE
  assign read_pending = valid_q && !done_q;
  assign read_pass = !final_q;
  assign read_ready = (read_mask_q & ~own_ready) == 64'd0;
  assign read_dest_free = (dest_mask_q & busy) == 64'd0;
  assign read_dest_bank = pass_q[0];
  assign read_real = !final_q || !store_q || {1'b0, index_q} < rows_q;
  assign read_half = index_q[0];
  assign read_row = rows_now.first;
  assign read_second_row = rows_now.second;
  assign dest_first_row = rows_now.dest_first;
  assign dest_second_row = rows_now.dest_second;
  assign read_mask = read_mask_q;
  assign dest_mask = dest_mask_q;
  assign reads_done = valid_q && done_q;

  // BANK RESERVATION
  // Bank 0 takes the fills and pass 2, bank 1 passes 1 and 3.
  assign bank0_written = write_count_q == row_count && (lognf_q == 2'd1 || pass_q == 2'd3 || final_q);
  assign bank1_written = (lognf_q == 2'd3) ? final_q : (pass_q != 2'd1 || final_q);

  // STATE OUT
  assign valid = valid_q;
  assign store = store_q;
  assign slot = slot_q;
  assign eew = eew_q;
  assign vl = vl_q;

endmodule
