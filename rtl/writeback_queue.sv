// Write-back queue of one lane, ending in the register-file port register.
module writeback_queue (
  input  logic         clk,
  input  logic         rst_early_n,
  input  logic         rst_q_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [15:0]  push_strb,
  output logic         rf_wr_valid,
  input  logic         rf_wr_ready,
  output logic [127:0] rf_wr_data,
  output logic [15:0]  rf_wr_strb,
  output logic         pop_pulse
);

  // The port register is the last of the QUEUE_DEPTH entries.
  localparam int ENTRIES = lsu_pkg::QUEUE_DEPTH - 1;
  localparam logic [3:0] LAST = 4'(ENTRIES - 1);

  logic [ENTRIES-1:0][143:0] entry;
  logic [3:0]   write_ptr_q;
  logic [3:0]   read_ptr_q;
  logic [3:0]   count_q;        // entries behind the port register
  logic [3:0]   read_ptr_next;
  logic         waiting;
  logic         load_if_ready;
  logic         load_if_stalled;
  logic [143:0] head;
  logic [143:0] next_beat;

  // ENTRY WRITE
  // Every push is written, also when it goes straight on to the port register,
  // so the entry enables never wait for rf_wr_ready.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [143:0] value_q;

    clock_gate u_gate (
      .clk(clk),
      .enable((push && write_ptr_q == 4'(i)) || !rst_q_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= {push_strb, push_data};
    end

    assign entry[i] = value_q;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_ptr_q == 4'(i)) begin
        head = entry[i];
      end
    end
  end

  // POINTERS
  // Both arms are prepared from the queue state, so rf_wr_ready only selects.
  assign waiting = count_q != 4'd0 || push;
  assign load_if_ready = waiting;
  assign load_if_stalled = waiting && !rf_wr_valid;
  assign read_ptr_next = (read_ptr_q == LAST) ? 4'd0 : read_ptr_q + 4'd1;
  assign next_beat = (count_q != 4'd0) ? head : {push_strb, push_data};

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_ptr_q <= 4'd0;
      read_ptr_q <= 4'd0;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == LAST) ? 4'd0 : write_ptr_q + 4'd1;
      end
      if (rf_wr_ready) begin
        read_ptr_q <= load_if_ready ? read_ptr_next : read_ptr_q;
        count_q <= count_q + 4'(push) - 4'(load_if_ready);
      end else begin
        read_ptr_q <= load_if_stalled ? read_ptr_next : read_ptr_q;
        count_q <= count_q + 4'(push) - 4'(load_if_stalled);
      end
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_early_n || !rst_q_n) begin
      rf_wr_valid <= 1'b0;
      pop_pulse <= 1'b0;
    end else begin
      rf_wr_valid <= rf_wr_ready ? load_if_ready : (rf_wr_valid || load_if_stalled);
      pop_pulse <= rf_wr_ready && rf_wr_valid;
    end
  end

  // A stalled beat is kept, else the next one is taken, so rf_wr_ready only selects.
  logic [143:0] held_beat;

  assign held_beat = rf_wr_valid ? {rf_wr_strb, rf_wr_data} : next_beat;

  always_ff @(posedge clk) begin
    {rf_wr_strb, rf_wr_data} <= rf_wr_ready ? next_beat : held_beat;
  end

  // CHECKS
  // The check starts once reset has been held for four edges. In a
  // gate-level simulation of the top this unit starts from random register
  // values, and its reset comes through the top's reset pipeline, which
  // shifts out random levels first.
  bit [2:0] reset_edges = 3'd0;
  bit checks_armed = 1'b0;
  always @(posedge clk) begin
    if (rst_q_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q_n && checks_armed && push) begin
      assert (count_q + 4'(rf_wr_valid) < 4'(lsu_pkg::QUEUE_DEPTH));
    end
  end

endmodule
