// Issue sequencer: contexts, staging scoreboard, port grants, accounting and completion.
module sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             uop_issue_valid,
  output logic             uop_issue_ready,
  input  logic [63:0]      uop_issue_data,
  output logic             uop_done_valid,
  input  logic             uop_done_ready,
  output logic [63:0]      uop_done_data,
  output logic             op_valid,
  output logic             op_store,
  output logic [47:0]      op_addr,
  output logic [7:0]       op_vl,
  output logic [1:0]       op_lognf,
  output logic [1:0]       op_eew,
  input  logic             fill_ready,
  output logic             fill_pop_next,      // value of the fill_pop register at the next edge
  input  logic             st_credit,
  input  logic             st_done,
  input  logic             ev_l2_stall,
  input  logic [3:0]       wb_pop,
  input  logic [3:0]       sq_push,
  input  logic [3:0]       ev_rf_stall,
  output logic             band_rd_valid,      // band read command for the next edge
  output logic [5:0]       band_rd_row,
  output logic             band_rd_unzip,
  output logic [1:0]       band_rd_eew,
  output logic             band_rd_wb,
  output logic [3:0][15:0] band_rd_strb,
  output logic             band_wr_valid,      // band write command for the next edge
  output logic [5:0]       band_wr_row,
  output logic             band_wr_queue,
  output logic             bus_unzip_first,
  output logic             bus_unzip_second,
  output logic             bus_zip_first,
  output logic             bus_zip_second,
  output logic [1:0]       bus_eew,
  output logic             hold_unzip_first,
  output logic             hold_unzip_second,
  output logic             hold_zip_first,
  output logic             hold_zip_second,
  output logic [1:0]       hold_eew,
  output logic             store_capture,
  input  logic             cfg_count_enable,
  input  logic             cfg_clear,
  input  logic [5:0]       cfg_stall_write,
  input  logic [31:0]      cfg_stall_data,
  input  logic [3:0]       cfg_stall_strobe,
  output logic [31:0]      count_issue,
  output logic [31:0]      count_done,
  output logic [31:0]      count_l2_req,
  output logic [31:0]      count_fill,
  output logic [31:0]      count_rf_wr,
  output logic [31:0]      count_rf_rd,
  output logic [1:0]       status_contexts,
  output logic             status_idle
);

  localparam int QUEUE_DEPTH = lsu_pkg::QUEUE_DEPTH;
  localparam int STORE_ROWS = lsu_pkg::STORE_ROWS;
  localparam int CONTEXTS = lsu_pkg::CONTEXTS;
  localparam int DESCRIPTORS = lsu_pkg::DESCRIPTORS;

  // Write kinds in the write schedule
  localparam logic [2:0] KIND_FILL = 3'd0;
  localparam logic [2:0] KIND_QUEUE = 3'd1;
  localparam logic [2:0] KIND_UNZIP_FIRST = 3'd2;
  localparam logic [2:0] KIND_UNZIP_SECOND = 3'd3;
  localparam logic [2:0] KIND_ZIP_FIRST = 3'd4;
  localparam logic [2:0] KIND_ZIP_SECOND = 3'd5;

  typedef logic [$clog2(DESCRIPTORS + 1)-1:0] descriptor_count_t;
  typedef logic [lsu_pkg::INTAKE_COUNT_BITS-1:0] intake_count_t;

  // RESET
  logic rst_early_n;
  logic rst_q_n;

  assign rst_early_n = rst_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_early_n;
  end

  // MICRO-OP INTAKE
  intake_count_t intake_count;
  intake_count_t described_q;           // intake entries described, from the head
  logic [63:0]   head_word;
  logic [60:0]   candidate_word;
  logic          intake_pop;

  uop_intake u_intake (
    .clk(clk),
    .rst_early_n(rst_early_n),
    .rst_q_n(rst_q_n),
    .scan_en(scan_en),
    .uop_issue_valid(uop_issue_valid),
    .uop_issue_ready(uop_issue_ready),
    .uop_issue_data(uop_issue_data),
    .pop(intake_pop),
    .look_offset(described_q),
    .count(intake_count),
    .head_word(head_word),
    .look_word(candidate_word)
  );

  // DESCRIPTOR PUSH
  // Descriptors go to the memory port ahead of context allocation, so that
  // lines are fetched while older instructions still hold the contexts. The
  // memory port keeps DESCRIPTORS and frees them in order, so no more are
  // outstanding here, each retired in order: a load with the fill_ready of its
  // last row, a store at its st_done. The memory port has freed its entry by
  // then, and a new descriptor reaches its queue three cycles after op_valid.
  descriptor_count_t           outstanding_q;
  logic [DESCRIPTORS-1:0]      outstanding_store_q; // kind of each outstanding descriptor, oldest first
  descriptor_count_t           loads_retired_q;     // retire events not yet matched to the oldest
  descriptor_count_t           stores_retired_q;
  logic [DESCRIPTORS-1:0][4:0] arriving_rows_q;     // rows of the described loads, oldest first
  descriptor_count_t           arriving_count_q;
  logic [4:0]                  arrived_q;           // fill_ready pulses of the oldest of them
  logic                        retire;
  logic                        retire_load;
  logic                        retire_store;
  logic                        load_arrived;
  logic                        candidate_valid;
  logic                        candidate_moves;
  logic                        candidate_store;
  logic [1:0]                  candidate_lognf;
  logic [1:0]                  candidate_eew;
  logic [7:0]                  candidate_vl;
  logic [4:0]                  candidate_rows;
  logic                        describe_push;
  logic                        describe_advance;
  logic                        describe_load;
  logic                        op_clk;

  assign candidate_valid = intake_count > described_q;

  uop_decode u_candidate (
    .word(candidate_word),
    .moves(candidate_moves),
    .store(candidate_store),
    .lognf(candidate_lognf),
    .eew(candidate_eew),
    .vl(candidate_vl),
    .rows(candidate_rows)
  );

  assign load_arrived = fill_ready && arriving_count_q != '0 && arrived_q + 5'd1 == arriving_rows_q[0];
  assign retire_load = outstanding_q != '0 && !outstanding_store_q[0]
                       && (loads_retired_q != '0 || load_arrived);
  assign retire_store = outstanding_q != '0 && outstanding_store_q[0] && stores_retired_q != '0;
  assign retire = retire_load || retire_store;
  assign describe_push = candidate_valid && candidate_moves
                         && (outstanding_q != descriptor_count_t'(DESCRIPTORS) || retire);
  assign describe_advance = describe_push || (candidate_valid && !candidate_moves);
  assign describe_load = describe_push && !candidate_store;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      described_q <= '0;
      outstanding_q <= '0;
      outstanding_store_q <= '0;
      loads_retired_q <= '0;
      stores_retired_q <= '0;
      arriving_count_q <= '0;
      arrived_q <= 5'd0;
    end else begin
      described_q <= described_q + intake_count_t'(describe_advance) - intake_count_t'(intake_pop);
      outstanding_q <= outstanding_q + descriptor_count_t'(describe_push) - descriptor_count_t'(retire);
      outstanding_store_q <= retire ? {1'b0, outstanding_store_q[DESCRIPTORS-1:1]} : outstanding_store_q;
      for (int i = 0; i < DESCRIPTORS; i++) begin
        if (describe_push && descriptor_count_t'(i) == outstanding_q - descriptor_count_t'(retire)) begin
          outstanding_store_q[i] <= candidate_store;
        end
      end
      loads_retired_q <= loads_retired_q + descriptor_count_t'(load_arrived) - descriptor_count_t'(retire_load);
      stores_retired_q <= stores_retired_q + descriptor_count_t'(st_done) - descriptor_count_t'(retire_store);
      arriving_count_q <= arriving_count_q + descriptor_count_t'(describe_load) - descriptor_count_t'(load_arrived);
      if (load_arrived) begin
        arrived_q <= 5'd0;
      end else if (fill_ready) begin
        arrived_q <= arrived_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_arrived) begin
      for (int i = 0; i < DESCRIPTORS - 1; i++) begin
        arriving_rows_q[i] <= arriving_rows_q[i + 1];
      end
    end
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (describe_load && descriptor_count_t'(i) == arriving_count_q - descriptor_count_t'(load_arrived)) begin
        arriving_rows_q[i] <= candidate_rows;
      end
    end
  end

  // DESCRIPTOR REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_early_n || !rst_q_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= describe_push;
    end
  end

  clock_gate u_op_gate (
    .clk(clk),
    .enable(describe_push || !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_store <= candidate_store;
    op_addr <= candidate_word[lsu_pkg::UOP_ADDR_LSB +: 48];
    op_vl <= candidate_vl;
    op_lognf <= candidate_lognf;
    op_eew <= candidate_eew;
  end

  // ALLOCATION
  logic       head_moves;
  logic       head_store;
  logic [1:0] head_lognf;
  logic [1:0] head_eew;
  logic [7:0] head_vl;
  logic [4:0] head_rows;
  logic       completion_full;
  logic       completion_empty;
  logic [1:0] context_head_q;      // oldest context
  logic [1:0] context_count_q;
  logic [2:0] context_sum;
  logic [1:0] context_tail;
  logic       last_slot_q;
  logic       context_release;
  logic       context_free;
  logic       alloc_context;
  logic [2:0] alloc;
  logic [2:0] release_candidate;
  logic [2:0] release_context;

  uop_decode u_head (
    .word(head_word[60:0]),
    .moves(head_moves),
    .store(head_store),
    .lognf(head_lognf),
    .eew(head_eew),
    .vl(head_vl),
    .rows(head_rows)
  );

  // Contexts are freed in order, once the oldest has been granted its last read.
  logic [2:0] context_valid;
  logic [2:0] context_store;
  logic [2:0] context_slot;
  logic [2:0] reads_done;

  assign context_release = (reads_done & release_candidate) != 3'd0;
  assign context_free = context_count_q != 2'd3 || context_release;
  assign context_sum = {1'b0, context_head_q} + {1'b0, context_count_q};
  assign context_tail = (context_sum >= 3'd3) ? 2'(context_sum - 3'd3) : 2'(context_sum);
  assign intake_pop = intake_count != '0 && described_q != '0 && !completion_full
                      && (!head_moves || context_free);
  assign alloc_context = intake_pop && head_moves;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_alloc
    assign alloc[c] = alloc_context && context_tail == 2'(c);
    assign release_candidate[c] = context_head_q == 2'(c);
    assign release_context[c] = reads_done[c] && release_candidate[c];
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      context_head_q <= 2'd0;
      context_count_q <= 2'd0;
      last_slot_q <= 1'b1;
    end else begin
      if (context_release) begin
        context_head_q <= (context_head_q == 2'd2) ? 2'd0 : context_head_q + 2'd1;
      end
      context_count_q <= context_count_q + 2'(alloc_context) - 2'(context_release);
      if (alloc_context) begin
        last_slot_q <= !last_slot_q;
      end
    end
  end

  // AGE ORDER
  // older_q[c][o] is set while context o is valid and older than context c.
  // A new context is younger than every context that stays.
  logic [2:0][2:0] older;
  logic [2:0][2:0] older_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      older_q <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int o = 0; o < CONTEXTS; o++) begin
          if (alloc[c]) begin
            older_q[c][o] <= context_valid[o] && !release_context[o];
          end else begin
            older_q[c][o] <= older_q[c][o] && !release_context[o];
          end
        end
      end
    end
  end

  assign older = older_q;

  // CONTEXTS
  logic [63:0]      busy;
  logic [2:0][63:0] ready;
  logic [2:0]       write_grant;
  logic [2:0]       read_grant;
  logic [2:0][1:0]  context_eew;
  logic [2:0][7:0]  context_vl;
  logic [2:0]       write_pending;
  logic [2:0]       write_virtual;
  logic [2:0]       write_row_free;
  logic [2:0][5:0]  write_row;
  logic [2:0][63:0] write_mask;
  logic [2:0]       read_pending;
  logic [2:0]       read_pass;
  logic [2:0]       read_ready;
  logic [2:0]       read_dest_free;
  logic [2:0]       read_dest_bank;
  logic [2:0]       read_real;
  logic [2:0]       read_half;
  logic [2:0][5:0]  read_row;
  logic [2:0][5:0]  read_second_row;
  logic [2:0][5:0]  dest_first_row;
  logic [2:0][5:0]  dest_second_row;
  logic [2:0][63:0] read_mask;
  logic [2:0][63:0] dest_mask;
  logic [2:0]       bank0_written;
  logic [2:0]       bank1_written;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    sequencer_context u_context (
      .clk(clk),
      .rst_q_n(rst_q_n),
      .scan_en(scan_en),
      .alloc(alloc[c]),
      .alloc_store(head_store),
      .alloc_slot(!last_slot_q),
      .alloc_lognf(head_lognf),
      .alloc_eew(head_eew),
      .alloc_vl(head_vl),
      .alloc_rows(head_rows),
      .release_context(release_context[c]),
      .write_grant(write_grant[c]),
      .read_grant(read_grant[c]),
      .own_ready(ready[c]),
      .busy(busy),
      .valid(context_valid[c]),
      .store(context_store[c]),
      .slot(context_slot[c]),
      .eew(context_eew[c]),
      .vl(context_vl[c]),
      .write_pending(write_pending[c]),
      .write_virtual(write_virtual[c]),
      .write_row_free(write_row_free[c]),
      .write_row(write_row[c]),
      .write_mask(write_mask[c]),
      .read_pending(read_pending[c]),
      .read_pass(read_pass[c]),
      .read_ready(read_ready[c]),
      .read_dest_free(read_dest_free[c]),
      .read_dest_bank(read_dest_bank[c]),
      .read_real(read_real[c]),
      .read_half(read_half[c]),
      .read_row(read_row[c]),
      .read_second_row(read_second_row[c]),
      .dest_first_row(dest_first_row[c]),
      .dest_second_row(dest_second_row[c]),
      .read_mask(read_mask[c]),
      .dest_mask(dest_mask[c]),
      .reads_done(reads_done[c]),
      .bank0_written(bank0_written[c]),
      .bank1_written(bank1_written[c])
    );
  end

  // BANK RESERVATION
  // Slots alternate, so the only context that can share a slot with context c
  // and be older is the one allocated two before it, at ring position c+1.
  logic [2:0] bank0_blocked;
  logic [2:0] bank1_blocked;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_reserve
    localparam int O = (c + 1) % CONTEXTS;
    logic same_slot;
    assign same_slot = context_valid[O] && context_slot[O] == context_slot[c];
    assign bank0_blocked[c] = same_slot && !bank0_written[O];
    assign bank1_blocked[c] = same_slot && !bank1_written[O];
  end

  // ACCOUNTING
  logic [6:0]      fill_rows_q;         // line-buffer rows ready and not yet granted
  logic [3:0][3:0] queue_beats_q;       // store-data beats per lane
  logic [3:0][3:0] wb_credit_q;         // free write-back queue entries per lane
  logic [2:0]      store_credit_q;
  logic            fill_ok;
  logic            queue_ok;
  logic            wb_ok;
  logic            store_ok;

  always_comb begin
    queue_ok = 1'b1;
    wb_ok = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if (queue_beats_q[l] == 4'd0 && !sq_push[l]) begin
        queue_ok = 1'b0;
      end
      if (wb_credit_q[l] == 4'd0) begin
        wb_ok = 1'b0;
      end
    end
  end

  assign fill_ok = fill_rows_q != 7'd0 || fill_ready;
  assign store_ok = store_credit_q != 3'd0;

  // WRITE SCHEDULE
  // Entry k holds the staging write that lands k edges after the current
  // cycle. Fills and store-data writes enter at 5, pass pairs at 6 and 7.
  logic [7:3]       sched_valid_q;
  logic [7:3][5:0]  sched_row_q;
  logic [7:3][1:0]  sched_owner_q;
  logic [7:3][2:0]  sched_kind_q;
  logic [7:3][1:0]  sched_eew_q;

  // WRITE GRANTS
  logic [2:0] fill_select;
  logic [2:0] queue_select;
  logic [2:0] fill_request;
  logic [2:0] queue_request;
  logic [2:0] fill_grant;
  logic [2:0] queue_grant;
  logic       fill_real_grant;
  logic       queue_any_grant;
  logic       slot6_free;

  assign slot6_free = !sched_valid_q[6];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_write
    logic fill_candidate;
    logic queue_candidate;
    assign fill_candidate = write_pending[c] && !context_store[c];
    assign queue_candidate = write_pending[c] && context_store[c];
    assign fill_select[c] = fill_candidate
                            && (older[c] & write_pending & ~context_store) == 3'd0;
    assign queue_select[c] = queue_candidate
                             && (older[c] & write_pending & context_store) == 3'd0;
    assign fill_request[c] = fill_select[c] && write_row_free[c] && !bank0_blocked[c]
                             && (write_virtual[c] || (fill_ok && slot6_free));
    assign queue_request[c] = queue_select[c] && write_row_free[c] && !bank0_blocked[c]
                              && queue_ok && slot6_free;
  end

  // A real fill wins entry 5 over a store-data write.
  assign fill_grant = fill_request;
  assign fill_real_grant = (fill_request & ~write_virtual) != 3'd0;
  assign queue_grant = fill_real_grant ? 3'd0 : queue_request;
  assign queue_any_grant = queue_grant != 3'd0;
  assign write_grant = fill_grant | queue_grant;
  assign fill_pop_next = fill_real_grant;

  // READ GRANTS
  // One read decision a cycle, oldest context first. A pass pair holds the
  // read port for the next cycle too.
  logic       pair_second_q;
  logic       unzip_gap_q;
  logic [5:0] second_row_q;
  logic       second_unzip_q;
  logic [1:0] second_eew_q;
  logic [2:0] wb_select;
  logic [2:0] store_select;
  logic [2:0] pass_request;
  logic [2:0] final_request;
  logic [2:0] read_request;
  logic       slot7_free;

  assign slot7_free = !sched_valid_q[7];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_read
    logic dest_blocked;
    assign wb_select[c] = read_pending[c] && !context_store[c]
                          && (older[c] & read_pending & ~context_store) == 3'd0;
    assign store_select[c] = read_pending[c] && context_store[c]
                             && (older[c] & read_pending & context_store) == 3'd0;
    assign dest_blocked = read_dest_bank[c] ? bank1_blocked[c] : bank0_blocked[c];
    assign pass_request[c] = read_pass[c] && read_ready[c] && read_dest_free[c] && !dest_blocked && slot7_free
                             && !(context_store[c] && unzip_gap_q);
    assign final_request[c] = !read_pass[c] && read_ready[c]
                              && (context_store[c] ? store_select[c] && (!read_real[c] || store_ok)
                                                   : wb_select[c] && wb_ok);
    assign read_request[c] = read_pending[c] && !pair_second_q && (pass_request[c] || final_request[c]);
    assign read_grant[c] = read_request[c] && (older[c] & read_request) == 3'd0;
  end

  logic       pass_grant;
  logic       wb_grant;
  logic       store_grant;
  logic [5:0] granted_read_row;
  logic [5:0] granted_second_row;
  logic [5:0] granted_dest_first;
  logic [5:0] granted_dest_second;
  logic [1:0] granted_eew;
  logic [1:0] granted_owner;
  logic       granted_store;

  always_comb begin
    granted_read_row = '0;
    granted_second_row = '0;
    granted_dest_first = '0;
    granted_dest_second = '0;
    granted_eew = '0;
    granted_owner = '0;
    granted_store = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (read_grant[c]) begin
        granted_read_row = read_row[c];
        granted_second_row = read_second_row[c];
        granted_dest_first = dest_first_row[c];
        granted_dest_second = dest_second_row[c];
        granted_eew = context_eew[c];
        granted_owner = 2'(c);
        granted_store = context_store[c];
      end
    end
  end

  assign pass_grant = (read_grant & read_pass) != 3'd0;
  assign wb_grant = (read_grant & ~read_pass & ~context_store) != 3'd0;
  assign store_grant = (read_grant & ~read_pass & context_store & read_real) != 3'd0;

  // A zip pair two cycles after an unzip pair would need the exchange's
  // trunks in the unzip pair's last cycle, so it waits one more cycle.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      pair_second_q <= 1'b0;
      unzip_gap_q <= 1'b0;
    end else begin
      pair_second_q <= pass_grant;
      unzip_gap_q <= pair_second_q && second_unzip_q;
    end
  end

  always_ff @(posedge clk) begin
    second_row_q <= granted_second_row;
    second_unzip_q <= !granted_store;
    second_eew_q <= granted_eew;
  end

  // BAND READ COMMAND
  logic [7:0] wb_vl;
  logic [1:0] wb_eew;
  logic       wb_half;
  logic [7:0] wb_field_bytes;

  always_comb begin
    wb_vl = '0;
    wb_eew = '0;
    wb_half = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (wb_select[c]) begin
        wb_vl = context_vl[c];
        wb_eew = context_eew[c];
        wb_half = read_half[c];
      end
    end
  end

  assign wb_field_bytes = wb_vl << wb_eew;

  always_comb begin
    if (pair_second_q) begin
      band_rd_valid = 1'b1;
      band_rd_row = second_row_q;
      band_rd_unzip = second_unzip_q;
      band_rd_eew = second_eew_q;
      band_rd_wb = 1'b0;
    end else begin
      band_rd_valid = pass_grant || wb_grant || store_grant;
      band_rd_row = granted_read_row;
      band_rd_unzip = pass_grant && !granted_store;
      band_rd_eew = granted_eew;
      band_rd_wb = wb_grant;
    end
  end

  // Strobe bit b of lane l covers byte 64h + 16l + b of the field.
  for (genvar l = 0; l < 4; l++) begin : g_strobe
    for (genvar b = 0; b < 16; b++) begin : g_byte
      assign band_rd_strb[l][b] = {1'b0, wb_half, 6'(16 * l + b)} < wb_field_bytes;
    end
  end

  // STORE-OUT PIPELINE
  logic [2:0] store_pipe_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      store_pipe_q <= 3'd0;
    end else begin
      store_pipe_q <= {store_pipe_q[1:0], store_grant};
    end
  end

  assign store_capture = store_pipe_q[2];

  // WRITE SCHEDULE UPDATE
  logic       write_insert;
  logic [5:0] write_insert_row;
  logic [1:0] write_insert_owner;

  always_comb begin
    write_insert_row = '0;
    write_insert_owner = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if ((fill_grant[c] && !write_virtual[c]) || queue_grant[c]) begin
        write_insert_row = write_row[c];
        write_insert_owner = 2'(c);
      end
    end
  end

  assign write_insert = fill_real_grant || queue_any_grant;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      sched_valid_q <= '0;
    end else begin
      sched_valid_q[3] <= sched_valid_q[4];
      sched_valid_q[4] <= sched_valid_q[5];
      sched_valid_q[5] <= sched_valid_q[6] || write_insert;
      sched_valid_q[6] <= sched_valid_q[7] || pass_grant;
      sched_valid_q[7] <= pass_grant;
    end
  end

  always_ff @(posedge clk) begin
    sched_row_q[3] <= sched_row_q[4];
    sched_owner_q[3] <= sched_owner_q[4];
    sched_kind_q[3] <= sched_kind_q[4];
    sched_eew_q[3] <= sched_eew_q[4];
    sched_row_q[4] <= sched_row_q[5];
    sched_owner_q[4] <= sched_owner_q[5];
    sched_kind_q[4] <= sched_kind_q[5];
    sched_eew_q[4] <= sched_eew_q[5];
    if (write_insert) begin
      sched_row_q[5] <= write_insert_row;
      sched_owner_q[5] <= write_insert_owner;
      sched_kind_q[5] <= fill_real_grant ? KIND_FILL : KIND_QUEUE;
      sched_eew_q[5] <= 2'd0;
    end else begin
      sched_row_q[5] <= sched_row_q[6];
      sched_owner_q[5] <= sched_owner_q[6];
      sched_kind_q[5] <= sched_kind_q[6];
      sched_eew_q[5] <= sched_eew_q[6];
    end
    if (pass_grant) begin
      sched_row_q[6] <= granted_dest_first;
      sched_owner_q[6] <= granted_owner;
      sched_kind_q[6] <= granted_store ? KIND_ZIP_FIRST : KIND_UNZIP_FIRST;
      sched_eew_q[6] <= granted_eew;
    end else begin
      sched_row_q[6] <= sched_row_q[7];
      sched_owner_q[6] <= sched_owner_q[7];
      sched_kind_q[6] <= sched_kind_q[7];
      sched_eew_q[6] <= sched_eew_q[7];
    end
    sched_row_q[7] <= granted_dest_second;
    sched_owner_q[7] <= granted_owner;
    sched_kind_q[7] <= granted_store ? KIND_ZIP_SECOND : KIND_UNZIP_SECOND;
    sched_eew_q[7] <= granted_eew;
  end

  // BAND WRITE COMMAND AND EXCHANGE CONTROL
  assign band_wr_valid = sched_valid_q[3];
  assign band_wr_row = sched_row_q[3];
  assign band_wr_queue = sched_valid_q[3] && sched_kind_q[3] == KIND_QUEUE;
  assign bus_unzip_first = sched_valid_q[3] && sched_kind_q[3] == KIND_UNZIP_FIRST;
  assign bus_unzip_second = sched_valid_q[3] && sched_kind_q[3] == KIND_UNZIP_SECOND;
  assign bus_zip_first = sched_valid_q[3] && sched_kind_q[3] == KIND_ZIP_FIRST;
  assign bus_zip_second = sched_valid_q[3] && sched_kind_q[3] == KIND_ZIP_SECOND;
  assign bus_eew = sched_eew_q[3];
  assign hold_unzip_first = sched_valid_q[4] && sched_kind_q[4] == KIND_UNZIP_FIRST;
  assign hold_unzip_second = sched_valid_q[4] && sched_kind_q[4] == KIND_UNZIP_SECOND;
  assign hold_zip_first = sched_valid_q[4] && sched_kind_q[4] == KIND_ZIP_FIRST;
  assign hold_zip_second = sched_valid_q[4] && sched_kind_q[4] == KIND_ZIP_SECOND;
  assign hold_eew = sched_eew_q[4];

  // SCOREBOARD
  // A row turns ready at the edge its band write command is registered, two
  // edges before the staging write, because a read granted then reaches the
  // macro one edge after the write.
  logic [63:0]      busy_set;
  logic [63:0]      busy_clear;
  logic [2:0][63:0] ready_set;

  always_comb begin
    busy_set = '0;
    busy_clear = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (write_grant[c]) begin
        busy_set = busy_set | write_mask[c];
      end
      if (read_grant[c]) begin
        busy_clear = busy_clear | read_mask[c];
        if (read_pass[c]) begin
          busy_set = busy_set | dest_mask[c];
        end
      end
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ready
    logic [63:0] landing;
    assign landing = (sched_valid_q[3] && sched_owner_q[3] == 2'(c)) ? (64'd1 << sched_row_q[3]) : 64'd0;
    assign ready_set[c] = landing | ((fill_grant[c] && write_virtual[c]) ? write_mask[c] : 64'd0);
  end

  scoreboard u_scoreboard (
    .clk(clk),
    .rst_q_n(rst_q_n),
    .busy_set(busy_set),
    .busy_clear(busy_clear),
    .ready_set(ready_set),
    .ready_clear(busy_clear),
    .busy(busy),
    .ready(ready)
  );

  // COUNTERS
  // Returns are added ahead of the grants, which only select the result.
  logic [6:0]      fill_rows_added;
  logic [2:0]      store_credit_added;
  logic [3:0][3:0] queue_beats_added;
  logic [3:0][3:0] wb_credit_added;

  assign fill_rows_added = fill_rows_q + 7'(fill_ready);
  assign store_credit_added = store_credit_q + 3'(st_credit);

  for (genvar l = 0; l < 4; l++) begin : g_added
    assign queue_beats_added[l] = queue_beats_q[l] + 4'(sq_push[l]);
    assign wb_credit_added[l] = wb_credit_q[l] + 4'(wb_pop[l]);
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      fill_rows_q <= 7'd0;
      store_credit_q <= 3'(STORE_ROWS);
      for (int l = 0; l < 4; l++) begin
        queue_beats_q[l] <= 4'd0;
        wb_credit_q[l] <= 4'(QUEUE_DEPTH);
      end
    end else begin
      fill_rows_q <= fill_real_grant ? fill_rows_added - 7'd1 : fill_rows_added;
      store_credit_q <= store_grant ? store_credit_added - 3'd1 : store_credit_added;
      for (int l = 0; l < 4; l++) begin
        queue_beats_q[l] <= queue_any_grant ? queue_beats_added[l] - 4'd1 : queue_beats_added[l];
        wb_credit_q[l] <= wb_grant ? wb_credit_added[l] - 4'd1 : wb_credit_added[l];
      end
    end
  end

  // COMPLETION
  completion_queue u_completion (
    .clk(clk),
    .rst_early_n(rst_early_n),
    .rst_q_n(rst_q_n),
    .scan_en(scan_en),
    .push(intake_pop),
    .push_word(head_word),
    .full(completion_full),
    .empty(completion_empty),
    .wb_pop(wb_pop),
    .st_done(st_done),
    .uop_done_valid(uop_done_valid),
    .uop_done_ready(uop_done_ready),
    .uop_done_data(uop_done_data)
  );

  // STALL EVENTS
  logic event_issue_q;
  logic event_done_q;
  logic event_l2_req_q;
  logic event_fill_q;
  logic event_rf_wr_q;
  logic event_rf_rd_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      event_issue_q <= 1'b0;
      event_done_q <= 1'b0;
      event_l2_req_q <= 1'b0;
      event_fill_q <= 1'b0;
      event_rf_wr_q <= 1'b0;
      event_rf_rd_q <= 1'b0;
    end else begin
      event_issue_q <= uop_issue_valid && !uop_issue_ready;
      event_done_q <= uop_done_valid && !uop_done_ready;
      event_l2_req_q <= ev_l2_stall;
      event_fill_q <= (fill_select & ~write_virtual) != 3'd0 && !fill_ok;
      event_rf_wr_q <= ev_rf_stall != 4'd0;
      event_rf_rd_q <= queue_select != 3'd0 && !queue_ok;
    end
  end

  stall_counters u_counters (
    .clk(clk),
    .rst_n(rst_early_n),
    .count_enable(cfg_count_enable),
    .clear(cfg_clear),
    .write_select(cfg_stall_write),
    .write_data(cfg_stall_data),
    .write_strobe(cfg_stall_strobe),
    .event_issue(event_issue_q),
    .event_done(event_done_q),
    .event_l2_req(event_l2_req_q),
    .event_fill(event_fill_q),
    .event_rf_wr(event_rf_wr_q),
    .event_rf_rd(event_rf_rd_q),
    .count_issue(count_issue),
    .count_done(count_done),
    .count_l2_req(count_l2_req),
    .count_fill(count_fill),
    .count_rf_wr(count_rf_wr),
    .count_rf_rd(count_rf_rd)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      status_contexts <= 2'd0;
      status_idle <= 1'b1;
    end else begin
      status_contexts <= context_count_q;
      status_idle <= intake_count == '0 && context_count_q == 2'd0 && completion_empty;
    end
  end

  // CHECKS
  // The oldest fill is decided in the cycle its line-buffer row is ready, if its row and write cycle D+5 are free.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_fill_check
    a_fill_ready_decided: assert property (@(posedge clk) disable iff (!rst_q_n)
      fill_select[c] && !write_virtual[c] && (fill_rows_q != 7'd0 || fill_ready) && !sched_valid_q[6]
      && write_row_free[c] && !bank0_blocked[c]
      |-> fill_pop_next && fill_grant[c]);
  end

  // A fill decided at D leaves as the band write command at D+3.
  a_fill_to_band_write: assert property (@(posedge clk) disable iff (!rst_q_n)
    $past(fill_real_grant && rst_q_n, 3) && $past(rst_q_n, 2) && $past(rst_q_n)
    |-> band_wr_valid && !band_wr_queue && band_wr_row == $past(write_insert_row, 3));

  // A pass pair decided at G sends its first read to the grant registers at G.
  a_pass_first_read: assert property (@(posedge clk) disable iff (!rst_q_n)
    pass_grant |-> band_rd_valid && !band_rd_wb && band_rd_row == granted_read_row);

  // and its second read at G+1.
  a_pass_second_read: assert property (@(posedge clk) disable iff (!rst_q_n)
    $past(pass_grant && rst_q_n) |-> band_rd_valid && !band_rd_wb && band_rd_row == $past(granted_second_row));

  // Its first write leaves as the band write command at G+4, for the staging write at G+6.
  a_pass_first_write: assert property (@(posedge clk) disable iff (!rst_q_n)
    $past(pass_grant && rst_q_n, 4) && $past(rst_q_n, 3) && $past(rst_q_n, 2) && $past(rst_q_n)
    |-> band_wr_valid && (bus_unzip_first || bus_zip_first) && band_wr_row == $past(granted_dest_first, 4));

  // Its second write leaves at G+5, for the staging write at G+7.
  a_pass_second_write: assert property (@(posedge clk) disable iff (!rst_q_n)
    $past(pass_grant && rst_q_n, 5) && $past(rst_q_n, 4) && $past(rst_q_n, 3) && $past(rst_q_n, 2) && $past(rst_q_n)
    |-> band_wr_valid && (bus_unzip_second || bus_zip_second) && band_wr_row == $past(granted_dest_second, 5));

endmodule
