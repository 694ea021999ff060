// In-order completion of accepted micro-ops onto the uop_done port.
module completion_queue (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        rst_q_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_word,
  output logic        full,
  output logic        empty,          // nothing waits, nothing on the port
  input  logic [3:0]  wb_pop,
  input  logic        st_done,
  output logic        uop_done_valid,
  input  logic        uop_done_ready,
  output logic [63:0] uop_done_data
);

  // Contexts are released at their last read grant, before completion, so a
  // load can wait here for its beats while a younger one takes its context.
  localparam int DEPTH = 4;
  localparam logic [2:0] LAST = 3'(DEPTH - 1);

  logic [DEPTH-1:0][63:0] entry;
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic [63:0] head_word;
  logic        head_moves;
  logic        head_store;
  logic [6:0]  head_rows;
  logic [3:0][6:0] beats_q;       // write-back beats taken per lane, not yet matched to a load
  logic [3:0][6:0] beats_added;
  logic [2:0]  stores_done_q;
  logic [2:0]  stores_done_added;
  logic        beats_complete;
  logic        complete;
  logic        complete_load;
  logic        complete_store;
  logic        skid_valid_q;
  logic [63:0] skid_word_q;
  logic        take;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk(clk),
      .enable((push && write_ptr_q == 3'(i)) || !rst_q_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= push_word;
    end

    assign entry[i] = word_q;
  end

  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_q == 3'(i)) begin
        head_word = entry[i];
      end
    end
  end
  assign full = count_q == 3'(DEPTH);

  // HEAD
  // A load is complete once every lane has handed over its R beats, a store
  // once the memory port has reported it done.
  assign head_moves = head_word[55:48] != 8'd0 && head_word[57:56] != 2'd0;
  assign head_store = head_word[60];
  assign head_rows = 7'd2 << head_word[57:56];

  always_comb begin
    beats_complete = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if (beats_q[l] < head_rows) begin
        beats_complete = 1'b0;
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_beats
    assign beats_added[l] = beats_q[l] + 7'(wb_pop[l]);
  end

  assign stores_done_added = stores_done_q + 3'(st_done);
  assign complete_load = head_moves && !head_store && beats_complete;
  assign complete_store = head_moves && head_store && stores_done_q != 3'd0;
  assign complete = count_q != 3'd0 && !skid_valid_q && (!head_moves || complete_load || complete_store);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      count_q <= 3'd0;
      beats_q <= '0;
      stores_done_q <= 3'd0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == LAST) ? 3'd0 : write_ptr_q + 3'd1;
      end
      if (complete) begin
        read_ptr_q <= (read_ptr_q == LAST) ? 3'd0 : read_ptr_q + 3'd1;
      end
      count_q <= count_q + 3'(push) - 3'(complete);
      for (int l = 0; l < 4; l++) begin
        beats_q[l] <= (complete && complete_load) ? beats_added[l] - head_rows : beats_added[l];
      end
      stores_done_q <= (complete && complete_store) ? stores_done_added - 3'd1 : stores_done_added;
    end
  end

  // PORT REGISTER AND SKID
  assign take = !uop_done_valid || uop_done_ready;

  always_ff @(posedge clk) begin
    if (!rst_early_n || !rst_q_n) begin
      uop_done_valid <= 1'b0;
    end else if (take) begin
      uop_done_valid <= skid_valid_q || complete;
    end
  end

  // A completion waits in the skid register while the port is stalled, and no
  // further one is made until the skid register has drained.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b0;
    end else if (complete) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      uop_done_data <= skid_valid_q ? skid_word_q : head_word;
    end
  end

  always_ff @(posedge clk) begin
    if (complete && !take) begin
      skid_word_q <= head_word;
    end
  end

  assign empty = count_q == 3'd0 && !uop_done_valid && !skid_valid_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_q_n && push) begin
      assert (!full);
    end
  end

endmodule
