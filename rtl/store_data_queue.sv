// Store-data queue of one lane, fed from the register-file read port.
module store_data_queue (
  input  logic         clk,
  input  logic         rst_early_n,
  input  logic         rst_q_n,
  input  logic         scan_en,
  input  logic         rf_rd_valid,
  output logic         rf_rd_ready,
  input  logic [127:0] rf_rd_data,
  input  logic         pop,
  output logic [127:0] head_data,
  output logic         push_pulse
);

  localparam int ENTRIES = lsu_pkg::QUEUE_DEPTH;
  localparam logic [3:0] LAST = 4'(ENTRIES - 1);

  logic         input_valid_q;
  logic [127:0] input_data_q;
  logic         input_clk;
  logic         push;
  logic         input_kept;
  logic [ENTRIES-1:0][127:0] entry;
  logic [3:0]   write_ptr_q;
  logic [3:0]   read_ptr_q;
  logic [4:0]   count_q;
  logic [4:0]   count_pushed;
  logic [4:0]   occupancy;

  // INPUT REGISTER
  // It takes every beat that the port accepts and passes it on to the queue in
  // the next cycle unless the queue is full.
  clock_gate u_input_gate (
    .clk(clk),
    .enable(rf_rd_valid ? (rf_rd_ready || !rst_q_n) : !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= rf_rd_data;
  end

  // QUEUE
  assign push = input_valid_q && count_q != 5'(ENTRIES);
  assign input_kept = input_valid_q && !push;
  assign count_pushed = count_q + 5'(push);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] value_q;

    clock_gate u_gate (
      .clk(clk),
      .enable((push && write_ptr_q == 4'(i)) || !rst_q_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= input_data_q;
    end

    assign entry[i] = value_q;
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_ptr_q == 4'(i)) begin
        head_data = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      input_valid_q <= 1'b0;
      write_ptr_q <= 4'd0;
      read_ptr_q <= 4'd0;
      count_q <= 5'd0;
    end else begin
      input_valid_q <= rf_rd_valid ? (rf_rd_ready || input_kept) : input_kept;
      if (push) begin
        write_ptr_q <= (write_ptr_q == LAST) ? 4'd0 : write_ptr_q + 4'd1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == LAST) ? 4'd0 : read_ptr_q + 4'd1;
        count_q <= count_pushed - 5'd1;
      end else begin
        count_q <= count_pushed;
      end
    end
  end

  // READY AND PUSH PULSE
  // Ready is judged as if this cycle's beat were taken and no entry left, so it
  // depends on the queue state alone. The queue and the input register hold
  // QUEUE_DEPTH + 1 beats.
  assign occupancy = count_q + 5'(input_valid_q) + 5'(rf_rd_ready);

  always_ff @(posedge clk) begin
    if (!rst_early_n || !rst_q_n) begin
      rf_rd_ready <= 1'b0;
      push_pulse <= 1'b0;
    end else begin
      rf_rd_ready <= occupancy <= 5'(ENTRIES);
      push_pulse <= push;
    end
  end

endmodule
