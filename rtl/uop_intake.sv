// Micro-op buffer behind the issue port, with a registered ready.
module uop_intake
  import lsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_early_n,
  input  logic                         rst_q_n,
  input  logic                         scan_en,
  input  logic                         uop_issue_valid,
  output logic                         uop_issue_ready,
  input  logic [63:0]                  uop_issue_data,
  input  logic                         pop,
  input  logic [INTAKE_COUNT_BITS-1:0] look_offset,   // entry to look at, counted from the head
  output logic [INTAKE_COUNT_BITS-1:0] count,
  output logic [63:0]                  head_word,
  output logic [60:0]                  look_word      // that entry, without its tag
);

  localparam int POINTER_BITS = $clog2(INTAKE_DEPTH);

  typedef logic [POINTER_BITS-1:0]      pointer_t;
  typedef logic [INTAKE_COUNT_BITS-1:0] count_t;
  typedef logic [INTAKE_COUNT_BITS:0]   sum_t;

  function automatic pointer_t next_pointer(input pointer_t pointer);
    return (pointer == pointer_t'(INTAKE_DEPTH - 1)) ? pointer_t'(0) : pointer + pointer_t'(1);
  endfunction

  logic     accept;
  pointer_t write_ptr_q;
  pointer_t read_ptr_q;
  pointer_t look_ptr;
  count_t   count_q;
  count_t   count_next;
  logic [INTAKE_DEPTH-1:0][63:0] entry;

  assign accept = uop_issue_valid && uop_issue_ready;
  assign count_next = count_q + count_t'(accept) - count_t'(pop);

  // ENTRIES
  for (genvar i = 0; i < INTAKE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk(clk),
      .enable((accept && write_ptr_q == pointer_t'(i)) || !rst_q_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= uop_issue_data;
    end

    assign entry[i] = word_q;
  end

  // LOOK-AHEAD POINTER
  // The offset is at most the depth, so one subtraction wraps the sum.
  sum_t look_sum;

  assign look_sum = sum_t'(read_ptr_q) + sum_t'(look_offset);
  assign look_ptr = pointer_t'((look_sum >= sum_t'(INTAKE_DEPTH)) ? look_sum - sum_t'(INTAKE_DEPTH) : look_sum);

  always_comb begin
    head_word = '0;
    look_word = '0;
    for (int i = 0; i < INTAKE_DEPTH; i++) begin
      if (read_ptr_q == pointer_t'(i)) begin
        head_word = entry[i];
      end
      if (look_ptr == pointer_t'(i)) begin
        look_word = entry[i][60:0];
      end
    end
  end

  assign count = count_q;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (accept) begin
        write_ptr_q <= next_pointer(write_ptr_q);
      end
      if (pop) begin
        read_ptr_q <= next_pointer(read_ptr_q);
      end
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n || !rst_q_n) begin
      uop_issue_ready <= 1'b0;
    end else begin
      uop_issue_ready <= count_next != count_t'(INTAKE_DEPTH);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_q_n && pop) begin
      assert (count_q != '0);
    end
  end

endmodule
