// One 128-bit lane of the unit: staging store, local unzip and register-file queues.
module lane_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,
  output logic         rf_wr_valid,
  input  logic         rf_wr_ready,
  output logic [127:0] rf_wr_data,
  output logic [15:0]  rf_wr_strb,
  input  logic         rf_rd_valid,
  output logic         rf_rd_ready,
  input  logic [127:0] rf_rd_data,
  input  logic         rd_valid,
  input  logic [5:0]   rd_row,
  input  logic         rd_unzip,
  input  logic [1:0]   rd_eew,
  input  logic         rd_wb,
  input  logic [15:0]  rd_strb,
  input  logic         wr_valid,
  input  logic [5:0]   wr_row,
  input  logic         wr_queue,
  input  logic [127:0] wr_data,
  output logic [127:0] out_data,
  output logic         wb_pop,
  output logic         sq_push,
  output logic         ev_rf_stall
);

  // RESET
  logic rst_early_n;
  logic rst_q_n;

  assign rst_early_n = rst_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_early_n;
  end

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // READ COMMAND
  logic        rd_valid_q;
  logic [5:0]  rd_row_q;
  logic        rd_unzip_q;
  logic [1:0]  rd_eew_q;
  logic        rd_wb_q;
  logic [15:0] rd_strb_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_row_q <= rd_row;
    rd_unzip_q <= rd_unzip;
    rd_eew_q <= rd_eew;
    rd_wb_q <= rd_wb;
    rd_strb_q <= rd_strb;
  end

  // STAGING READ STAGE
  logic        read_valid_q;
  logic        read_unzip_q;
  logic [1:0]  read_eew_q;
  logic        read_wb_q;
  logic [15:0] read_strb_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      read_valid_q <= 1'b0;
      read_wb_q <= 1'b0;
    end else begin
      read_valid_q <= rd_valid_q;
      read_wb_q <= rd_valid_q && rd_wb_q;
    end
  end

  always_ff @(posedge clk) begin
    read_unzip_q <= rd_unzip_q;
    read_eew_q <= rd_eew_q;
    read_strb_q <= rd_strb_q;
  end

  // OUTPUT REGISTER
  logic [127:0] read_data;
  logic [127:0] unzipped;
  logic         out_clk;
  logic         out_wb_q;
  logic [15:0]  out_strb_q;

  lane_unzip u_unzip (
    .row(read_data),
    .eew(read_eew_q),
    .split(unzipped)
  );

  clock_gate u_out_gate (
    .clk(clk),
    .enable(read_valid_q || !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= read_unzip_q ? unzipped : read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      out_wb_q <= 1'b0;
    end else begin
      out_wb_q <= read_wb_q;
    end
  end

  always_ff @(posedge clk) begin
    out_strb_q <= read_strb_q;
  end

  // WRITE REGISTER
  logic         wr_valid_q;
  logic [5:0]   wr_row_q;
  logic [127:0] wr_data_q;
  logic         wr_clk;
  logic [127:0] queue_head;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_row_q <= wr_row;
  end

  clock_gate u_wr_gate (
    .clk(clk),
    .enable(wr_valid || !rst_q_n),
    .test_enable(scan_en),
    .gated_clk(wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_data_q <= wr_queue ? queue_head : wr_data;
  end

  // STAGING STORE
  staging_store u_store (
    .clk(clk),
    .read_enable(rd_valid_q),
    .read_address(rd_row_q),
    .read_data(read_data),
    .write_enable(wr_valid_q),
    .write_address(wr_row_q),
    .write_data(wr_data_q)
  );

  // WRITE-BACK QUEUE
  writeback_queue u_writeback (
    .clk(clk),
    .rst_early_n(rst_early_n),
    .rst_q_n(rst_q_n),
    .scan_en(scan_en),
    .push(out_wb_q),
    .push_data(out_data),
    .push_strb(out_strb_q),
    .rf_wr_valid(rf_wr_valid),
    .rf_wr_ready(rf_wr_ready),
    .rf_wr_data(rf_wr_data),
    .rf_wr_strb(rf_wr_strb),
    .pop_pulse(wb_pop)
  );

  // STORE-DATA QUEUE
  store_data_queue u_store_data (
    .clk(clk),
    .rst_early_n(rst_early_n),
    .rst_q_n(rst_q_n),
    .scan_en(scan_en),
    .rf_rd_valid(rf_rd_valid),
    .rf_rd_ready(rf_rd_ready),
    .rf_rd_data(rf_rd_data),
    .pop(wr_queue),
    .head_data(queue_head),
    .push_pulse(sq_push)
  );

  // STALL EVENT
  always_ff @(posedge clk) begin
    if (!rst_early_n || !rst_q_n) begin
      ev_rf_stall <= 1'b0;
    end else begin
      ev_rf_stall <= rf_wr_valid && !rf_wr_ready;
    end
  end

  // CHECKS
  // The checks start once reset has been held for four edges. In a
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

  // A read command captured at G+1 reads the staging macro at G+2.
  a_read_command_to_macro: assert property (@(posedge clk) disable iff (!rst_q_n || !checks_armed)
    rd_valid |=> rd_valid_q && rd_row_q == $past(rd_row));

  // A write command and its data captured at X+1 write the staging macro at X+2.
  a_write_command_to_macro: assert property (@(posedge clk) disable iff (!rst_q_n || !checks_armed)
    wr_valid |=> wr_valid_q && wr_row_q == $past(wr_row) && wr_data_q == $past(wr_queue ? queue_head : wr_data));

endmodule
