// Micro-op buffer behind the issue port, with a registered ready.
module uop_intake (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        rst_q_n,
  input  logic        scan_en,
  input  logic        uop_issue_valid,
  output logic        uop_issue_ready,
  input  logic [63:0] uop_issue_data,
  input  logic        pop,
  input  logic [1:0]  look_offset,     // entry to look at, counted from the head
  output logic [2:0]  count,
  output logic [63:0] head_word,
  output logic [60:0] look_word        // that entry, without its tag
);

  localparam int DEPTH = 2;            // 2 or 4
  localparam logic [1:0] LAST = 2'(DEPTH - 1);

  logic       accept;
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [1:0] look_ptr;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic [DEPTH-1:0][63:0] entry;

  assign accept = uop_issue_valid && uop_issue_ready;
  assign count_next = count_q + 3'(accept) - 3'(pop);

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk(clk),
      .enable((accept && write_ptr_q == 2'(i)) || !rst_q_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= uop_issue_data;
    end

    assign entry[i] = word_q;
  end

  assign look_ptr = (read_ptr_q + look_offset) & LAST;

  always_comb begin
    head_word = '0;
    look_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_q == 2'(i)) begin
        head_word = entry[i];
      end
      if (look_ptr == 2'(i)) begin
        look_word = entry[i][60:0];
      end
    end
  end

  assign count = count_q;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      write_ptr_q <= (write_ptr_q + 2'(accept)) & LAST;
      read_ptr_q <= (read_ptr_q + 2'(pop)) & LAST;
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n || !rst_q_n) begin
      uop_issue_ready <= 1'b0;
    end else begin
      uop_issue_ready <= count_next != 3'(DEPTH);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_q_n && pop) begin
      assert (count_q != 3'd0);
    end
  end

endmodule
